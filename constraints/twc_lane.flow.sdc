# ===========================================================================
# twc_lane.flow.sdc    Lane constraints for placement and repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set main_clock clk

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Repair runs in functional mode with the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free here, unlike in the sign-off modes, so that repair
# sees the shift paths at the main clock period and fixes their hold.
set_input_delay -clock clk -max 5.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.1 [get_ports scan_en]

source [file join [file dirname [info script]] twc_lane.common.sdc]
