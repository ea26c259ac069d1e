# ===========================================================================
# twc_lane.flow.sdc    Lane constraints for placement and repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set main_clock clk
set crossing_bound 10.0

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Repair runs in functional mode with the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] twc_lane.common.sdc]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# scan_en is left free, unlike in functional mode, so that repair sees the
# shift paths and fixes their hold. It moves only while shifting, when the
# clk pin carries the 40 ns shift clock, and this SDC knows only the 10 ns
# clk. Its shift budget is therefore moved three clk periods earlier, which
# gives its tree the same time as in shift mode without a multicycle path.
set shift_period 40.0
set scan_enable_max [expr {10.0 - ($shift_period - [get_property [get_clocks clk] period])}]
set_input_delay {*}$main_edge -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$main_edge -min 1.3 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Signature store enable
# ---------------------------------------------------------------------------
# The signature store's enable and read strobe come from logic about 1 mm
# away in the inner column, and repair leaves every path at the margin it
# is given. These pins are held 0.7 ns inside sign-off's 0.3 ns so that the
# routed path keeps the 0.5 ns that the specification asks of it: the
# estimate at global route has read the path up to 0.14 ns better than
# its saved routes and extraction did (specification, Signature store
# control).
set_clock_uncertainty -setup 1.0 [get_pins u_memory.u_signature.u_macro/A_CLK]
