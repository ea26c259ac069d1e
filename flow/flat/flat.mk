# ===========================================================================
# flat.mk    Flat timing of the top with four lane netlists
# ===========================================================================

FLAT_THREADS ?= 2
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
FLAT_SOURCE  ?= signoff
FLAT_STA      = sta -no_init -no_splash -exit
FLAT_COMMIT   = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl constraints flow || echo +changes)

.PHONY: flat-timing flat-timing-bad flat-timing-typical flat-views flat-survey

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# signoff: the netlists and extracted parasitics that a whole sign-off run
# of each level writes. flow: the netlists and parasitics that the project's
# flow writes beside each level's final database, extracted with the flow's
# rules and scaled for each corner. database: netlists and parasitics written
# here from any database of each level, estimated from placement or, with
# FLAT_LANE_EXTRACT or FLAT_TOP_EXTRACT = 1 on a routed one, extracted with
# the flow's rules, for use before a level has final views.

ifeq ($(FLAT_SOURCE),signoff)
FLAT_BASIS        := routed, extracted parasitics
FLAT_LANE_OUT     ?= build/signoff/twc_lane
FLAT_TOP_OUT      ?= build/signoff/twc_top
FLAT_LANE_NETLIST ?= $(FLAT_LANE_OUT)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_OUT)/layout/final.v
flat_spef          = $(or $(firstword $(wildcard $(1)/parasitics/$(2)*.spef)),$(1)/parasitics/$(2).spef)
FLAT_LANE_SPEF_slow ?= $(call flat_spef,$(FLAT_LANE_OUT),slow)
FLAT_LANE_SPEF_fast ?= $(call flat_spef,$(FLAT_LANE_OUT),fast)
FLAT_TOP_SPEF_slow  ?= $(call flat_spef,$(FLAT_TOP_OUT),slow)
FLAT_TOP_SPEF_fast  ?= $(call flat_spef,$(FLAT_TOP_OUT),fast)
else ifeq ($(FLAT_SOURCE),flow)
FLAT_BASIS        := routed, the flow's own extraction scaled for each corner
FLAT_LANE_NETLIST ?= build/twc_lane/final.v
FLAT_TOP_NETLIST  ?= build/twc_top/final.v
FLAT_LANE_SPEF_slow ?= build/twc_lane/final_slow.spef
FLAT_LANE_SPEF_fast ?= build/twc_lane/final_fast.spef
FLAT_TOP_SPEF_slow  ?= build/twc_top/final_slow.spef
FLAT_TOP_SPEF_fast  ?= build/twc_top/final_fast.spef
else ifeq ($(FLAT_SOURCE),database)
FLAT_BASIS         = views of $(shell cat $(FLAT_VIEWS)/databases.txt)
FLAT_LANE_DB      ?= build/twc_lane/8_cts.odb
FLAT_TOP_DB       ?= build/twc_top/placed.odb
FLAT_LANE_EXTRACT ?= 0
FLAT_TOP_EXTRACT  ?= 0
FLAT_VIEWS        := build/flat/views
FLAT_LANE_NETLIST := $(FLAT_VIEWS)/twc_lane.v
FLAT_TOP_NETLIST  := $(FLAT_VIEWS)/twc_top.v
FLAT_LANE_SPEF_slow := $(FLAT_VIEWS)/twc_lane.spef
FLAT_LANE_SPEF_fast := $(FLAT_VIEWS)/twc_lane.spef
FLAT_TOP_SPEF_slow  := $(FLAT_VIEWS)/twc_top.spef
FLAT_TOP_SPEF_fast  := $(FLAT_VIEWS)/twc_top.spef
else
$(error FLAT_SOURCE is signoff, flow or database, not $(FLAT_SOURCE))
endif

FLAT_OUT ?= build/flat/$(FLAT_SOURCE)

# ---------------------------------------------------------------------------
# Four runs
# ---------------------------------------------------------------------------
# Every run is made even when an earlier one fails, and the table then
# fails on any run that failed or left no result.

flat_env = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) FLAT_THREADS=$(FLAT_THREADS) \
    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2).rpt \
    FLAT_BASIS="$(FLAT_BASIS)" FLAT_COMMIT="$(FLAT_COMMIT)" \
    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2))

