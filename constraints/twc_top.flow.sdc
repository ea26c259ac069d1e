# ============================================================================
# twc_top.flow.sdc    Placement and repair constraints for twc_top
# ============================================================================

source [file join [file dirname [info script]] twc_top.func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is left free, unlike in functional mode, so that repair buffers
# its net and fixes the hold of the shift paths. It moves only while
# shifting, when the clk pin carries the 40 ns shift clock. Its shift budget
# is moved three clk periods earlier, which gives its tree the same time as
# in shift mode without a multicycle path. test_mode stays at 0 as in
# functional mode, since no sign-off mode times it.
unset_case_analysis [get_ports scan_en]

set shift_period 40.0
set scan_enable_max [expr {4.0 - ($shift_period - [get_property [get_clocks clk] period])}]
set_input_delay {*}$clk_arrival -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 1.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Transition limit for repair
# ----------------------------------------------------------------------------
# Lane outputs that drive another lane (scan and ring hops) run over a
# millimetre with only the lane's own output stage. The lane's Liberty view
# sets no limit on its inputs, and repair ignores the antenna diodes beside
# them, so a design-wide limit below the kit's makes repair buffer them.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Hold margin on the ring inputs
# ----------------------------------------------------------------------------
# The func SDC times the ring inputs against the ring clock's mean register
# arrival. Here that mean lies on the top's own registers; in flat timing
# with the four lane netlists it lies on a lane register, 0.28 ns ahead of
# the top's ring stop at the fast corner, and the ring_in_data paths then
# missed hold by 0.099 ns (run flat_routed_2). The flow asks 0.25 ns more
# hold on these paths than the func SDC; their setup slack is over 20 ns.
set_input_delay {*}$ring_arrival -min -0.25 $ring_inputs
