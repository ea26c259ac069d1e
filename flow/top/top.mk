# ============================================================================
# top.mk    Make targets for the twc_top flow
# ============================================================================

TOP_BUILD   := build/twc_top
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_ORFS    := $(TOP_BUILD)/orfs
TOP_THREADS ?= 4

# ----------------------------------------------------------------------------
# Sources and lane views
# ----------------------------------------------------------------------------
# The lane comes from its Liberty view alone, so its own RTL stays out.
TOP_RTL ?= $(shell python3 -c 'import json, re; \
    print(" ".join(f for f in json.load(open("designs/twc_top.json"))["files"] \
                   if not re.search(r"/(lane_|twc_lane|twc_sram_)", f)))')

# LANE_VIEWS may point at a copy of the lane's views, taken while the lane
# is being rebuilt.
LANE_VIEWS    ?= build/twc_lane
LANE_LEF      ?= $(LANE_VIEWS)/twc_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/twc_lane_slow.lib
LANE_LIB_TYP  ?= $(LANE_VIEWS)/twc_lane_typ.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/twc_lane_fast.lib
LANE_GDS      ?= $(LANE_VIEWS)/final.gds
# The lane's mean register insertion per clock, beside its slow and fast
# views, to which the top's tree is balanced.
LANE_CLOCKS_SLOW ?= $(LANE_VIEWS)/twc_lane_slow.clocks
LANE_CLOCKS_FAST ?= $(LANE_VIEWS)/twc_lane_fast.clocks
LANE_FILES    := $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_TYP) $(LANE_LIB_FAST) \
                 $(LANE_CLOCKS_SLOW) $(LANE_CLOCKS_FAST)

# The stamps take the lane views by content alone, so that a copy of the
# views in another folder rebuilds nothing.
LANE_VIEWS_SHA := $(shell cat $(LANE_FILES) 2>/dev/null | sha256sum | cut -c1-16)
LANE_GDS_SHA   := $(shell cat $(LANE_GDS) 2>/dev/null | sha256sum | cut -c1-16)
TOP_STAMP_SETTINGS = $(TOOL_VERSIONS) lane_views=$(LANE_VIEWS_SHA)

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) FLOW_HOME=$(FLOW_HOME) \
          LANE_LEF=$(abspath $(LANE_LEF)) \
          LANE_LIB_SLOW=$(abspath $(LANE_LIB_SLOW)) \
          LANE_LIB_TYP=$(abspath $(LANE_LIB_TYP)) \
          LANE_LIB_FAST=$(abspath $(LANE_LIB_FAST)) \
          LANE_CLOCKS_SLOW=$(abspath $(LANE_CLOCKS_SLOW)) \
          LANE_CLOCKS_FAST=$(abspath $(LANE_CLOCKS_FAST)) \
          TOP_THREADS=$(TOP_THREADS)

TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# The stream-out needs a Python with the klayout module.
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_SYNTH := $(TOP_ORFS)/results/ihp-sg13g2/twc_top/base/1_2_yosys.v

