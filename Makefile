# ===========================================================================
# Makefile    Build, flow and sign-off targets
# ===========================================================================

PROJECT_ROOT := $(CURDIR)
NUM_CORES    ?= 6
PYTHON       ?= python3
OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow

export PROJECT_ROOT NUM_CORES

.PHONY: ci ci-function ci-flow signoff lane-build lane-signoff lane-utilization lane-classes top-build top-signoff gate-signoff-final lane-synth lane-floorplan lane-place lane-cts lane-global-route lane-views lane-views-check-bad lane-early \
        lane-check lane-size lane-check-bad lane-spares-bad lane-ci lane-clean \
        lane-detail-route lane-rc-compare lane-rc-compare-bad lane-eco lane-antennas lane-final lane-gds \
        lane-antenna-gds FORCE

# A recipe that fails leaves no half-written target behind.
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The README's test command. Model and cases first, then the reset split
# benches, the bench and its mutants on the RTL of both levels, the bench's
# runs at the other two windows and the reset-path check, then the lane
# through global placement with its floorplan check, the top placed from the
# lane's views, and the early sign-off run of each level.

CI_OUT := build/ci

ci: ci-function ci-flow

ci-function:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) tests/generate_cases.py --check
	$(MAKE) reset-split reset-split-bad
	signoff run signoff/twc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	signoff run signoff/twc_lane.toml --only lock,design,bench --out $(CI_OUT)/lane_function
	$(MAKE) window-tests window-tests-bad
	$(MAKE) reset-paths reset-paths-bad

# CI stops the lane at placement, so the top reads views of the placed lane.
ci-flow: lane-ci lane-check-bad lane-spares-bad
	$(MAKE) lane-views top-ci LANE_VIEW_STAGE=7_place

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------
# Every level from its sources to GDS, then the sign-off command on each
# level with --record and the project's own netlist, flat timing,
# floorplan and layout checks. Independent steps run side by side in four phases, each
# with its thread count pinned and the sum of a phase at most 15:
#
#   1  lane-build (12), leaving three cores for work beside it
#   2  lane-signoff (4) | top-build (8) | lane-utilization (1) | lane-rc-compare (2)
#   3  top-signoff (4) | gate-signoff-final (4) | top-check (1) | top-antenna-gds (6)
#   4  flat-timing (4), which reads both levels' sign-off netlists and SPEFs |
#      top-wide-space (1)
#
# A failing step does not stop the others; the target fails at the end if
# any step failed. build/signoff_summary.txt gives each step's result,
# threads and wall time, and the total.

SIGNOFF_LANE_THREADS := 12
SIGNOFF_TOP_THREADS  := 8
SIGNOFF_STEP          = flow/common/timed_step.sh

.PHONY: signoff-phase-1 signoff-phase-2 signoff-phase-3 signoff-phase-4 \
        signoff-step-lane-build signoff-step-lane-signoff signoff-step-top-build \
        signoff-step-lane-utilization signoff-step-top-signoff signoff-step-gate-signoff-final \
        signoff-step-top-check signoff-step-flat-timing signoff-step-top-antenna-gds \
        signoff-step-top-wide-space

signoff:
	@mkdir -p build && rm -f build/signoff_summary.txt && date -u +%s > build/signoff_start.txt
	-@$(MAKE) --no-print-directory signoff-phase-1
	-@$(MAKE) --no-print-directory -j3 signoff-phase-2
	-@$(MAKE) --no-print-directory -j4 signoff-phase-3
	-@$(MAKE) --no-print-directory -j2 signoff-phase-4
	@echo "total wall $$(( $$(date -u +%s) - $$(cat build/signoff_start.txt) )) s" | tee -a build/signoff_summary.txt
	@! grep -q FAIL build/signoff_summary.txt

signoff-phase-1: signoff-step-lane-build
signoff-phase-2: signoff-step-lane-signoff signoff-step-top-build signoff-step-lane-utilization \
                 signoff-step-lane-rc-compare
signoff-phase-3: signoff-step-top-signoff signoff-step-gate-signoff-final signoff-step-top-check \
                 signoff-step-top-antenna-gds
signoff-phase-4: signoff-step-flat-timing signoff-step-top-wide-space

signoff-step-lane-build:
	@$(SIGNOFF_STEP) lane-build $(SIGNOFF_LANE_THREADS) $(MAKE) lane-build NUM_CORES=$(SIGNOFF_LANE_THREADS)
