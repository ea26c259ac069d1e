# ============================================================================
# top.mk    Make targets for the twc_top flow
# ============================================================================

TOP_BUILD   := build/twc_top
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_ORFS    := $(TOP_BUILD)/orfs
TOP_THREADS ?= 4

# ----------------------------------------------------------------------------
# Sources and lane views
# ----------------------------------------------------------------------------
# The lane comes from its Liberty view alone, so its own RTL stays out.
TOP_RTL ?= $(shell python3 -c 'import json, re; \
    print(" ".join(f for f in json.load(open("designs/twc_top.json"))["files"] \
                   if not re.search(r"/(lane_|twc_lane|twc_sram_)", f)))')

LANE_VIEWS    ?= build/twc_lane
LANE_LEF      ?= $(LANE_VIEWS)/twc_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/twc_lane_slow.lib
LANE_LIB_TYP  ?= $(LANE_VIEWS)/twc_lane_typ.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/twc_lane_fast.lib

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) FLOW_HOME=$(FLOW_HOME) \
          LANE_LEF=$(abspath $(LANE_LEF)) \
          LANE_LIB_SLOW=$(abspath $(LANE_LIB_SLOW)) \
          LANE_LIB_TYP=$(abspath $(LANE_LIB_TYP)) \
          LANE_LIB_FAST=$(abspath $(LANE_LIB_FAST)) \
          TOP_THREADS=$(TOP_THREADS)

TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_SYNTH := $(TOP_ORFS)/results/ihp-sg13g2/twc_top/base/1_2_yosys.v

$(TOP_SYNTH): $(TOP_RTL) constraints/twc_top.func.sdc flow/top/config.mk $(LANE_LIB_TYP)
	mkdir -p $(TOP_LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	    WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(TOP_THREADS) \
	    TOP_RTL="$(TOP_RTL)" LANE_LEF=$(abspath $(LANE_LEF)) \
	    LANE_LIB_SLOW=$(abspath $(LANE_LIB_SLOW)) LANE_LIB_TYP=$(abspath $(LANE_LIB_TYP)) \
	    LANE_LIB_FAST=$(abspath $(LANE_LIB_FAST)) synth

$(TOP_BUILD)/synth.v: $(TOP_SYNTH)
	cp $< $@

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------
TOP_SCRIPTS := flow/top/setup.tcl flow/top/checks.tcl constraints/twc_top.func.sdc constraints/twc_top.flow.sdc

# A stage that fails leaves no database behind.
define top_stage
	mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1 \
	    || { tail -40 $(TOP_LOGS)/$(1).log; rm -f $@; exit 1; }
endef

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl $(TOP_SCRIPTS) $(LANE_LEF)
	$(call top_stage,floorplan)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/floorplan.odb flow/top/pins.tcl $(TOP_SCRIPTS)
	$(call top_stage,pins)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/pins.odb flow/top/grid.tcl $(TOP_SCRIPTS)
	$(call top_stage,grid)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/grid.odb flow/top/scan.tcl flow/top/chains.tcl $(TOP_SCRIPTS)
	$(call top_stage,scan)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/scan.odb flow/top/place.tcl flow/top/chains.tcl $(TOP_SCRIPTS)
	$(call top_stage,place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-check top-check-bad top-early top-ci

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pins.odb
top-place: $(TOP_BUILD)/placed.odb

top-check: $(TOP_BUILD)/placed.odb flow/top/check_floorplan.tcl
	$(TOP_OPENROAD) flow/top/check_floorplan.tcl > $(TOP_LOGS)/check_floorplan.log 2>&1 \
	    || { tail -40 $(TOP_LOGS)/check_floorplan.log; exit 1; }
	grep -v "^\[INFO" $(TOP_LOGS)/check_floorplan.log

# The check must also fail on a floorplan that breaks its targets.
top-check-bad: $(TOP_BUILD)/placed.odb flow/top/check_floorplan.tcl flow/top/make_bad_floorplan.tcl
	$(TOP_OPENROAD) flow/top/make_bad_floorplan.tcl > $(TOP_LOGS)/make_bad_floorplan.log 2>&1
	if TOP_CHECK_DB=$(abspath $(TOP_BUILD))/bad_floorplan.odb $(TOP_OPENROAD) flow/top/check_floorplan.tcl \
	        > $(TOP_LOGS)/check_bad_floorplan.log 2>&1; then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep FAIL $(TOP_LOGS)/check_bad_floorplan.log; \
	fi

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/twc_top.toml --early $(TOP_BUILD)/placed.odb --out $(TOP_BUILD)/early \
	    -D lane=$(LANE_VIEWS)

top-ci: top-check top-check-bad top-early
