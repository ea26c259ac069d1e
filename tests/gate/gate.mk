# ===========================================================================
# gate.mk    Gate-level simulation targets
# ===========================================================================

PYTHON       ?= python3
GATE_BUILD   := build/gate
GATE_SCRIPTS := tests/gate
# The lane's clock tree stage orders the chains again by clock leaf and
# records the result in scan_chains_ordered.txt; a placed lane keeps the
# stitch of global placement in scan_chains.txt.
GATE_CHAINS  ?= build/twc_lane/reports/$(if $(filter %/6_global_place.odb %/7_place.odb,$(GATE_LANE_DB)),scan_chains.txt,scan_chains_ordered.txt)

# The newest database of each level, unless given. make signoff names the
# final ones, so that a missing one fails instead of falling back.
GATE_LANE_DB ?= $(firstword $(wildcard build/twc_lane/final.odb build/twc_lane/8_cts.odb) \
                            build/twc_lane/7_place.odb)
GATE_TOP_DB  ?= $(firstword $(wildcard build/twc_top/final.odb) build/twc_top/placed.odb)

# Bench, cases and the top's design file. A changed release passes its
# patched copies, and the bench must read its cases from GATE_CASES.
GATE_BENCH   ?= tb/twc_tb.sv
GATE_CASES   ?= tests/cases
GATE_DESIGN  ?= designs/twc_top.json

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad scan-shift-top-bad four-state four-state-bad \
        latency latency-bad latency-bound-bad gate-checks gate-signoff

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

# The same at the top, with one of the top's own flops bypassed behind the
# four lanes of chain 0.
GATE_BAD_TOP_SHIFT := $(GATE_BUILD)/scan_shift_top_bad.txt

scan-shift-top-bad:
	mkdir -p $(GATE_BUILD)
	if $(PYTHON) $(GATE_SCRIPTS)/scan_shift.py --level top --simulator verilator \
	        --database $(GATE_TOP_DB) --lane-database $(GATE_LANE_DB) --skip 0:100 \
	        --out $(GATE_BUILD)/top_bad > $(GATE_BAD_TOP_SHIFT); then \
	    cat $(GATE_BAD_TOP_SHIFT); echo "scan-shift-top-bad: a broken chain passed"; exit 1; \
	fi
	cat $(GATE_BAD_TOP_SHIFT)
	grep -q "^SCAN-SHIFT FAIL chain 0 is [0-9]* long, expected" $(GATE_BAD_TOP_SHIFT)
	@echo "scan-shift-top-bad: the broken chain failed as expected"

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

four-state:
	$(PYTHON) $(GATE_SCRIPTS)/four_state.py --design $(GATE_DESIGN) --out $(GATE_BUILD)/four_state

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

# ---------------------------------------------------------------------------
# Latency on the netlists
# ---------------------------------------------------------------------------

GATE_LATENCY := $(PYTHON) $(GATE_SCRIPTS)/latency.py \
                --lane-database $(GATE_LANE_DB) --top-database $(GATE_TOP_DB) \
                --bench $(GATE_BENCH) --cases $(GATE_CASES) --design $(GATE_DESIGN)

latency:
	$(GATE_LATENCY) --out $(GATE_BUILD)/latency

# Lane 2 with its defect-map output registers bypassed sends its part of
# the map one cycle early, which must fail.
GATE_BAD_EGRESS := $(GATE_BUILD)/latency_bad.txt

latency-bad:
	mkdir -p $(GATE_BUILD)
	if $(GATE_LATENCY) --bypass 2:u_egress.out_dm_ --starts 1 --out $(GATE_BUILD)/latency_bad \
	        > $(GATE_BAD_EGRESS); then \
	    cat $(GATE_BAD_EGRESS); echo "latency-bad: a lane with a bypassed egress passed"; exit 1; \
	fi
	cat $(GATE_BAD_EGRESS)
	grep -q "^LATENCY FAIL start 1: the bench failed: BENCH FAIL" $(GATE_BAD_EGRESS)
	@echo "latency-bad: the bypassed egress failed as expected"

# The same netlists against a bound one cycle under the specification's
# 5,012 must fail on the bound.
GATE_BAD_BOUND := $(GATE_BUILD)/latency_bound_bad.txt

latency-bound-bad:
	mkdir -p $(GATE_BUILD)
	if $(GATE_LATENCY) --bound 5011 --starts 1 --out $(GATE_BUILD)/latency_bound_bad \
	        > $(GATE_BAD_BOUND); then \
	    cat $(GATE_BAD_BOUND); echo "latency-bound-bad: a latency over the bound passed"; exit 1; \
	fi
	cat $(GATE_BAD_BOUND)
	grep -q "^LATENCY FAIL start 1: lane 0 takes [0-9]* cycles, over the bound of 5011" $(GATE_BAD_BOUND)
	@echo "latency-bound-bad: the lowered bound failed as expected"

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

gate-checks: scan-shift-lane scan-shift-top scan-shift-bad scan-shift-top-bad four-state four-state-bad

# Every check runs even after one fails, so that a long make signoff
# reports all of them. Each log is kept in build/gate/signoff.
GATE_SIGNOFF_RUNS := scan-shift-lane scan-shift-top scan-shift-bad scan-shift-top-bad four-state \
                     four-state-bad latency latency-bad latency-bound-bad
GATE_SIGNOFF_LOGS := $(GATE_BUILD)/signoff

gate-signoff:
	rm -rf $(GATE_SIGNOFF_LOGS)
	mkdir -p $(GATE_SIGNOFF_LOGS)
	@echo "gate-signoff: lane $(GATE_LANE_DB), top $(GATE_TOP_DB), bench $(GATE_BENCH) with $(GATE_CASES)"
	@failed=""; \
	for run in $(GATE_SIGNOFF_RUNS); do \
	    log=$(GATE_SIGNOFF_LOGS)/$$run.log; \
	    if $(MAKE) --no-print-directory $$run GATE_LANE_DB=$(GATE_LANE_DB) \
	            GATE_TOP_DB=$(GATE_TOP_DB) GATE_CHAINS=$(GATE_CHAINS) GATE_BENCH=$(GATE_BENCH) \
	            GATE_CASES=$(GATE_CASES) GATE_DESIGN=$(GATE_DESIGN) > $$log 2>&1; then \
	        verdict=pass; \
	    else \
	        verdict=FAIL; failed="$$failed $$run"; \
	    fi; \
	    printf '%-18s %-5s %s\n' $$run $$verdict "$$(grep -E ' (PASS|FAIL) |as expected|passed$$' $$log | tail -1)"; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-signoff FAIL:$$failed"; exit 1; fi; \
	echo "gate-signoff PASS"
