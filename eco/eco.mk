# ===========================================================================
# eco.mk    Release 1.2.1 metal-only ECO of the lane and top
# ===========================================================================

.PHONY: eco-all eco-source eco-synth lane-eco-metal lane-eco-views lane-eco-gds top-eco \
        lane-eco-signoff top-eco-signoff eco-compare-check-bad

ECO_BUILD  := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCH  := eco/dm_magnitude.patch
ECO_LANE   := build/twc_lane_eco
ECO_TOP    := build/twc_top_eco

eco-all: eco-synth lane-eco-metal lane-eco-views lane-eco-gds top-eco

# ---------------------------------------------------------------------------
# Patched source copy
# ---------------------------------------------------------------------------
# The released sources stay as they are. The patch is applied to a fresh
# copy, and a hunk that does not apply stops the build.

ECO_COPIED  := rtl model tb tests designs
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

eco-source: $(ECO_SRC)/applied

$(ECO_STAMPS)/source.sha256: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	+@$(call content_stamp,)

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
	    > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; }
	if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then \
	    echo "eco-source: the patch left rejected hunks"; exit 1; \
	fi
	cp $(ECO_BUILD)/patch.log $@
	cat $@

# ---------------------------------------------------------------------------
# Synthesis of the patched lane
# ---------------------------------------------------------------------------
# The lane's own ORFS synthesis and settings, on the patched files. The
# netlist is the reference that the ECO'd lane is proved against.

ECO_LANE_VERILOG := $(addprefix $(ECO_SRC)/,$(LANE_VERILOG))
ECO_SYNTH_ORFS   := $(ECO_BUILD)/twc_lane/orfs
ECO_SYNTH        := $(ECO_BUILD)/twc_lane/1_synth.v

$(ECO_LANE_VERILOG): $(ECO_SRC)/applied ;

eco-synth: $(ECO_SYNTH)

$(ECO_STAMPS)/synth.sha256: $(ECO_LANE_VERILOG) flow/lane/config.mk FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT))

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha256
	mkdir -p $(ECO_BUILD)/twc_lane
	$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	    WORK_HOME=$(PROJECT_ROOT)/$(ECO_SYNTH_ORFS) \
	    LANE_VERILOG="$(abspath $(ECO_LANE_VERILOG))" \
	    do-yosys-canonicalize do-yosys
	cp $(ECO_SYNTH_ORFS)/results/ihp-sg13g2/twc_lane/base/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# Metal-only change of the routed lane
# ---------------------------------------------------------------------------
# The stage starts from the lane that make has rebuilt from the unchanged
# sources. ECO_START may name another routed lane with spare cells.

ECO_START ?= $(LANE_BUILD)/final.odb

ECO_LANE_FINAL := $(ECO_LANE)/final.odb $(ECO_LANE)/final.v $(ECO_LANE)/final_pg.v \
                  $(ECO_LANE)/final.def $(ECO_LANE)/final.spef \
                  $(ECO_LANE)/final_slow.spef $(ECO_LANE)/final_fast.spef

lane-eco-metal: $(ECO_LANE_FINAL)

$(ECO_LANE)/stamps/metal.sha256: $(ECO_START) flow/lane/eco_metal.tcl flow/lane/eco_compare.py \
        flow/lane/parasitics.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(ECO_LANE_FINAL) &: $(ECO_LANE)/stamps/metal.sha256
	$(LANE_STAGE) $(ECO_LANE) eco_metal flow/lane/eco_metal.tcl $(ECO_START)

# The layout comparison must fail on a start layout whose cells or
# TopMetal1 wires differ from the result's: a filler resized, a cell moved
# and a TopMetal1 stripe widened.
eco-compare-check-bad: $(ECO_LANE)/final.def
	rm -rf $(ECO_LANE)/bad_compare
	mkdir -p $(ECO_LANE)/bad_compare
	sed -e '0,/ sg13g2_fill_1 /s// sg13g2_fill_2 /' \
	    -e '0,/+ PLACED ( \([0-9]\)/s//+ PLACED ( 1\1/' \
	    -e '0,/NEW TopMetal1 2200 /s//NEW TopMetal1 2400 /' \
	    $(ECO_LANE)/eco_start.def > $(ECO_LANE)/bad_compare/start.def
	if python3 flow/lane/eco_compare.py $(ECO_LANE)/bad_compare/start.def $(ECO_LANE)/final.def \
	        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef > $(ECO_LANE)/bad_compare/compare.log 2>&1; then \
	    echo "eco_compare passed a bad start layout"; exit 1; \
	fi
	grep -E "^cells (resized|moved)|^layers|FAIL" $(ECO_LANE)/bad_compare/compare.log