$(TOP_STAMPS)/synth.sha256: $(TOP_RTL) $(LANE_FILES) constraints/twc_top.func.sdc flow/top/config.mk FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT))

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.sha256
	mkdir -p $(TOP_LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	    WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(TOP_THREADS) \
	    TOP_RTL="$(TOP_RTL)" LANE_LEF=$(abspath $(LANE_LEF)) \
	    LANE_LIB_SLOW=$(abspath $(LANE_LIB_SLOW)) LANE_LIB_TYP=$(abspath $(LANE_LIB_TYP)) \
	    LANE_LIB_FAST=$(abspath $(LANE_LIB_FAST)) synth
	cp $(TOP_SYNTH) $@

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------
# Each stage's database depends on a content stamp of its inputs (see the
# Makefile), so new dates on old contents rebuild nothing. Every stage
# reads the lane's LEF and Liberty views, which enter as a setting.
TOP_SCRIPTS := flow/top/setup.tcl flow/top/checks.tcl constraints/twc_top.func.sdc \
               constraints/twc_top.flow.sdc /opt/signoff/sdc.tcl

# A stage that fails leaves no database behind.
define top_stage
	mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1 \
	    || { tail -40 $(TOP_LOGS)/$(1).log; rm -f $@; exit 1; }
endef

$(TOP_STAMPS)/floorplan.sha256: $(TOP_STAMPS)/synth.sha256 flow/top/floorplan.tcl $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha256 | $(TOP_BUILD)/synth.v
	$(call top_stage,floorplan)

$(TOP_STAMPS)/pins.sha256: $(TOP_STAMPS)/floorplan.sha256 flow/top/pins.tcl $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/pins.odb: $(TOP_STAMPS)/pins.sha256 | $(TOP_BUILD)/floorplan.odb
	$(call top_stage,pins)

$(TOP_STAMPS)/grid.sha256: $(TOP_STAMPS)/pins.sha256 flow/top/grid.tcl $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/grid.odb: $(TOP_STAMPS)/grid.sha256 | $(TOP_BUILD)/pins.odb
	$(call top_stage,grid)

$(TOP_STAMPS)/scan.sha256: $(TOP_STAMPS)/grid.sha256 flow/top/scan.tcl flow/top/chains.tcl $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/scan.odb: $(TOP_STAMPS)/scan.sha256 | $(TOP_BUILD)/grid.odb
	$(call top_stage,scan)

$(TOP_STAMPS)/place.sha256: $(TOP_STAMPS)/scan.sha256 flow/top/place.tcl flow/top/chains.tcl \
        flow/common/spare_cells.tcl flow/common/pin_diodes.tcl $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/placed.odb: $(TOP_STAMPS)/place.sha256 | $(TOP_BUILD)/scan.odb
	$(call top_stage,place)

$(TOP_STAMPS)/cts.sha256: $(TOP_STAMPS)/place.sha256 flow/top/cts.tcl flow/top/clocks.tcl $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/cts.odb: $(TOP_STAMPS)/cts.sha256 | $(TOP_BUILD)/placed.odb
	$(call top_stage,cts)

$(TOP_STAMPS)/global_route.sha256: $(TOP_STAMPS)/cts.sha256 flow/top/global_route.tcl flow/common/pin_diodes.tcl \
        $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_BUILD)/global_route.odb: $(TOP_STAMPS)/global_route.sha256 | $(TOP_BUILD)/cts.odb
	$(call top_stage,global_route)

$(TOP_STAMPS)/route.sha256: $(TOP_STAMPS)/global_route.sha256 flow/top/route.tcl flow/common/pin_diodes.tcl \
        $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

# The stage also writes the DEF that the stream-out reads.
$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/route.sha256 | $(TOP_BUILD)/global_route.odb
	$(call top_stage,route)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
TOP_VIEW_FILES := $(TOP_BUILD)/final.v $(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_fast.spef \
                  $(TOP_BUILD)/twc_top.func.sdc $(TOP_BUILD)/twc_top.shift.sdc

$(TOP_STAMPS)/views.sha256: $(TOP_STAMPS)/route.sha256 flow/top/views.tcl constraints/twc_top.shift.sdc \
        $(TOP_SCRIPTS) FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS))

$(TOP_VIEW_FILES) &: $(TOP_STAMPS)/views.sha256 | $(TOP_BUILD)/final.odb
	$(call top_stage,views)
	cp constraints/twc_top.func.sdc constraints/twc_top.shift.sdc $(TOP_BUILD)/