signoff-step-lane-signoff:
	@$(SIGNOFF_STEP) lane-signoff 4 signoff run signoff/twc_lane.toml --record
signoff-step-lane-rc-compare:
	@$(SIGNOFF_STEP) lane-rc-compare 2 sh -c '$(MAKE) lane-rc-compare NUM_CORES=2 && $(MAKE) lane-rc-compare-bad'
signoff-step-lane-utilization:
	@$(SIGNOFF_STEP) lane-utilization 1 $(MAKE) lane-utilization NUM_CORES=1
signoff-step-top-build:
	@$(SIGNOFF_STEP) top-build $(SIGNOFF_TOP_THREADS) $(MAKE) top-all TOP_THREADS=$(SIGNOFF_TOP_THREADS)
signoff-step-top-signoff:
	@$(SIGNOFF_STEP) top-signoff 4 signoff run signoff/twc_top.toml --record
signoff-step-gate-signoff-final:
	@$(SIGNOFF_STEP) gate-signoff-final 4 $(MAKE) gate-signoff-final NUM_CORES=4 TOP_THREADS=4
signoff-step-top-check:
	@$(SIGNOFF_STEP) top-check 1 $(MAKE) top-check top-spares TOP_THREADS=1
signoff-step-flat-timing:
	@$(SIGNOFF_STEP) flat-timing 4 $(MAKE) flat-timing FLAT_THREADS=4
signoff-step-top-antenna-gds:
	@$(SIGNOFF_STEP) top-antenna-gds 6 $(MAKE) top-antenna-gds TOP_LAYOUT_THREADS=6
signoff-step-top-wide-space:
	@$(SIGNOFF_STEP) top-wide-space 1 sh -c '$(MAKE) top-wide-space && $(MAKE) top-wide-space-bad'

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# make release RELEASE_RUN=NAME: the full sign-off above, then the hand-off
# set from the same build with its bad-input checks, then the sign-off
# command with --release on both levels side by side (four threads each),
# each in a folder of its own so that the recorded runs stay readable, with
# the lane's cell classes and flat timing at the typical corner.
# build/signoff_summary.txt gets one line a step and the release's total
# wall time; the target fails at the end if any step failed. Every step
# runs even after another has failed.

RELEASE_RUN ?=

.PHONY: release release-phase signoff-step-handoff signoff-step-lane-release signoff-step-top-release \
        signoff-step-lane-classes signoff-step-flat-typical

release:
	@if [ -z "$(strip $(RELEASE_RUN))" ]; then \
	    echo "release: name the run, for example make release RELEASE_RUN=NAME"; exit 1; \
	fi
	@mkdir -p build && date -u +%s > build/release_start.txt
	-@$(MAKE) --no-print-directory signoff
	-@$(MAKE) --no-print-directory signoff-step-handoff
	-@$(MAKE) --no-print-directory -k -j3 release-phase
	@echo "release total wall $$(( $$(date -u +%s) - $$(cat build/release_start.txt) )) s" | tee -a build/signoff_summary.txt
	@! grep -q FAIL build/signoff_summary.txt

release-phase: signoff-step-lane-release signoff-step-top-release signoff-step-lane-classes \
               signoff-step-flat-typical

signoff-step-handoff:
	-@$(SIGNOFF_STEP) handoff 2 $(MAKE) handoff HANDOFF_RUN=$(RELEASE_RUN) HANDOFF_THREADS=2
	@$(SIGNOFF_STEP) handoff-check-bad 2 $(MAKE) handoff-check-bad HANDOFF_RUN=$(RELEASE_RUN) HANDOFF_THREADS=2
signoff-step-lane-classes:
	@$(SIGNOFF_STEP) lane-classes 1 $(MAKE) lane-classes
signoff-step-flat-typical:
	@$(SIGNOFF_STEP) flat-typical 2 $(MAKE) flat-timing-typical FLAT_THREADS=2
signoff-step-lane-release:
	@$(SIGNOFF_STEP) lane-release 4 signoff run signoff/twc_lane.toml --release --out build/release/twc_lane
signoff-step-top-release:
	@$(SIGNOFF_STEP) top-release 4 signoff run signoff/twc_top.toml --release --out build/release/twc_top

lane-build: lane-gds lane-views

lane-signoff: lane-build
	signoff run signoff/twc_lane.toml