flat_run = $(call flat_env,$(1),$(2)) $(FLAT_STA) flow/flat/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1 \
    || grep -h '^FAIL' $(FLAT_OUT)/$(1)_$(2).log || tail -5 $(FLAT_OUT)/$(1)_$(2).log

flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.tsv $(FLAT_OUT)/*.log $(FLAT_OUT)/table.txt
	$(call flat_run,func,slow)
	$(call flat_run,func,fast)
	$(call flat_run,shift,slow)
	$(call flat_run,shift,fast)
	$(PYTHON) flow/flat/flat_table.py $(FLAT_OUT) > $(FLAT_OUT)/table.txt; status=$$?; \
	    cat $(FLAT_OUT)/table.txt; exit $$status

# The typical corner is timed from sign-off's typical parasitics of both
# levels, in a folder of its own.
FLAT_TYPICAL_OUT := $(FLAT_OUT)/typical

flat-timing-typical: FLAT_LANE_SPEF_typ = $(call flat_spef,$(FLAT_LANE_OUT),typ)
flat-timing-typical: FLAT_TOP_SPEF_typ = $(call flat_spef,$(FLAT_TOP_OUT),typ)
flat-timing-typical: FLAT_OUT = $(FLAT_TYPICAL_OUT)
flat-timing-typical:
	@if [ "$(FLAT_SOURCE)" != signoff ]; then echo "flat-timing-typical reads sign-off's parasitics only"; exit 1; fi
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.tsv $(FLAT_OUT)/*.log $(FLAT_OUT)/table.txt
	$(call flat_run,func,typ)
	$(call flat_run,shift,typ)
	FLAT_RUNS="func_typ shift_typ" $(PYTHON) flow/flat/flat_table.py $(FLAT_OUT) > $(FLAT_OUT)/table.txt; status=$$?; \
	    cat $(FLAT_OUT)/table.txt; exit $$status

# ---------------------------------------------------------------------------
# Views from the databases
# ---------------------------------------------------------------------------
# The target exists only for FLAT_SOURCE=database, so that it can never
# write over a sign-off run's files.
ifeq ($(FLAT_SOURCE),database)
flat-views:
	mkdir -p $(FLAT_VIEWS)
	FLAT_DB=$(FLAT_LANE_DB) FLAT_NETLIST=$(FLAT_LANE_NETLIST) FLAT_SPEF=$(FLAT_LANE_SPEF_slow) \
	    FLAT_EXTRACT=$(FLAT_LANE_EXTRACT) \
	    openroad -exit -no_init -no_splash -threads $(FLAT_THREADS) flow/flat/views.tcl \
	    > $(FLAT_VIEWS)/twc_lane.log 2>&1 || { tail -20 $(FLAT_VIEWS)/twc_lane.log; exit 1; }
	FLAT_DB=$(FLAT_TOP_DB) FLAT_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(FLAT_TOP_SPEF_slow) \
	    FLAT_EXTRACT=$(FLAT_TOP_EXTRACT) \
	    openroad -exit -no_init -no_splash -threads $(FLAT_THREADS) flow/flat/views.tcl \
	    > $(FLAT_VIEWS)/twc_top.log 2>&1 || { tail -20 $(FLAT_VIEWS)/twc_top.log; exit 1; }
	{ ls -l --time-style=+%Y-%m-%d.%H:%M $(FLAT_LANE_DB) | awk '{printf "%s of %s ", $$NF, $$(NF-1)}'; \
	  echo "$(if $(filter 1,$(FLAT_LANE_EXTRACT)),extracted,placement estimate),"; \
	  ls -l --time-style=+%Y-%m-%d.%H:%M $(FLAT_TOP_DB) | awk '{printf "%s of %s ", $$NF, $$(NF-1)}'; \
	  echo "$(if $(filter 1,$(FLAT_TOP_EXTRACT)),extracted,placement estimate)"; } | tr '\n' ' ' \
	    > $(FLAT_VIEWS)/databases.txt
endif

# ---------------------------------------------------------------------------
# Bus survey
# ---------------------------------------------------------------------------
# Repeaters, spans and layers of every hop in the top's database, for the
# bus plan. A hop that matches nothing fails it.

FLAT_SURVEY_DB ?= build/twc_top/final.odb

flat-survey:
	mkdir -p $(FLAT_OUT)
	FLAT_TOP_DB=$(FLAT_SURVEY_DB) FLAT_SURVEY=$(FLAT_OUT)/survey.rpt \
	    openroad -exit -no_init -no_splash -threads 1 flow/flat/bus_survey.tcl \
	    > $(FLAT_OUT)/survey.log 2>&1 || { tail -20 $(FLAT_OUT)/survey.log; exit 1; }
	cat $(FLAT_OUT)/survey.rpt

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# The script must fail on a lane SPEF with every tenth net taken out, which
# reads without a warning, on a missing netlist, on lane budgets that give
# the scan inputs the functional 5.0 ns in shift mode too, and on a budget
# line that does not read. Each must fail for its own reason. Nets are
# picked by count, because a SPEF with a name map gives no net names to
# pick by.

FLAT_BAD := build/flat/bad

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET / { count++; drop = (count % 10 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
	    $(FLAT_LANE_SPEF_slow) > $(FLAT_BAD)/twc_lane.spef
	if $(call flat_env,func,slow) FLAT_REPORT=$(FLAT_BAD)/dropped_nets.rpt FLAT_LANE_SPEF=$(FLAT_BAD)/twc_lane.spef \
	        $(FLAT_STA) flow/flat/flat_timing.tcl > $(FLAT_BAD)/dropped_nets.log 2>&1; then \
	    echo "flat timing passed a lane SPEF without a tenth of its nets"; exit 1; \
	fi
	grep 'FAIL .* driven nets not fully annotated' $(FLAT_BAD)/dropped_nets.rpt
	if $(call flat_env,func,slow) FLAT_REPORT=$(FLAT_BAD)/missing_netlist.rpt FLAT_TOP_NETLIST=$(FLAT_BAD)/absent.v \
	        $(FLAT_STA) flow/flat/flat_timing.tcl > $(FLAT_BAD)/missing_netlist.log 2>&1; then \
	    echo "flat timing passed without the top netlist"; exit 1; \
	fi
	grep 'FAIL input missing' $(FLAT_BAD)/missing_netlist.rpt
	awk '/^\[\[/ { scan = 0; shift = 0 } /^name *= *"scan_in\*"/ { scan = 1 } /^modes *= *\["shift"\]/ { shift = 1 } \
	     scan && shift && /^input_ns/ { sub(/, *[0-9.]+\]/, ", 5.0]") } { print }' \
	    signoff/twc_lane.toml > $(FLAT_BAD)/func_scan_budgets.toml
	! cmp -s signoff/twc_lane.toml $(FLAT_BAD)/func_scan_budgets.toml
	if $(call flat_env,shift,slow) FLAT_REPORT=$(FLAT_BAD)/func_scan_budgets.rpt \
	        FLAT_LANE_BUDGETS=$(FLAT_BAD)/func_scan_budgets.toml \
	        $(FLAT_STA) flow/flat/flat_timing.tcl > $(FLAT_BAD)/func_scan_budgets.log 2>&1; then \
	    echo "flat timing passed scan inputs outside their shift budget"; exit 1; \
	fi
	grep 'FAIL lane pins scan_in.* outside their shift budget' $(FLAT_BAD)/func_scan_budgets.rpt
	sed 's/^modes *= *\["shift"\]/modes = "shift"/' signoff/twc_lane.toml > $(FLAT_BAD)/unread_modes.toml
	! cmp -s signoff/twc_lane.toml $(FLAT_BAD)/unread_modes.toml
	if $(call flat_env,shift,slow) FLAT_REPORT=$(FLAT_BAD)/unread_modes.rpt \
	        FLAT_LANE_BUDGETS=$(FLAT_BAD)/unread_modes.toml \
	        $(FLAT_STA) flow/flat/flat_timing.tcl > $(FLAT_BAD)/unread_modes.log 2>&1; then \
	    echo "flat timing passed a modes line that it cannot read"; exit 1; \
	fi
	grep 'FAIL .*modes not understood' $(FLAT_BAD)/unread_modes.rpt
	echo "flat timing failed all four bad inputs as expected"
