# ===========================================================================
# window.mk    Bench runs of late reference lines at WINDOW 7 and 9
# ===========================================================================

WINDOW_RTL    ?= rtl
WINDOW_BUILD  ?= build/window
WINDOW_SIZES  ?= 7 9
WINDOW_JOBS   ?= 1
WINDOW_RUNS_5 := late_1 late_2_12
WINDOW_RUNS_7 := late_1 late_2_12
WINDOW_RUNS_9 := late_1 late_2_12 last_bin

.PHONY: window-tests window-tests-bad window-w5 window-w7 window-w9

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# Each window gets its own copy of the RTL with WINDOW set in twc_pkg.sv,
# and its own cases from the model. The bench reads tests/cases/ below the
# folder it runs in.

window-tests: $(addprefix window-w,$(WINDOW_SIZES))

window-w5 window-w7 window-w9: window-w%:
	rm -rf $(WINDOW_BUILD)/w$*
	mkdir -p $(WINDOW_BUILD)/w$*/tests/cases
	cp -r $(WINDOW_RTL) $(WINDOW_BUILD)/w$*/rtl
	sed -i -E 's/(localparam int WINDOW = )[0-9]+;/\1$*;/' $(WINDOW_BUILD)/w$*/rtl/twc_pkg.sv
	$(PYTHON) tests/window/window_cases.py --window $* --out $(WINDOW_BUILD)/w$*/tests/cases \
	    $(WINDOW_RUNS_$*)
	$(PYTHON) tests/window/window_runs.py --window $* --folder $(WINDOW_BUILD)/w$* \
	    --jobs $(WINDOW_JOBS) $(WINDOW_RUNS_$*)

# ---------------------------------------------------------------------------
# RTL before the mend
# ---------------------------------------------------------------------------
# before_mend.patch turns lane_scorer.sv and lane_binner.sv back into their
# form before the mend: the newest candidate's sum is restarted by the next
# reference line, and at WINDOW 9 the held capture bins are replaced at the
# line start, both before the lattice has read them. Every run at 7 and 9
# must fail on that copy in the bench.

WINDOW_BAD        := $(WINDOW_BUILD)/bad
WINDOW_BAD_REPORT := $(WINDOW_BUILD)/bad.txt

window-tests-bad:
	rm -rf $(WINDOW_BAD)
	mkdir -p $(WINDOW_BAD)
	cp -r rtl $(WINDOW_BAD)/rtl
	patch -s -p1 -F0 -d $(WINDOW_BAD) < tests/window/before_mend.patch
	if $(MAKE) --no-print-directory -k window-tests WINDOW_SIZES="7 9" \
	        WINDOW_RTL=$(WINDOW_BAD)/rtl WINDOW_BUILD=$(WINDOW_BAD) > $(WINDOW_BAD_REPORT) 2>&1; then \
	    cat $(WINDOW_BAD_REPORT); echo "window-tests-bad: the RTL before the mend passed"; exit 1; \
	fi
	grep "^WINDOW-RUN" $(WINDOW_BAD_REPORT)
	for run in $(addprefix 7:,$(WINDOW_RUNS_7)) $(addprefix 9:,$(WINDOW_RUNS_9)); do \
	    grep -q "^WINDOW-RUN FAIL w$${run%%:*} $${run#*:} [0-9.]* s: BENCH FAIL" $(WINDOW_BAD_REPORT) || \
	        { echo "window-tests-bad: $${run#*:} at WINDOW $${run%%:*} did not fail in the bench"; exit 1; }; \
	done
	@echo "window-tests-bad: every run failed on the RTL before the mend as expected"