# ---------------------------------------------------------------------------
# Views and GDS of the changed lane
# ---------------------------------------------------------------------------
# Made by the lane's own view scripts, one corner a session. The top keeps
# 1.2's database, so the abstract must equal 1.2's exactly.

ECO_LANE_VIEWS := $(ECO_LANE)/twc_lane.lef $(ECO_LANE)/twc_lane_slow.lib \
                  $(ECO_LANE)/twc_lane_typ.lib $(ECO_LANE)/twc_lane_fast.lib \
                  $(ECO_LANE)/twc_lane_slow.clocks $(ECO_LANE)/twc_lane_fast.clocks

lane-eco-views: $(ECO_LANE_VIEWS)

$(ECO_LANE)/stamps/views.sha256: $(ECO_LANE)/stamps/metal.sha256 flow/lane/abstract.tcl flow/lane/timing_view.tcl \
        flow/lane/check_views.tcl $(LANE_TCL) $(LANE_SDC) FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS))

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/stamps/views.sha256 | $(ECO_LANE)/final.odb $(LANE_BUILD)/twc_lane.lef
	LANE_VIEW_STAGE=final $(LANE_STAGE) $(ECO_LANE) abstract flow/lane/abstract.tcl
	for corner in slow typ fast; do \
	    LANE_VIEW_STAGE=final LANE_VIEW_CORNER=$$corner $(LANE_STAGE) $(ECO_LANE) view_$$corner flow/lane/timing_view.tcl || exit 1; \
	done
	if ! cmp $(LANE_BUILD)/twc_lane.lef $(ECO_LANE)/twc_lane.lef; then \
	    echo "the changed lane's abstract differs from that of $(LANE_BUILD)"; exit 1; \
	fi
	LANE_VIEWS_DIR=$(ECO_LANE) LANE_VIEWS_ROUTED=1 sta -no_init -no_splash -exit flow/lane/check_views.tcl \
	    > $(ECO_LANE)/logs/check_views.log 2>&1 || { cat $(ECO_LANE)/logs/check_views.log; exit 1; }
	grep -v '^\[INFO' $(ECO_LANE)/logs/check_views.log | tee $(ECO_LANE)/reports/views.rpt

lane-eco-gds: $(ECO_LANE)/final.gds

$(ECO_LANE)/stamps/gds.sha256: $(ECO_LANE)/stamps/metal.sha256 flow/common/stream_gds.sh FORCE
	+@$(call content_stamp,$(TOOL_VERSIONS) klayout=$(word 2,$(shell klayout -v)))

$(ECO_LANE)/final.gds: $(ECO_LANE)/stamps/gds.sha256 | $(ECO_LANE)/final.def
	flow/common/stream_gds.sh twc_lane $(ECO_LANE)/final.def $@ "$(LANE_GDS_LEFS)" "$(LANE_GDS_CELLS)" \
	    > $(ECO_LANE)/logs/gds.log 2>&1 || { tail -30 $(ECO_LANE)/logs/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Top of release 1.2.1
# ---------------------------------------------------------------------------
# The top's layout is 1.2's, copied unchanged. Its GDS takes the changed
# lane's GDS in place of 1.2's.

top-eco: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def &: $(TOP_BUILD)/final.odb
	mkdir -p $(ECO_TOP)/logs
	cp $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(ECO_TOP)/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS) flow/top/merge_gds.py
	$(TOP_PYTHON) flow/top/merge_gds.py $(ECO_TOP)/final.def $@.tmp $(ECO_LANE)/final.gds $(ECO_LANE)/twc_lane.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(TOP_CELL_GDS) $(TOP_LAYER_MAP) > $(ECO_TOP)/logs/gds.log 2>&1 \
	    || { cat $(ECO_TOP)/logs/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $(ECO_TOP)/logs/gds.log

# ---------------------------------------------------------------------------
# Sign-off of release 1.2.1
# ---------------------------------------------------------------------------
# The top's run reads the lane's, so the lane goes first.

lane-eco-signoff: eco-synth lane-eco-views lane-eco-gds
	signoff run signoff/twc_lane_eco.toml

top-eco-signoff: top-eco
	signoff run signoff/twc_top_eco.toml