lane-utilization: build/twc_lane/final.odb
	flow/common/run_stage.sh build/twc_lane check_final flow/common/check_floorplan.tcl build/twc_lane/final.odb
	SPARE_REFERENCE=build/twc_lane/7_place.odb \
	    flow/common/run_stage.sh build/twc_lane check_spares flow/common/check_spares.tcl build/twc_lane/final.odb
	grep -E '^(spare cells|check_spares)' build/twc_lane/logs/check_spares.log

# Cell counts and area by class after the tree, after detailed routing and
# at the end, so that the ECO rounds' additions can be read.
LANE_CLASS_STAGES := 8_cts 10_detail_route final

lane-classes: build/twc_lane/final.odb
	mkdir -p build/twc_lane/classes
	for stage in $(LANE_CLASS_STAGES); do \
	    CLASS_DATABASE=build/twc_lane/$$stage.odb CLASS_REPORT=build/twc_lane/classes/$$stage.tsv \
	        openroad -no_init -no_splash -exit -threads 1 flow/common/cell_classes.tcl \
	        > build/twc_lane/classes/$$stage.log 2>&1 || { tail -5 build/twc_lane/classes/$$stage.log; exit 1; }; \
	done
	$(PYTHON) flow/common/class_table.py $(foreach stage,$(LANE_CLASS_STAGES),$(stage)=build/twc_lane/classes/$(stage).tsv) \
	    | tee build/twc_lane/classes/table.txt

top-build: lane-build
	$(MAKE) top-all

top-signoff: top-build
	signoff run signoff/twc_top.toml

gate-signoff-final: lane-build top-build
	$(MAKE) gate-signoff GATE_LANE_DB=build/twc_lane/final.odb GATE_TOP_DB=build/twc_top/final.odb

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage's output depends on a stamp file instead of its sources. The stamp
# rule lists the stage's inputs, the previous stage's stamp among them, and
# FORCE, so it runs on every call. $(call content_stamp,SETTINGS) rewrites
# the stamp only when a hash or a setting word differs, and only then is the
# stage run again. Sources with new dates and old contents rebuild nothing.
# The stamp line is marked + so that make -n shows the stages that would
# really run. The top can use it the same way:
#
#   build/x/stamps/grid.sha256: build/x/stamps/pins.sha256 flow/x/grid.tcl FORCE
#   	+@$(call content_stamp,$(TOOL_VERSIONS))
#
#   build/x/grid.odb: build/x/stamps/grid.sha256 | build/x/pins.odb
#   	openroad ... flow/x/grid.tcl

TOOL_VERSIONS := openroad=$(strip $(shell $(OPENROAD) -version)) yosys=$(word 2,$(shell yosys -V))
content_stamp  = STAMP_SETTINGS="$(1)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

FORCE:

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------

LANE_BUILD   := build/twc_lane
LANE_STAMPS  := $(LANE_BUILD)/stamps
LANE_ORFS    := $(LANE_BUILD)/orfs/results/ihp-sg13g2/twc_lane/base
LANE_VERILOG ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/twc_lane.json"))["files"]))')
LANE_STAGE   := flow/common/run_stage.sh
LANE_TCL     := flow/lane/lane.tcl flow/common/flow_checks.tcl flow/common/pin_diodes.tcl $(LANE_STAGE)

# The constraints source the sign-off command's clock arrival helper.
LANE_SDC     := constraints/twc_lane.common.sdc constraints/twc_lane.func.sdc \
                constraints/twc_lane.shift.sdc constraints/twc_lane.flow.sdc \
                /opt/signoff/sdc.tcl

lane-synth: $(LANE_BUILD)/1_synth.v

$(LANE_STAMPS)/synth.sha256: $(LANE_VERILOG) flow/lane/config.mk FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT))

