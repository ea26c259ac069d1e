# ===========================================================================
# twc_lane.shift.sdc    Lane constraints in scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set main_clock scan_clk

# The handshakes carry no shift data, and scan_en reaches the ring_clk
# scan flops and clock gates through this bound, so it is half a shift
# period, as at the top.
set crossing_bound 20.0

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: reset synchronizers are bypassed so the resets are held off
# from the pins.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] twc_lane.common.sdc]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set_input_delay {*}$main_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$main_edge -min 1.3  [get_ports scan_en]
