# ===========================================================================
# cases.mk    Bench cases and netlist runs of the magnitude change
# ===========================================================================

ECO_SOURCE     ?= build/eco/src
ECO_CASES      ?= build/eco/cases
ECO_BENCH      ?= $(ECO_SOURCE)/tb/twc_tb.sv
ECO_TOP_DESIGN ?= eco/twc_top.json
ECO_LANE_DB    ?= build/twc_lane_eco/final.odb
ECO_GATE_BUILD ?= build/gate/eco

.PHONY: eco-cases latency-eco-bad gate-eco

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# The patched model writes the cases into the build folder, beside the
# locked ones. A copy without the change would write the same files, so
# at least one case must differ from tests/cases.

eco-cases:
	@test -f $(ECO_SOURCE)/tests/generate_cases.py -a -f $(ECO_BENCH) || \
	    { echo "eco-cases: $(ECO_SOURCE) is missing, make eco-source writes it"; exit 1; }
	@grep -q '"$(ECO_CASES)/"' $(ECO_BENCH) || \
	    { echo "eco-cases: $(ECO_BENCH) does not read $(ECO_CASES)/"; exit 1; }
	cd $(ECO_SOURCE) && $(PYTHON) -m unittest discover -s model
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	$(PYTHON) $(ECO_SOURCE)/tests/generate_cases.py --out $(ECO_CASES)
	@total=0; changed=0; \
	for locked in tests/cases/*.hex; do \
	    total=$$((total + 1)); \
	    test -f $(ECO_CASES)/$${locked##*/} || { echo "eco-cases: no $${locked##*/} written"; exit 1; }; \
	    cmp -s $$locked $(ECO_CASES)/$${locked##*/} || changed=$$((changed + 1)); \
	done; \
	echo "eco-cases: $$changed of $$total cases differ from tests/cases"; \
	test $$changed -gt 0

# ---------------------------------------------------------------------------
# Patched bench on the unchanged lane
# ---------------------------------------------------------------------------
# The lane netlist of the base release gives unflagged pixels their
# magnitude, so the patched bench must fail on a defect-map line.

ECO_BAD_LATENCY := $(GATE_BUILD)/latency_eco_bad.txt

latency-eco-bad: eco-cases
	mkdir -p $(GATE_BUILD)
	if $(PYTHON) $(GATE_SCRIPTS)/latency.py --lane-database $(GATE_LANE_DB) \
	        --top-database $(GATE_TOP_DB) --bench $(ECO_BENCH) --cases $(ECO_CASES) \
	        --design $(ECO_TOP_DESIGN) --starts 1 --out $(GATE_BUILD)/latency_eco_bad \
	        > $(ECO_BAD_LATENCY); then \
	    cat $(ECO_BAD_LATENCY); echo "latency-eco-bad: the unchanged lane passed the patched bench"; exit 1; \
	fi
	cat $(ECO_BAD_LATENCY)
	grep -q "^LATENCY FAIL start 1: the bench failed: BENCH FAIL cycle [0-9]*: defect map of line [0-9]* (capture start [0-9]*) differs" \
	    $(ECO_BAD_LATENCY)
	@echo "latency-eco-bad: the unchanged lane failed the patched bench as expected"

# ---------------------------------------------------------------------------
# Netlist runs of the changed lane
# ---------------------------------------------------------------------------
# The change moves no flop, so the chains are those that the lane's clock
# tree stage recorded for the base release.

ECO_GATE_RUNS := scan-shift-lane scan-shift-top four-state latency

gate-eco: eco-cases
	$(MAKE) --no-print-directory gate-signoff GATE_BUILD=$(ECO_GATE_BUILD) \
	    GATE_SIGNOFF_RUNS="$(ECO_GATE_RUNS)" GATE_LANE_DB=$(ECO_LANE_DB) \
	    GATE_CHAINS=build/twc_lane/reports/scan_chains_ordered.txt \
	    GATE_BENCH=$(ECO_BENCH) GATE_CASES=$(ECO_CASES) GATE_DESIGN=$(ECO_TOP_DESIGN)