$(LANE_BUILD)/1_synth.v: $(LANE_STAMPS)/synth.sha256
	mkdir -p $(LANE_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	    WORK_HOME=$(PROJECT_ROOT)/$(LANE_BUILD)/orfs \
	    LANE_VERILOG="$(abspath $(LANE_VERILOG))" \
	    do-yosys-canonicalize do-yosys
	cp $(LANE_ORFS)/1_2_yosys.v $@

lane-floorplan: $(LANE_BUILD)/2_floorplan.odb

$(LANE_STAMPS)/floorplan.sha256: $(LANE_STAMPS)/synth.sha256 flow/lane/floorplan.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha256 | $(LANE_BUILD)/1_synth.v
	$(LANE_STAGE) $(LANE_BUILD) floorplan flow/lane/floorplan.tcl

$(LANE_STAMPS)/pins.sha256: $(LANE_STAMPS)/floorplan.sha256 flow/lane/pins.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/3_pins.odb: $(LANE_STAMPS)/pins.sha256 | $(LANE_BUILD)/2_floorplan.odb
	$(LANE_STAGE) $(LANE_BUILD) pins flow/lane/pins.tcl

$(LANE_STAMPS)/scan.sha256: $(LANE_STAMPS)/pins.sha256 flow/common/scan_replace.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/4_scan.odb: $(LANE_STAMPS)/scan.sha256 | $(LANE_BUILD)/3_pins.odb
	$(LANE_STAGE) $(LANE_BUILD) scan flow/common/scan_replace.tcl

$(LANE_STAMPS)/pdn.sha256: $(LANE_STAMPS)/scan.sha256 flow/lane/pdn.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/5_pdn.odb: $(LANE_STAMPS)/pdn.sha256 | $(LANE_BUILD)/4_scan.odb
	$(LANE_STAGE) $(LANE_BUILD) pdn flow/lane/pdn.tcl

$(LANE_STAMPS)/global_place.sha256: $(LANE_STAMPS)/pdn.sha256 flow/lane/global_place.tcl flow/lane/channels.tcl \
        flow/common/scan_stitch.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/6_global_place.odb: $(LANE_STAMPS)/global_place.sha256 | $(LANE_BUILD)/5_pdn.odb
	$(LANE_STAGE) $(LANE_BUILD) global_place flow/lane/global_place.tcl

$(LANE_STAMPS)/place.sha256: $(LANE_STAMPS)/global_place.sha256 flow/lane/place.tcl flow/common/share_ties.tcl \
        flow/common/spare_cells.tcl flow/lane/channels.tcl \
        $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/7_place.odb: $(LANE_STAMPS)/place.sha256 | $(LANE_BUILD)/6_global_place.odb
	$(LANE_STAGE) $(LANE_BUILD) place flow/lane/place.tcl

lane-place: $(LANE_BUILD)/7_place.png

$(LANE_STAMPS)/picture.sha256: $(LANE_STAMPS)/place.sha256 flow/common/save_picture.tcl $(LANE_STAGE) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/7_place.png: $(LANE_STAMPS)/picture.sha256 | $(LANE_BUILD)/7_place.odb
	QT_QPA_PLATFORM=offscreen $(LANE_STAGE) $(LANE_BUILD) picture flow/common/save_picture.tcl $(LANE_BUILD)/7_place.odb

# ---------------------------------------------------------------------------
# Lane clock tree and routing
# ---------------------------------------------------------------------------

lane-cts: $(LANE_BUILD)/8_cts.odb

$(LANE_STAMPS)/cts.sha256: $(LANE_STAMPS)/place.sha256 flow/lane/cts.tcl flow/lane/channels.tcl \
        flow/common/scan_stitch.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/8_cts.odb: $(LANE_STAMPS)/cts.sha256 | $(LANE_BUILD)/7_place.odb
	$(LANE_STAGE) $(LANE_BUILD) cts flow/lane/cts.tcl

lane-global-route: $(LANE_BUILD)/9_global_route.odb

$(LANE_STAMPS)/global_route.sha256: $(LANE_STAMPS)/cts.sha256 flow/lane/global_route.tcl flow/lane/channels.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

# The stage also draws the congestion map, so it runs with an offscreen
# display.
$(LANE_BUILD)/9_global_route.odb: $(LANE_STAMPS)/global_route.sha256 | $(LANE_BUILD)/8_cts.odb
	QT_QPA_PLATFORM=offscreen $(LANE_STAGE) $(LANE_BUILD) global_route flow/lane/global_route.tcl

lane-detail-route: $(LANE_BUILD)/10_detail_route.odb

$(LANE_STAMPS)/detail_route.sha256: $(LANE_STAMPS)/global_route.sha256 flow/lane/detail_route.tcl flow/lane/drc_tail.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/10_detail_route.odb: $(LANE_STAMPS)/detail_route.sha256 | $(LANE_BUILD)/9_global_route.odb
	$(LANE_STAGE) $(LANE_BUILD) detail_route flow/lane/detail_route.tcl
	$(LANE_STAGE) $(LANE_BUILD) drc_tail flow/lane/drc_tail.tcl $(LANE_BUILD)/10_detail_route.odb

# One ECO round repairs the timing and electrical misses that show only on
# the routed lane with extracted parasitics (hold at both corners, SRAM
# input slews and fanout) and routes only what it changed; its antenna
# stage follows in a session of its own, after the round's parasitics are
# extracted in another. Release 1.1 took three rounds, the second and third
# for the signature store's enable path, which its diodes had slowed.
# With that path fixed (specification, section 7.5) the trial lane met
# setup and hold after the first round and its diodes (+0.089 ns and
# +0.047 ns with the flow's margins), and the later rounds changed 22 and 4
# cells. ECO_SLACK picks the paths whose slow edges get repeaters;
# ECO_SETUP_MARGIN is the resizer's setup margin.
LANE_ECO_SETTINGS := ECO_SLACK=0.3 ECO_SETUP_MARGIN=0.2

lane-eco: $(LANE_BUILD)/12_eco.odb

# One round: $(call eco_round,ECO_STAMP,PREVIOUS_STAMP,INPUT,ECO_STAGE,
# ECO_OUTPUT,ANTENNA_STAMP,ANTENNA_STAGE,ANTENNA_OUTPUT).
define eco_round
$(LANE_STAMPS)/$(1).sha256: $(LANE_STAMPS)/$(2).sha256 flow/lane/eco.tcl flow/lane/extract.tcl \
        flow/lane/parasitics.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$$(call content_stamp,$(TOOL_VERSIONS) $(LANE_ECO_SETTINGS))

$(LANE_BUILD)/$(5).odb: $(LANE_STAMPS)/$(1).sha256 | $(LANE_BUILD)/$(3).odb
	LANE_SPEF_PREFIX=$(LANE_BUILD)/eco/$(3) $(LANE_STAGE) $(LANE_BUILD) $(4)_extract flow/lane/extract.tcl \
	    $(LANE_BUILD)/$(3).odb
	$(LANE_ECO_SETTINGS) ECO_INPUT=$(3) ECO_OUTPUT=$(5) LANE_SPEF_PREFIX=$(LANE_BUILD)/eco/$(3) \
	    $(LANE_STAGE) $(LANE_BUILD) $(4) flow/lane/eco.tcl

$(LANE_STAMPS)/$(6).sha256: $(LANE_STAMPS)/$(1).sha256 flow/lane/antennas.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_BUILD)/$(8).odb: $(LANE_STAMPS)/$(6).sha256 | $(LANE_BUILD)/$(5).odb
	ANTENNA_INPUT=$(5) ANTENNA_OUTPUT=$(8) $(LANE_STAGE) $(LANE_BUILD) $(7) flow/lane/antennas.tcl
