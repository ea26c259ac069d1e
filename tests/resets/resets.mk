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
#   link   the lane's ring node cleared by the link reset, which includes
#          rst_n, so that a main reset reaches registers of the ring reset
#   cut    lane_ring_stop.sv cut short, so that yosys fails
#   latch  lane_pass.sv with latches, a cell that the check does not model
# The first must fail with exit status 1 and name the planted path, the
# other two with exit status 2.

RESETS_BAD := $(RESETS_BUILD)/bad

reset-paths-bad:
	rm -rf $(RESETS_BAD)
	mkdir -p $(RESETS_BAD)
	sed -e '0,/negedge ring_rst_n/s//negedge ring_link_rst_n/' \
	    -e '0,/if (!ring_rst_n)/s//if (!ring_link_rst_n)/' \
	    rtl/lane_ring_stop.sv > $(RESETS_BAD)/lane_ring_stop_link.sv
	head -n 120 rtl/lane_ring_stop.sv > $(RESETS_BAD)/lane_ring_stop_cut.sv
	sed 's/always_ff @(posedge clk) begin/always_latch if (clk) begin/' \
	    rtl/lane_pass.sv > $(RESETS_BAD)/lane_pass_latch.sv
	! cmp -s rtl/lane_ring_stop.sv $(RESETS_BAD)/lane_ring_stop_link.sv
	! cmp -s rtl/lane_pass.sv $(RESETS_BAD)/lane_pass_latch.sv

	$(RESETS_CHECK) --design designs/twc_lane.json --out $(RESETS_BAD)/link \
	    --replace rtl/lane_ring_stop.sv=$(RESETS_BAD)/lane_ring_stop_link.sv > $(RESETS_BAD)/link.txt; \
	    code=$$?; cat $(RESETS_BAD)/link.txt; \
	    [ $$code -eq 1 ] || { echo "reset-paths-bad: the link copy gave exit status $$code"; exit 1; }
	grep -Eq '^rst_n +u_ring_stop\.data_phase +rst_n ring_rst_n +u_ring_stop\.ring_threshold +ring_rst_n' \
	    $(RESETS_BAD)/link.txt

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
