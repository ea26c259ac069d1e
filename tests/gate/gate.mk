# ===========================================================================
# gate.mk    Scan shift and four-state simulation targets
# ===========================================================================

PYTHON       ?= python3
GATE_BUILD   := build/gate
GATE_SCRIPTS := tests/gate
GATE_LANE_DB ?= build/twc_lane/7_place.odb
GATE_TOP_DB  ?= build/twc_top/placed.odb
GATE_CHAINS  ?= build/twc_lane/reports/scan_chains.txt

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad four-state four-state-bad gate-checks

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

scan-shift-lane:
	$(PYTHON) $(GATE_SCRIPTS)/scan_shift.py --level lane --simulator icarus \
	    --database $(GATE_LANE_DB) --report $(GATE_CHAINS) --out $(GATE_BUILD)/lane

# Icarus is estimated at 20 minutes over the four lane netlists.
scan-shift-top:
	$(PYTHON) $(GATE_SCRIPTS)/scan_shift.py --level top --simulator verilator \
	    --database $(GATE_TOP_DB) --lane-database $(GATE_LANE_DB) --out $(GATE_BUILD)/top

# A copy of the lane netlist with one flop of chain 1 bypassed must fail
# on its length.
GATE_BAD_SHIFT := $(GATE_BUILD)/scan_shift_bad.txt

scan-shift-bad:
	mkdir -p $(GATE_BUILD)
	if $(PYTHON) $(GATE_SCRIPTS)/scan_shift.py --level lane --simulator icarus \
	        --database $(GATE_LANE_DB) --skip 1:700 --out $(GATE_BUILD)/lane_bad \
	        > $(GATE_BAD_SHIFT); then \
	    cat $(GATE_BAD_SHIFT); echo "scan-shift-bad: a broken chain passed"; exit 1; \
	fi
	cat $(GATE_BAD_SHIFT)
	grep -q "^SCAN-SHIFT FAIL chain 1 is [0-9]* long, expected" $(GATE_BAD_SHIFT)
	@echo "scan-shift-bad: the broken chain failed as expected"

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

four-state:
	$(PYTHON) $(GATE_SCRIPTS)/four_state.py --out $(GATE_BUILD)/four_state

# A copy of top_summary.sv whose summary_valid has lost its reset must fail.
GATE_BAD_SUMMARY := $(GATE_BUILD)/four_state_bad/top_summary.sv
GATE_BAD_STATE   := $(GATE_BUILD)/four_state_bad.txt

four-state-bad:
	mkdir -p $(dir $(GATE_BAD_SUMMARY))
	sed '/if (!rst_n) begin/,/end else/{/summary_valid <= 1.b0;/d}' \
	    rtl/top_summary.sv > $(GATE_BAD_SUMMARY)
	! cmp -s rtl/top_summary.sv $(GATE_BAD_SUMMARY)
	if $(PYTHON) $(GATE_SCRIPTS)/four_state.py --out $(GATE_BUILD)/four_state_bad \
	        --replace rtl/top_summary.sv=$(GATE_BAD_SUMMARY) > $(GATE_BAD_STATE); then \
	    cat $(GATE_BAD_STATE); echo "four-state-bad: an unreset valid passed"; exit 1; \
	fi
	cat $(GATE_BAD_STATE)
	grep -q "^FOUR-STATE FAIL sum_valid is x" $(GATE_BAD_STATE)
	@echo "four-state-bad: the unreset valid failed as expected"

gate-checks: scan-shift-lane scan-shift-top scan-shift-bad four-state four-state-bad