endef

$(eval $(call eco_round,eco,detail_route,10_detail_route,eco,12_eco,antennas,antennas,13_antennas))

lane-antennas: $(LANE_BUILD)/13_antennas.odb

# ---------------------------------------------------------------------------
# Lane RC comparison
# ---------------------------------------------------------------------------
# The global-route estimate of 9_global_route against the extraction of
# 10_detail_route, before any repair round. The worst path to each of the
# signature store's enable and read pins must keep an extracted slack of
# at least its estimate less LANE_RC_DROP_MAX and at least
# LANE_RC_SLACK_MIN. The extracted session names the worst pairs, and the
# estimate reports the same ones. LANE_RC_BUILD=build/NAME compares another
# build folder that holds both databases.

LANE_RC_BUILD     ?= $(LANE_BUILD)
LANE_RC_OUT       := $(LANE_RC_BUILD)/rc_compare
LANE_RC_ENDPOINTS := u_memory.u_signature.u_macro/A_MEN u_memory.u_signature.u_macro/A_REN
LANE_RC_DROP_MAX  ?= 0.1
LANE_RC_SLACK_MIN ?= 0.5
LANE_RC_TABLE      = $(PYTHON) flow/lane/rc_compare.py $(LANE_RC_OUT)/estimate $(LANE_RC_OUT)/extracted

