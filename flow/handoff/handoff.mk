# ===========================================================================
# handoff.mk    Hand-off views of both levels from their final databases
# ===========================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_STAGE   := flow/common/run_stage.sh

# The views are written from each level's final database. A placed
# database (HANDOFF_LANE_STAGE=7_place, HANDOFF_TOP_STAGE=placed) serves
# the sub-targets that do not need routing, with placement estimates.
HANDOFF_LANE_STAGE ?= final
HANDOFF_TOP_STAGE  ?= final
HANDOFF_LANE_BUILD ?= build/twc_lane
HANDOFF_TOP_BUILD  ?= build/twc_top
HANDOFF_LANE_DB    := $(HANDOFF_LANE_BUILD)/$(HANDOFF_LANE_STAGE).odb
HANDOFF_TOP_DB     := $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb
HANDOFF_TOP_ROUTED := $(if $(filter final,$(HANDOFF_TOP_STAGE)),1,0)

# The manifest names the run that built each level, as recorded in runs/.
HANDOFF_RUN      ?=
HANDOFF_LANE_RUN ?= $(HANDOFF_RUN)
HANDOFF_TOP_RUN  ?= $(HANDOFF_RUN)

HANDOFF_ENV = PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_LANE_DB=$(HANDOFF_LANE_DB) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB)

.PHONY: handoff handoff-lane handoff-lane-views handoff-top handoff-top-parasitics handoff-top-views \
        handoff-top-views-check-bad handoff-sdc-check-bad handoff-spef-check-bad handoff-manifest-check-bad \
        handoff-check-bad

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# Each entry is FILE=SOURCE: a file of the build that is copied, or the
# script that writes the file here.

HANDOFF_LANE_VIEWS := twc_lane/twc_lane.lef=$(HANDOFF_LANE_BUILD)/twc_lane.lef \
                      twc_lane/twc_lane_slow.lib=$(HANDOFF_LANE_BUILD)/twc_lane_slow.lib \
                      twc_lane/twc_lane_typ.lib=$(HANDOFF_LANE_BUILD)/twc_lane_typ.lib \
                      twc_lane/twc_lane_fast.lib=$(HANDOFF_LANE_BUILD)/twc_lane_fast.lib
HANDOFF_LANE_COPIES := twc_lane/twc_lane.gds=$(HANDOFF_LANE_BUILD)/final.gds \
                       twc_lane/twc_lane.v=$(HANDOFF_LANE_BUILD)/final.v
HANDOFF_LANE_WRITTEN := $(foreach corner,slow typ fast,twc_lane/twc_lane_$(corner).spef=flow/handoff/level_parasitics.tcl) \
                        twc_lane/twc_lane.func.sdc=flow/handoff/mode_sdc.tcl \
                        twc_lane/twc_lane.shift.sdc=flow/handoff/mode_sdc.tcl \
                        twc_lane/twc_lane_port_budgets.csv=flow/handoff/port_budgets.py

HANDOFF_TOP_COPIES := twc_top/twc_top.gds=$(HANDOFF_TOP_BUILD)/final.gds \
                      twc_top/twc_top.v=$(HANDOFF_TOP_BUILD)/final.v
HANDOFF_TOP_WRITTEN := twc_top/twc_top.lef=flow/handoff/top_abstract.tcl \
                       $(foreach corner,slow typ fast,twc_top/twc_top_$(corner).lib=flow/handoff/top_timing_view.tcl) \
                       $(foreach corner,slow typ fast,twc_top/twc_top_$(corner).spef=flow/handoff/level_parasitics.tcl) \
                       twc_top/twc_top.func.sdc=flow/handoff/mode_sdc.tcl \
                       twc_top/twc_top.shift.sdc=flow/handoff/mode_sdc.tcl

HANDOFF_FILES := $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE_COPIES) $(HANDOFF_LANE_WRITTEN) \
                 $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_WRITTEN)

