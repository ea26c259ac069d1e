# ===========================================================================
# split.mk    Reset split benches on the RTL and a copy
# ===========================================================================

SPLIT_RTL     ?= rtl
SPLIT_OUT     := build/split
SPLIT_BEFORE  := $(SPLIT_OUT)/before
SPLIT_PATCH   := tests/split/async_assertion.patch
SPLIT_TIMEOUT := 300

SPLIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --threads 1 --build-jobs 2 \
                   --no-sched-zero-delay

# $(call split_frame_files,RTL_FOLDER) and $(call split_apply_files,RTL_FOLDER)
split_frame_files = $(addprefix $(1)/,twc_reset_sync.sv twc_sync.sv top_reset.sv top_ring_stop.sv)
split_apply_files = tests/split/clock_gate_model.sv \
                    $(addprefix $(1)/,twc_reset_sync.sv twc_clock_gate.sv top_reset.sv top_line_timer.sv)

.PHONY: reset-split reset-split-bad

# ---------------------------------------------------------------------------
# Bench steps
# ---------------------------------------------------------------------------
# $(call split_bench,BENCH,SOURCES,OUT_FOLDER) with BENCH frame or apply.
# The run leaves its lines in OUT_FOLDER/run.log and its exit status in
# OUT_FOLDER/status.

define split_bench
rm -rf $(3)
mkdir -p $(3)
$(SPLIT_VERILATOR) --Mdir $(3)/obj --top-module split_$(1)_tb -o split_$(1)_tb \
    tests/split/split_$(1)_tb.sv $(2) > $(3)/build.log 2>&1 || { cat $(3)/build.log; exit 1; }
timeout $(SPLIT_TIMEOUT) $(3)/obj/split_$(1)_tb > $(3)/run.log 2>&1; echo $$? > $(3)/status; \
    grep -v '^- ' $(3)/run.log
endef

# ---------------------------------------------------------------------------
# Benches on the RTL
# ---------------------------------------------------------------------------

reset-split:
	$(call split_bench,frame,$(call split_frame_files,$(SPLIT_RTL)),$(SPLIT_OUT)/frame)
	$(call split_bench,apply,$(call split_apply_files,$(SPLIT_RTL)),$(SPLIT_OUT)/apply)
	test "$$(cat $(SPLIT_OUT)/frame/status)" = 0 && grep -q '^RESET-SPLIT PASS frame' $(SPLIT_OUT)/frame/run.log
	test "$$(cat $(SPLIT_OUT)/apply/status)" = 0 && grep -q '^RESET-SPLIT PASS apply' $(SPLIT_OUT)/apply/run.log
	@echo "reset-split: no split in either bench on $(SPLIT_RTL)"

# ---------------------------------------------------------------------------
# Benches on the copy with asynchronous assertion
# ---------------------------------------------------------------------------
# The patch turns the reset files of rtl/ into those of commit 445f30d, in
# which each domain takes the other domain's reset with asynchronous
# assertion. Both benches must run to their verdict there and fail on a
# split, and a build error, crash or timeout fails the target.

reset-split-bad:
	rm -rf $(SPLIT_BEFORE)
	mkdir -p $(SPLIT_BEFORE)
	cp -r rtl $(SPLIT_BEFORE)/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(SPLIT_BEFORE) -i $(CURDIR)/$(SPLIT_PATCH)
	$(call split_bench,frame,$(call split_frame_files,$(SPLIT_BEFORE)/rtl),$(SPLIT_BEFORE)/frame)
	$(call split_bench,apply,$(call split_apply_files,$(SPLIT_BEFORE)/rtl),$(SPLIT_BEFORE)/apply)
	for bench in frame apply; do \
	    if [ "$$(cat $(SPLIT_BEFORE)/$$bench/status)" = 0 ]; then \
	        echo "reset-split-bad: the $$bench bench passed on the copy"; exit 1; \
	    fi; \
	    grep -q "^RESET-SPLIT FAIL $$bench: split at [1-9]" $(SPLIT_BEFORE)/$$bench/run.log \
	        || { echo "reset-split-bad: the $$bench bench failed without a split"; exit 1; }; \
	done
	@echo "reset-split-bad: both benches found a split on the copy as expected"