lane-rc-compare: $(LANE_RC_BUILD)/9_global_route.odb $(LANE_RC_BUILD)/10_detail_route.odb
	rm -rf $(LANE_RC_OUT)
	LANE_SPEF_PREFIX=$(LANE_RC_OUT)/10_detail_route \
	    $(LANE_STAGE) $(LANE_RC_BUILD) rc_extract flow/lane/extract.tcl $(LANE_RC_BUILD)/10_detail_route.odb
	RC_SOURCE=extracted RC_OUT=$(LANE_RC_OUT)/extracted RC_ENDPOINTS="$(LANE_RC_ENDPOINTS)" \
	    LANE_SPEF_PREFIX=$(LANE_RC_OUT)/10_detail_route \
	    $(LANE_STAGE) $(LANE_RC_BUILD) rc_extracted flow/lane/rc_compare.tcl $(LANE_RC_BUILD)/10_detail_route.odb
	RC_SOURCE=global_route RC_OUT=$(LANE_RC_OUT)/estimate RC_ENDPOINTS="$(LANE_RC_ENDPOINTS)" \
	    RC_PATHS=$(LANE_RC_OUT)/extracted/pairs.txt \
	    $(LANE_STAGE) $(LANE_RC_BUILD) rc_estimate flow/lane/rc_compare.tcl
	$(LANE_RC_TABLE) --drop-max $(LANE_RC_DROP_MAX) --slack-min $(LANE_RC_SLACK_MIN) \
	    > $(LANE_RC_OUT)/rc_compare.txt; status=$$?; cat $(LANE_RC_OUT)/rc_compare.txt; exit $$status

# The check must fail on the same figures against a bound that no routed
# lane meets.
lane-rc-compare-bad:
	if $(LANE_RC_TABLE) --drop-max $(LANE_RC_DROP_MAX) --slack-min 10.0 > $(LANE_RC_OUT)/rc_compare_bad.txt; then \
	    cat $(LANE_RC_OUT)/rc_compare_bad.txt; echo "lane-rc-compare-bad: a slack under 10 ns passed"; exit 1; \
	fi
	grep "^TARGETS FAIL" $(LANE_RC_OUT)/rc_compare_bad.txt
	@echo "lane-rc-compare-bad: the raised bound failed as expected"

# ---------------------------------------------------------------------------
# Lane hand-off files
# ---------------------------------------------------------------------------

LANE_FINAL := $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.v $(LANE_BUILD)/final_pg.v \
              $(LANE_BUILD)/final.def $(LANE_BUILD)/final.spef \
              $(LANE_BUILD)/final_slow.spef $(LANE_BUILD)/final_fast.spef

lane-final: $(LANE_FINAL)

$(LANE_STAMPS)/final.sha256: $(LANE_STAMPS)/antennas.sha256 flow/lane/finish.tcl flow/lane/parasitics.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(LANE_FINAL) &: $(LANE_STAMPS)/final.sha256 | $(LANE_BUILD)/13_antennas.odb
	$(LANE_STAGE) $(LANE_BUILD) finish flow/lane/finish.tcl

LANE_SRAM_NAMES := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
LANE_GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach m,$(LANE_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
LANE_GDS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                  $(foreach m,$(LANE_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)

lane-gds: $(LANE_BUILD)/final.gds

$(LANE_STAMPS)/gds.sha256: $(LANE_STAMPS)/final.sha256 flow/common/stream_gds.sh FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS) klayout=$(word 2,$(shell klayout -v)))

$(LANE_BUILD)/final.gds: $(LANE_STAMPS)/gds.sha256 | $(LANE_BUILD)/final.def
	flow/common/stream_gds.sh twc_lane $(LANE_BUILD)/final.def $@ "$(LANE_GDS_LEFS)" "$(LANE_GDS_CELLS)" \
	    > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -30 $(LANE_BUILD)/logs/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Lane views for the top
# ---------------------------------------------------------------------------
# These are the paths that flow/top/top.mk reads. Each corner is written in
# a session of its own, and the views are checked before the top sees them.

LANE_VIEW_FILES := $(LANE_BUILD)/twc_lane.lef $(LANE_BUILD)/twc_lane_slow.lib \
                   $(LANE_BUILD)/twc_lane_typ.lib $(LANE_BUILD)/twc_lane_fast.lib \
                   $(LANE_BUILD)/twc_lane_slow.clocks $(LANE_BUILD)/twc_lane_fast.clocks