# Nothing here rebuilds a level. The hand-off takes each level's final
# files as the build left them, and a missing one stops it by name.
define handoff_copy
	for pair in $(1); do \
	    source=$${pair#*=}; \
	    if [ ! -s $$source ]; then echo "handoff: $$source is missing; build the level first"; exit 1; fi; \
	    mkdir -p $(HANDOFF_DIR)/$$(dirname $${pair%%=*}); \
	    cp $$source $(HANDOFF_DIR)/$${pair%%=*}; \
	done
endef

# ---------------------------------------------------------------------------
# Whole set
# ---------------------------------------------------------------------------

handoff:
	@if [ -z "$(strip $(HANDOFF_LANE_RUN))" ] || [ -z "$(strip $(HANDOFF_TOP_RUN))" ]; then \
	    echo "handoff: name the build's run, for example make handoff HANDOFF_RUN=NAME"; exit 1; \
	fi
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-lane handoff-top
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/MANIFEST.csv \
	    "$(HANDOFF_LANE_RUN)" "$(HANDOFF_TOP_RUN)" $(HANDOFF_LANE_DB) $(HANDOFF_TOP_DB) $(HANDOFF_FILES)

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------
# The lane's LEF and Liberty views were checked when make lane-views wrote
# them. Their Liberty check runs once more on the copies, so that views of
# the placed lane cannot pass into a hand-off of the routed one.
#
# Each level's SPEFs are extracted here from its final database and scaled
# per corner, and their scale is checked. The build's own files are not
# copied: the top's flow writes one nominal extraction under both corner
# names, and the lane's fast file holds 0.786 of the nominal capacitance,
# not 0.88, because adjust_rc was given the step between two factors.
#
# Each mode's SDC is written from a timing session on the final database,
# and the lane's port budgets take each port's clock from it.

HANDOFF_LANE_ROUTED := $(if $(filter final,$(HANDOFF_LANE_STAGE)),1,0)

handoff-lane-views:
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS))
	rm -rf $(HANDOFF_WORK)/lane_views
	mkdir -p $(HANDOFF_WORK)/lane_views $(HANDOFF_WORK)/logs
	cp $(HANDOFF_DIR)/twc_lane/*.lib $(HANDOFF_WORK)/lane_views/
	LANE_VIEWS_DIR=$(HANDOFF_WORK)/lane_views LANE_VIEWS_ROUTED=$(HANDOFF_LANE_ROUTED) \
	    sta -no_init -no_splash -exit flow/lane/check_views.tcl > $(HANDOFF_WORK)/logs/check_lane_views.log 2>&1 \
	    || { cat $(HANDOFF_WORK)/logs/check_lane_views.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/logs/check_lane_views.log

handoff-lane: handoff-lane-views
	$(call handoff_copy,$(HANDOFF_LANE_COPIES))
	$(HANDOFF_ENV) HANDOFF_LEVEL=twc_lane $(HANDOFF_STAGE) $(HANDOFF_WORK) lane_parasitics flow/handoff/level_parasitics.tcl
	$(PYTHON) flow/handoff/check_spef.py $(foreach corner,typ slow fast,$(HANDOFF_DIR)/twc_lane/twc_lane_$(corner).spef)
	for mode in func shift; do \
	    $(HANDOFF_ENV) HANDOFF_LEVEL=twc_lane HANDOFF_MODE=$$mode \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) lane_$${mode}_sdc flow/handoff/mode_sdc.tcl || exit 1; \
	    $(HANDOFF_ENV) HANDOFF_LEVEL=twc_lane HANDOFF_NETLIST=$(HANDOFF_DIR)/twc_lane/twc_lane.v \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) lane_$${mode}_sdc_check flow/handoff/check_sdc.tcl \
	        $(HANDOFF_DIR)/twc_lane/twc_lane.$$mode.sdc || exit 1; \
	done
	$(PYTHON) flow/handoff/port_budgets.py signoff/twc_lane.toml $(HANDOFF_DIR)/twc_lane/twc_lane.lef \
	    $(HANDOFF_DIR)/twc_lane/twc_lane_port_budgets.csv \
	    func=$(HANDOFF_DIR)/twc_lane/twc_lane.func.sdc shift=$(HANDOFF_DIR)/twc_lane/twc_lane.shift.sdc

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# Each corner's Liberty view is written in a session of its own on that
# corner's parasitics, or on placement estimates before routing.

handoff-top-parasitics:
	mkdir -p $(HANDOFF_DIR)/twc_top
	$(HANDOFF_ENV) HANDOFF_LEVEL=twc_top $(HANDOFF_STAGE) $(HANDOFF_WORK) top_parasitics flow/handoff/level_parasitics.tcl
	$(PYTHON) flow/handoff/check_spef.py $(foreach corner,typ slow fast,$(HANDOFF_DIR)/twc_top/twc_top_$(corner).spef)

HANDOFF_TOP_VIEW_CHECK = PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_ROUTED=$(HANDOFF_TOP_ROUTED) \
                         sta -no_init -no_splash -exit flow/handoff/check_top_views.tcl

handoff-top-views: handoff-lane-views $(if $(filter 1,$(HANDOFF_TOP_ROUTED)),handoff-top-parasitics)
	mkdir -p $(HANDOFF_DIR)/twc_top
	for mode in func shift; do \
	    $(HANDOFF_ENV) HANDOFF_LEVEL=twc_top HANDOFF_MODE=$$mode \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) top_$${mode}_sdc flow/handoff/mode_sdc.tcl || exit 1; \
	done
	$(HANDOFF_ENV) $(HANDOFF_STAGE) $(HANDOFF_WORK) top_abstract flow/handoff/top_abstract.tcl
	for corner in slow typ fast; do \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) top_view_$$corner flow/handoff/top_timing_view.tcl || exit 1; \
	done
	$(HANDOFF_ENV) $(HANDOFF_STAGE) $(HANDOFF_WORK) check_top_abstract flow/handoff/check_top_abstract.tcl \
	    $(HANDOFF_DIR)/twc_top/twc_top.lef
	HANDOFF_VIEWS_DIR=$(HANDOFF_DIR)/twc_top $(HANDOFF_TOP_VIEW_CHECK) > $(HANDOFF_WORK)/logs/check_top_views.log 2>&1 \
	    || { cat $(HANDOFF_WORK)/logs/check_top_views.log; exit 1; }
	grep -hv '^\[INFO' $(HANDOFF_WORK)/logs/check_top_abstract.log $(HANDOFF_WORK)/logs/check_top_views.log \
	    > $(HANDOFF_WORK)/reports/top_views.rpt
	cat $(HANDOFF_WORK)/reports/top_views.rpt

handoff-top: handoff-top-views
	$(call handoff_copy,$(HANDOFF_TOP_COPIES))
	for mode in func shift; do \
	    $(HANDOFF_ENV) HANDOFF_LEVEL=twc_top HANDOFF_NETLIST=$(HANDOFF_DIR)/twc_top/twc_top.v \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) top_$${mode}_sdc_check flow/handoff/check_sdc.tcl \
	        $(HANDOFF_DIR)/twc_top/twc_top.$$mode.sdc || exit 1; \
	done

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Both top view checks must fail on views known to be wrong: a LEF without
# its clk pin, a die a row short and one capture pin moved off the south
# edge, and a fast view that holds the slow corner's tables under the fast
# corner's name and operating point.

HANDOFF_BAD := $(HANDOFF_WORK)/bad_views

handoff-top-views-check-bad: handoff-top-views
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed -e '/^  PIN clk$$/,/^  END clk$$/d' -e 's/^  SIZE \([0-9.]*\) BY .*/  SIZE \1 BY 3626.46 ;/' \
	    -e '/^  PIN cap_data\[0\]$$/,/^  END cap_data\[0\]$$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 1.2 ;/RECT  \1 5 \2 6.2 ;/' \
	    $(HANDOFF_DIR)/twc_top/twc_top.lef > $(HANDOFF_BAD)/twc_top.lef
	! cmp -s $(HANDOFF_DIR)/twc_top/twc_top.lef $(HANDOFF_BAD)/twc_top.lef
	cp $(HANDOFF_DIR)/twc_top/twc_top_slow.lib $(HANDOFF_DIR)/twc_top/twc_top_typ.lib \
	    $(HANDOFF_DIR)/twc_top/twc_top.func.sdc $(HANDOFF_BAD)/
	sed -e 's/^library (twc_top_slow)/library (twc_top_fast)/' \
	    -e 's/nom_temperature  *: 125.0/nom_temperature : -40.0/' -e 's/nom_voltage  *: 1.08/nom_voltage : 1.32/' \
	    $(HANDOFF_DIR)/twc_top/twc_top_slow.lib > $(HANDOFF_BAD)/twc_top_fast.lib
	if $(HANDOFF_ENV) $(HANDOFF_STAGE) $(HANDOFF_WORK) check_top_abstract_bad flow/handoff/check_top_abstract.tcl \
	        $(HANDOFF_BAD)/twc_top.lef; then \
	    echo "check_top_abstract passed a bad LEF"; exit 1; \
	fi
	grep FAIL $(HANDOFF_WORK)/logs/check_top_abstract_bad.log
	if HANDOFF_VIEWS_DIR=$(HANDOFF_BAD) $(HANDOFF_TOP_VIEW_CHECK) > $(HANDOFF_WORK)/logs/check_top_views_bad.log 2>&1; then \
	    echo "check_top_views passed bad views"; exit 1; \
	fi
	grep FAIL $(HANDOFF_WORK)/logs/check_top_views_bad.log
	echo "both top view checks failed the bad views as expected"

