# ===========================================================================
# Makefile    Build, flow and sign-off targets
# ===========================================================================

PROJECT_ROOT := $(CURDIR)
NUM_CORES    ?= 6
PYTHON       ?= python3
OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow

export PROJECT_ROOT NUM_CORES

.PHONY: ci lane-synth lane-floorplan lane-place lane-early lane-check lane-size \
        lane-check-bad lane-ci lane-clean

ci: lane-ci

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------

LANE_BUILD   := build/twc_lane
LANE_ORFS    := $(LANE_BUILD)/orfs/results/ihp-sg13g2/twc_lane/base
LANE_VERILOG ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/twc_lane.json"))["files"]))')
LANE_SDC     := constraints/twc_lane.common.sdc constraints/twc_lane.func.sdc \
                constraints/twc_lane.shift.sdc constraints/twc_lane.flow.sdc
LANE_STAGE   := flow/common/run_stage.sh

lane-synth: $(LANE_BUILD)/1_synth.v

$(LANE_BUILD)/1_synth.v: $(LANE_VERILOG) flow/lane/config.mk
	mkdir -p $(LANE_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	    WORK_HOME=$(PROJECT_ROOT)/$(LANE_BUILD)/orfs \
	    LANE_VERILOG="$(abspath $(LANE_VERILOG))" \
	    do-yosys-canonicalize do-yosys
	cp $(LANE_ORFS)/1_2_yosys.v $@

lane-floorplan: $(LANE_BUILD)/2_floorplan.odb

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.v flow/lane/floorplan.tcl flow/lane/lane.tcl flow/common/flow_checks.tcl $(LANE_SDC)
	$(LANE_STAGE) $(LANE_BUILD) floorplan flow/lane/floorplan.tcl

$(LANE_BUILD)/3_pins.odb: $(LANE_BUILD)/2_floorplan.odb flow/lane/pins.tcl
	$(LANE_STAGE) $(LANE_BUILD) pins flow/lane/pins.tcl

$(LANE_BUILD)/4_scan.odb: $(LANE_BUILD)/3_pins.odb flow/common/scan_replace.tcl
	$(LANE_STAGE) $(LANE_BUILD) scan flow/common/scan_replace.tcl

$(LANE_BUILD)/5_pdn.odb: $(LANE_BUILD)/4_scan.odb flow/lane/pdn.tcl
	$(LANE_STAGE) $(LANE_BUILD) pdn flow/lane/pdn.tcl

$(LANE_BUILD)/6_global_place.odb: $(LANE_BUILD)/5_pdn.odb flow/lane/global_place.tcl flow/common/scan_stitch.tcl
	$(LANE_STAGE) $(LANE_BUILD) global_place flow/lane/global_place.tcl

$(LANE_BUILD)/7_place.odb: $(LANE_BUILD)/6_global_place.odb flow/lane/place.tcl
	$(LANE_STAGE) $(LANE_BUILD) place flow/lane/place.tcl

lane-place: $(LANE_BUILD)/7_place.png

$(LANE_BUILD)/7_place.png: $(LANE_BUILD)/7_place.odb flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LANE_STAGE) $(LANE_BUILD) picture flow/common/save_picture.tcl $<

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