# A missing lane GDS hashes as empty, and the merge then stops and names
# it.
TOP_CELL_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
TOP_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(TOP_STAMPS)/gds.sha256: $(TOP_STAMPS)/route.sha256 flow/top/merge_gds.py FORCE
	+@$(call content_stamp,$(TOP_STAMP_SETTINGS) lane_gds=$(LANE_GDS_SHA))

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds.sha256 | $(TOP_BUILD)/final.odb
	$(TOP_PYTHON) flow/top/merge_gds.py $(TOP_BUILD)/final.def $@.tmp $(LANE_GDS) $(LANE_LEF) \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(TOP_CELL_GDS) $(TOP_LAYER_MAP) > $(TOP_LOGS)/gds.log 2>&1 \
	    || { cat $(TOP_LOGS)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $(TOP_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-views top-gds top-all top-spares \
        top-antenna-gds top-wide-space top-wide-space-bad \
        top-check top-check-bad top-gds-check-bad top-early top-ci

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pins.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/final.odb
top-views: $(TOP_VIEW_FILES)
top-gds: $(TOP_BUILD)/final.gds
top-all: top-gds top-views

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
top-check: $(TOP_BUILD)/placed.odb flow/top/check_floorplan.tcl
	$(TOP_OPENROAD) flow/top/check_floorplan.tcl > $(TOP_LOGS)/check_floorplan.log 2>&1 \
	    || { tail -40 $(TOP_LOGS)/check_floorplan.log; exit 1; }
	grep -v "^\[INFO" $(TOP_LOGS)/check_floorplan.log

# Spare cells of the routed top against the placed top
top-spares: $(TOP_BUILD)/final.odb flow/common/check_spares.tcl
	SPARE_REFERENCE=$(TOP_BUILD)/placed.odb NUM_CORES=1 \
	    flow/common/run_stage.sh $(TOP_BUILD) check_spares flow/common/check_spares.tcl $(TOP_BUILD)/final.odb
	grep -E '^(spare cells|check_spares)' $(TOP_LOGS)/check_spares.log

# The check must also fail on a floorplan that breaks its targets.
top-check-bad: $(TOP_BUILD)/placed.odb flow/top/check_floorplan.tcl flow/top/make_bad_floorplan.tcl
	$(TOP_OPENROAD) flow/top/make_bad_floorplan.tcl > $(TOP_LOGS)/make_bad_floorplan.log 2>&1
	if TOP_CHECK_DB=$(abspath $(TOP_BUILD))/bad_floorplan.odb $(TOP_OPENROAD) flow/top/check_floorplan.tcl \
	        > $(TOP_LOGS)/check_bad_floorplan.log 2>&1; then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep FAIL $(TOP_LOGS)/check_bad_floorplan.log; \
	fi

# The stream-out must stop on a missing lane GDS and on one whose outline
# does not match the lane's LEF.
top-gds-check-bad: $(TOP_BUILD)/final.odb flow/top/merge_gds.py
	rm -rf $(TOP_BUILD)/bad_gds
	mkdir -p $(TOP_BUILD)/bad_gds
	for case in missing outline; do \
	    lane_gds=$(TOP_BUILD)/bad_gds/none.gds; \
	    if [ $$case = outline ]; then \
	        lane_gds=$(TOP_BUILD)/bad_gds/twc_lane.gds; \
	        $(TOP_PYTHON) -c "import klayout.db as db; l = db.Layout(); c = l.create_cell('twc_lane'); \
	            c.shapes(l.layer(126, 0)).insert(db.Box(0, 0, 1000000, 1000000)); l.write('$$lane_gds')"; \
	    fi; \
	    if $(TOP_PYTHON) flow/top/merge_gds.py $(TOP_BUILD)/final.def $(TOP_BUILD)/bad_gds/out.gds $$lane_gds \
	            $(LANE_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(TOP_CELL_GDS) $(TOP_LAYER_MAP) \
	            > $(TOP_LOGS)/gds_bad_$$case.log 2>&1; then \
	        echo "the stream-out passed a bad lane GDS ($$case)"; exit 1; \
	    fi; \
	    cat $(TOP_LOGS)/gds_bad_$$case.log; \
	done

# ----------------------------------------------------------------------------
# Layout checks beyond the sign-off decks
# ----------------------------------------------------------------------------
# top-antenna-gds: the antenna ratios of the streamed top, the lanes' and
# SRAMs' metal and gates included, with a diode or driver counted at a
# layer only where that layer or a lower one joins it
# (flow/common/antenna_gds.sh). Each marker is named by the cells under
# it, from the top's and the lane's databases. It takes about half an
# hour and more. top-wide-space: the kit's recommended rule TM2.bR (5 um
# beside a TopMetal2 line wider than 5 um over a run of more than 50 um),
# which the sign-off deck leaves out (flow/common/wide_space.py);
# top-wide-space-bad runs it on two such lines 4 um apart, which must
# fail, and 5 um apart, which must pass. All fail on any marker. LANE_DB
# is the lane database that the names come from.
LANE_DB ?= $(LANE_VIEWS)/final.odb
TOP_LAYOUT_THREADS ?= 8

top-antenna-gds: $(TOP_BUILD)/final.gds
	mkdir -p $(TOP_BUILD)/names
	BOXES_DB=$(abspath $(TOP_BUILD))/final.odb BOXES_OUT=$(abspath $(TOP_BUILD))/names/top.tsv \
	    openroad -exit -no_init -no_splash -threads 1 flow/common/instance_boxes.tcl > $(TOP_LOGS)/boxes_top.log 2>&1 \
	    || { tail -5 $(TOP_LOGS)/boxes_top.log; exit 1; }
	BOXES_DB=$(abspath $(LANE_DB)) BOXES_OUT=$(abspath $(TOP_BUILD))/names/lane.tsv \
	    openroad -exit -no_init -no_splash -threads 1 flow/common/instance_boxes.tcl > $(TOP_LOGS)/boxes_lane.log 2>&1 \
	    || { tail -5 $(TOP_LOGS)/boxes_lane.log; exit 1; }
	$(TOP_PYTHON) flow/common/marker_names.py $(TOP_BUILD)/names/top.tsv twc_lane=$(TOP_BUILD)/names/lane.tsv \
	    > $(TOP_BUILD)/names/names.tsv
	flow/common/antenna_gds.sh $(TOP_BUILD)/final.gds twc_top $(TOP_BUILD)/antenna_gds $(TOP_LAYOUT_THREADS) \
	    $(TOP_BUILD)/names/names.tsv

top-wide-space: $(TOP_BUILD)/final.gds
	$(TOP_PYTHON) flow/common/wide_space.py $(TOP_BUILD)/final.gds twc_top 134/0 5.0 5.0 50.0 \
	    $(TOP_BUILD)/reports/wide_space.txt

top-wide-space-bad:
	mkdir -p $(TOP_BUILD)/wide_space_bad
	for gap in 4 5; do \
	    $(TOP_PYTHON) -c "import klayout.db as db; l = db.Layout(); l.dbu = 0.001; c = l.create_cell('t'); \
	        s = c.shapes(l.layer(134, 0)); s.insert(db.Box(0, 0, 200000, 6000)); \
	        s.insert(db.Box(0, 6000 + $$gap * 1000, 200000, 12000 + $$gap * 1000)); \
	        l.write('$(TOP_BUILD)/wide_space_bad/gap_$$gap.gds')" || exit 1; \
	done
	if $(TOP_PYTHON) flow/common/wide_space.py $(TOP_BUILD)/wide_space_bad/gap_4.gds t 134/0 5.0 5.0 50.0 \
	        $(TOP_BUILD)/wide_space_bad/gap_4.txt; then \
	    echo "top-wide-space-bad: two 6 um lines 4 um apart passed"; exit 1; \
	fi
	$(TOP_PYTHON) flow/common/wide_space.py $(TOP_BUILD)/wide_space_bad/gap_5.gds t 134/0 5.0 5.0 50.0 \
	    $(TOP_BUILD)/wide_space_bad/gap_5.txt
	@echo "top-wide-space-bad: 4 um failed and 5 um passed as expected"

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/twc_top.toml --early $(TOP_BUILD)/placed.odb --out $(TOP_BUILD)/early \
	    -D lane=$(LANE_VIEWS)

top-ci: top-check top-check-bad top-early top-wide-space-bad