LANE_VIEW_CHECK  = LANE_VIEWS_ROUTED=$(if $(filter final,$(LANE_VIEW_STAGE)),1,0) sta -no_init -no_splash -exit flow/lane/check_views.tcl

# The hand-off views come from the routed lane. LANE_VIEW_STAGE=7_place
# writes views of the placed lane, from which the top can start early.
LANE_VIEW_STAGE ?= final
LANE_VIEW_STAMP := $(if $(filter final,$(LANE_VIEW_STAGE)),final,place)

lane-views: $(LANE_VIEW_FILES)

$(LANE_STAMPS)/views.sha256: $(LANE_STAMPS)/$(LANE_VIEW_STAMP).sha256 flow/lane/abstract.tcl flow/lane/timing_view.tcl \
        flow/lane/check_abstract.tcl flow/common/abstract_checks.tcl flow/lane/check_views.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS) LANE_VIEW_STAGE=$(LANE_VIEW_STAGE))

$(LANE_VIEW_FILES) &: $(LANE_STAMPS)/views.sha256 | $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb
	LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) $(LANE_STAGE) $(LANE_BUILD) abstract flow/lane/abstract.tcl
	for corner in slow typ fast; do \
	    LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW_CORNER=$$corner $(LANE_STAGE) $(LANE_BUILD) view_$$corner flow/lane/timing_view.tcl || exit 1; \
	done
	$(LANE_STAGE) $(LANE_BUILD) check_abstract flow/lane/check_abstract.tcl $(LANE_BUILD)/twc_lane.lef
	LANE_VIEWS_DIR=$(LANE_BUILD) $(LANE_VIEW_CHECK) > $(LANE_BUILD)/logs/check_views.log 2>&1 \
	    || { cat $(LANE_BUILD)/logs/check_views.log; exit 1; }
	grep -hv '^\[INFO' $(LANE_BUILD)/logs/check_abstract.log $(LANE_BUILD)/logs/check_views.log \
	    > $(LANE_BUILD)/reports/views.rpt
	cat $(LANE_BUILD)/reports/views.rpt

# Both checks must fail on views known to be wrong: a LEF without its clk
# pin and a row short, and a fast view that holds the slow corner's tables
# under the fast corner's name and operating point.
lane-views-check-bad: $(LANE_VIEW_FILES)
	rm -rf $(LANE_BUILD)/bad_views
	mkdir -p $(LANE_BUILD)/bad_views
	sed -e '/^  PIN clk$$/,/^  END clk$$/d' -e 's/^  SIZE .*/  SIZE 1126.56 BY 1557.36 ;/' \
	    $(LANE_BUILD)/twc_lane.lef > $(LANE_BUILD)/bad_views/twc_lane.lef
	cp $(LANE_BUILD)/twc_lane_slow.lib $(LANE_BUILD)/twc_lane_typ.lib $(LANE_BUILD)/bad_views/
	sed -e 's/^library (twc_lane_slow)/library (twc_lane_fast)/' \
	    -e 's/nom_temperature  *: 125.0/nom_temperature : -40.0/' -e 's/nom_voltage  *: 1.08/nom_voltage : 1.32/' \
	    $(LANE_BUILD)/twc_lane_slow.lib > $(LANE_BUILD)/bad_views/twc_lane_fast.lib
	if $(LANE_STAGE) $(LANE_BUILD) check_abstract_bad flow/lane/check_abstract.tcl $(LANE_BUILD)/bad_views/twc_lane.lef; then \
	    echo "check_abstract passed a bad LEF"; exit 1; \
	fi
	grep FAIL $(LANE_BUILD)/logs/check_abstract_bad.log
	if LANE_VIEWS_DIR=$(LANE_BUILD)/bad_views $(LANE_VIEW_CHECK) > $(LANE_BUILD)/logs/check_views_bad.log 2>&1; then \
	    echo "check_views passed bad views"; exit 1; \
	fi
	grep FAIL $(LANE_BUILD)/logs/check_views_bad.log
	echo "both view checks failed the bad views as expected"

# ---------------------------------------------------------------------------
# Lane checks
# ---------------------------------------------------------------------------