# The manifest must fail on a hand-off folder with a file missing.
handoff-manifest-check-bad:
	rm -rf $(HANDOFF_WORK)/bad_manifest
	mkdir -p $(HANDOFF_WORK)/bad_manifest/twc_lane $(HANDOFF_WORK)/logs
	echo "module twc_lane (); endmodule" > $(HANDOFF_WORK)/bad_manifest/twc_lane/twc_lane.v
	if $(PYTHON) flow/handoff/manifest.py $(HANDOFF_WORK)/bad_manifest $(HANDOFF_WORK)/bad_manifest/MANIFEST.csv \
	        bad bad $(HANDOFF_LANE_DB) $(HANDOFF_TOP_DB) \
	        twc_lane/twc_lane.v=$(HANDOFF_LANE_BUILD)/final.v twc_lane/twc_lane.gds=$(HANDOFF_LANE_BUILD)/final.gds \
	        > $(HANDOFF_WORK)/logs/manifest_bad.log 2>&1; then \
	    cat $(HANDOFF_WORK)/logs/manifest_bad.log; echo "the manifest passed a missing file"; exit 1; \
	fi
	cat $(HANDOFF_WORK)/logs/manifest_bad.log
	grep -q 'FAIL .*twc_lane.gds is missing' $(HANDOFF_WORK)/logs/manifest_bad.log
	echo "the manifest failed the missing file as expected"

