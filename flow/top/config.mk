# ============================================================================
# config.mk    ORFS synthesis settings for twc_top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = twc_top
export DESIGN_NICKNAME = twc_top
export PLATFORM        = ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/twc_top.func.sdc

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The lane is known from its Liberty view only, so it stays a black box.
export ADDITIONAL_LEFS      = $(LANE_LEF)
export ADDITIONAL_LIBS      = $(LANE_LIB_TYP)
export ADDITIONAL_TYP_LIBS  = $(LANE_LIB_TYP)
export ADDITIONAL_SLOW_LIBS = $(LANE_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(LANE_LIB_FAST)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA               = 1

# Each near-lane station keeps its own registers. Flat synthesis would merge
# the two stations' copies of the line timing into one set of flops.
export SYNTH_HIERARCHICAL      = 1
# slang names each instance's module after its path.
export SYNTH_KEEP_MODULES      = top_station$$twc_top.u_station0 top_station$$twc_top.u_station1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
