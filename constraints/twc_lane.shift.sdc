# ===========================================================================
# twc_lane.shift.sdc    Lane constraints in scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set main_clock scan_clk

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: reset synchronizers are bypassed so the resets are held off
# from the pins.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] twc_lane.common.sdc]