# The SDC check must fail on the committed func SDC, which sources the
# sign-off helper, and on a written one with a port renamed.
handoff-sdc-check-bad: handoff-top
	sed 's/get_ports {cap_sol}/get_ports {cap_start}/' $(HANDOFF_DIR)/twc_top/twc_top.func.sdc \
	    > $(HANDOFF_WORK)/renamed_port.sdc
	! cmp -s $(HANDOFF_DIR)/twc_top/twc_top.func.sdc $(HANDOFF_WORK)/renamed_port.sdc
	if $(HANDOFF_ENV) HANDOFF_LEVEL=twc_top HANDOFF_NETLIST=$(HANDOFF_DIR)/twc_top/twc_top.v \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) sdc_check_bad_sourced flow/handoff/check_sdc.tcl constraints/twc_top.func.sdc; then \
	    echo "check_sdc passed an SDC that sources the helper"; exit 1; \
	fi
	grep 'is not standalone' $(HANDOFF_WORK)/logs/sdc_check_bad_sourced.log
	if $(HANDOFF_ENV) HANDOFF_LEVEL=twc_top HANDOFF_NETLIST=$(HANDOFF_DIR)/twc_top/twc_top.v \
	        $(HANDOFF_STAGE) $(HANDOFF_WORK) sdc_check_bad_renamed flow/handoff/check_sdc.tcl $(HANDOFF_WORK)/renamed_port.sdc; then \
	    echo "check_sdc passed an SDC with a renamed port"; exit 1; \
	fi
	grep 'a constraint matches nothing' $(HANDOFF_WORK)/logs/sdc_check_bad_renamed.log
	echo "check_sdc failed both bad SDCs as expected"

# The scale check must fail on the top flow's own SPEFs, which hold one
# nominal extraction under both corner names.
handoff-spef-check-bad:
	mkdir -p $(HANDOFF_WORK)/logs
	if $(PYTHON) flow/handoff/check_spef.py $(HANDOFF_TOP_BUILD)/final_slow.spef $(HANDOFF_TOP_BUILD)/final_slow.spef \
	        $(HANDOFF_TOP_BUILD)/final_fast.spef > $(HANDOFF_WORK)/logs/check_spef_bad.log 2>&1; then \
	    cat $(HANDOFF_WORK)/logs/check_spef_bad.log; echo "check_spef passed unscaled files"; exit 1; \
	fi
	cat $(HANDOFF_WORK)/logs/check_spef_bad.log
	grep -q 'FAIL the slow file is not the typical one scaled' $(HANDOFF_WORK)/logs/check_spef_bad.log
	echo "check_spef failed the unscaled files as expected"

handoff-check-bad: handoff-top-views-check-bad handoff-sdc-check-bad handoff-spef-check-bad handoff-manifest-check-bad
