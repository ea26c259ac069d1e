# ===========================================================================
# twc_lane.func.sdc    Lane constraints in functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set main_clock clk

# One main clock period for the handshake data
set crossing_bound 10.0

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: scan test off, so reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] twc_lane.common.sdc]
