# ===========================================================================
# config.mk    ORFS synthesis settings for twc_lane
# ===========================================================================

export DESIGN_NAME     = twc_lane
export DESIGN_NICKNAME = twc_lane
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

export VERILOG_FILES      = $(LANE_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/twc_lane.func.sdc

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

export CORNERS = slow fast

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The area script maps for delay here; the stock speed script left the
# lane's adders and comparators about a nanosecond slower.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_HIERARCHICAL     = 0

# sg13g2_slgcp_1 stays on the platform's dont-use list. The RTL instantiates
# it in twc_clock_gate, and the list only steers ABC and the resizer, so the
# gate is kept as written.
