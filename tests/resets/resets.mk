# ===========================================================================
# resets.mk    Reset-domain path check of both levels
# ===========================================================================

PYTHON         ?= python3
RESETS_BUILD   := build/resets
RESETS_WAIVERS := tests/resets/waivers.toml
RESETS_CHECK    = $(PYTHON) tests/resets/reset_paths.py --waivers $(RESETS_WAIVERS)

.PHONY: reset-paths reset-paths-bad

# Both levels are checked even when the lane fails, and the worse exit
# status is kept (1 for a violation, 2 when the analysis did not run).
reset-paths:
	status=0; \
	for level in twc_lane twc_top; do \
	    $(RESETS_CHECK) --design designs/$$level.json --out $(RESETS_BUILD)/$$level; \
	    code=$$?; [ $$code -gt $$status ] && status=$$code; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Three copies of lane RTL, each made here from rtl/:
#   async  twc_lane.sv with the main reset asserted asynchronously in the
#          ring domain, so that it clears the ring side of the status
#          handshake under the status copies of the ring reset
#   cut    lane_ring_stop.sv cut short, so that yosys fails
#   latch  lane_pass.sv with latches, a cell that the check does not model
# The first must fail with exit status 1 and name the planted path, the
# other two with exit status 2.

RESETS_BAD := $(RESETS_BUILD)/bad

reset-paths-bad:
	rm -rf $(RESETS_BAD)
	mkdir -p $(RESETS_BAD)
	sed 's/twc_reset_sync #(.ASYNC_ASSERT(1.b0)) u_ring_main_reset/twc_reset_sync u_ring_main_reset/' \
	    rtl/twc_lane.sv > $(RESETS_BAD)/twc_lane_async.sv
	head -n 120 rtl/lane_ring_stop.sv > $(RESETS_BAD)/lane_ring_stop_cut.sv
	sed 's/always_ff @(posedge clk) begin/always_latch if (clk) begin/' \
	    rtl/lane_pass.sv > $(RESETS_BAD)/lane_pass_latch.sv
	! cmp -s rtl/twc_lane.sv $(RESETS_BAD)/twc_lane_async.sv
	! cmp -s rtl/lane_pass.sv $(RESETS_BAD)/lane_pass_latch.sv

	$(RESETS_CHECK) --design designs/twc_lane.json --out $(RESETS_BAD)/async \
	    --replace rtl/twc_lane.sv=$(RESETS_BAD)/twc_lane_async.sv > $(RESETS_BAD)/async.txt; \
	    code=$$?; cat $(RESETS_BAD)/async.txt; \
	    [ $$code -eq 1 ] || { echo "reset-paths-bad: the async copy gave exit status $$code"; exit 1; }
	grep -Eq '^rst_n +u_ring_stop\.status_acknowledge +rst_n ring_rst_n +u_ring_stop\.ring_count +ring_rst_n' \
	    $(RESETS_BAD)/async.txt

	$(RESETS_CHECK) --design designs/twc_lane.json --out $(RESETS_BAD)/cut \
	    --replace rtl/lane_ring_stop.sv=$(RESETS_BAD)/lane_ring_stop_cut.sv > $(RESETS_BAD)/cut.txt; \
	    code=$$?; cat $(RESETS_BAD)/cut.txt; \
	    [ $$code -eq 2 ] || { echo "reset-paths-bad: the cut copy gave exit status $$code"; exit 1; }
	grep -q '^RESET-PATHS FAIL twc_lane: the analysis did not run: yosys failed' $(RESETS_BAD)/cut.txt

	$(RESETS_CHECK) --design designs/twc_lane.json --out $(RESETS_BAD)/latch \
	    --replace rtl/lane_pass.sv=$(RESETS_BAD)/lane_pass_latch.sv > $(RESETS_BAD)/latch.txt; \
	    code=$$?; cat $(RESETS_BAD)/latch.txt; \
	    [ $$code -eq 2 ] || { echo "reset-paths-bad: the latch copy gave exit status $$code"; exit 1; }
	grep -q '^RESET-PATHS FAIL twc_lane: the analysis did not run: cell .* is not understood' \
	    $(RESETS_BAD)/latch.txt
	@echo "reset-paths-bad: the three copies failed as expected"