# The antenna ratios of the streamed lane, the SRAMs' own metal and gates
# included (flow/common/antenna_gds.sh); the top's check, top-antenna-gds,
# adds the top's wires. Each marker is named by the cells under it.
lane-antenna-gds: $(LANE_BUILD)/final.gds
	mkdir -p $(LANE_BUILD)/names
	BOXES_DB=$(abspath $(LANE_BUILD))/final.odb BOXES_OUT=$(abspath $(LANE_BUILD))/names/lane.tsv \
	    openroad -exit -no_init -no_splash -threads 1 flow/common/instance_boxes.tcl \
	    > $(LANE_BUILD)/logs/boxes_lane.log 2>&1 || { tail -5 $(LANE_BUILD)/logs/boxes_lane.log; exit 1; }
	$(PYTHON) flow/common/marker_names.py $(LANE_BUILD)/names/lane.tsv > $(LANE_BUILD)/names/names.tsv
	flow/common/antenna_gds.sh $(LANE_BUILD)/final.gds twc_lane $(LANE_BUILD)/antenna_gds $(NUM_CORES) \
	    $(LANE_BUILD)/names/names.tsv

lane-check: $(LANE_BUILD)/7_place.odb flow/common/check_floorplan.tcl
	$(LANE_STAGE) $(LANE_BUILD) check flow/common/check_floorplan.tcl $(LANE_BUILD)/7_place.odb

# The check must fail on a database that breaks the floorplan rules.
lane-check-bad: $(LANE_BUILD)/7_place.odb flow/common/check_floorplan.tcl flow/common/make_bad_floorplan.tcl
	$(LANE_STAGE) $(LANE_BUILD) bad_floorplan flow/common/make_bad_floorplan.tcl $(LANE_BUILD)/7_place.odb
	if $(LANE_STAGE) $(LANE_BUILD) check_bad flow/common/check_floorplan.tcl $(LANE_BUILD)/bad_floorplan.odb; then \
	    echo "check_floorplan passed a bad database"; exit 1; \
	else \
	    echo "check_floorplan failed the bad database as expected"; \
	fi

# The spare check must fail on a copy of the placed lane with one spare
# inverter moved, one resized and one connected.
lane-spares-bad: $(LANE_BUILD)/7_place.odb flow/common/check_spares.tcl flow/common/make_bad_spares.tcl
	$(LANE_STAGE) $(LANE_BUILD) bad_spares flow/common/make_bad_spares.tcl $(LANE_BUILD)/7_place.odb
	if SPARE_REFERENCE=$(LANE_BUILD)/7_place.odb \
	    $(LANE_STAGE) $(LANE_BUILD) check_spares_bad flow/common/check_spares.tcl $(LANE_BUILD)/bad_spares.odb; then \
	    echo "check_spares passed a bad database"; exit 1; \
	fi
	grep FAIL $(LANE_BUILD)/logs/check_spares_bad.log
	echo "check_spares failed the bad database as expected"

lane-size: $(LANE_BUILD)/1_synth.v
	signoff run signoff/twc_lane.toml --only size --out $(LANE_BUILD)/size

lane-early: $(LANE_BUILD)/7_place.odb
	signoff run signoff/twc_lane.toml --early $(LANE_BUILD)/7_place.odb --out $(LANE_BUILD)/early

# CI takes the lane through global placement, the floorplan check and the
# early sign-off run.
lane-ci: $(LANE_BUILD)/6_global_place.odb
	$(LANE_STAGE) $(LANE_BUILD) check_ci flow/common/check_floorplan.tcl $(LANE_BUILD)/6_global_place.odb
	signoff run signoff/twc_lane.toml --early $(LANE_BUILD)/6_global_place.odb --out $(LANE_BUILD)/early

lane-clean:
	rm -rf $(LANE_BUILD)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

-include flow/top/top.mk

# ---------------------------------------------------------------------------
# Gate-level checks of the project's own
# ---------------------------------------------------------------------------

include tests/gate/gate.mk

# ---------------------------------------------------------------------------
# Paths between the two resets
# ---------------------------------------------------------------------------

include tests/resets/resets.mk

# ---------------------------------------------------------------------------
# Reset split benches
# ---------------------------------------------------------------------------

include tests/split/split.mk

# ---------------------------------------------------------------------------
# Bench runs at WINDOW 7 and 9
# ---------------------------------------------------------------------------

include tests/window/window.mk

# ---------------------------------------------------------------------------
# Flat timing across the top and the four lanes
# ---------------------------------------------------------------------------

include flow/flat/flat.mk

# ---------------------------------------------------------------------------
# Hand-off set of both levels
# ---------------------------------------------------------------------------

include flow/handoff/handoff.mk
