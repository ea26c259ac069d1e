# ============================================================================
# twc_top.flow.sdc    Placement and repair constraints for twc_top
# ============================================================================

source [file join [file dirname [info script]] twc_top.func.sdc]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The flow leaves test_mode and scan_en live, unlike the sign-off modes, so
# that repair buffers their nets and times the shift paths at the clk period.
unset_case_analysis [get_ports {test_mode scan_en}]

set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_arrival -max 2.0 $test_controls
set_input_delay {*}$clk_arrival -min 0.0 $test_controls

# ----------------------------------------------------------------------------
# Transition limit for repair
# ----------------------------------------------------------------------------
# Lane outputs that drive another lane (scan and ring hops) run over a
# millimetre with only the lane's own output stage. The lane's Liberty view
# sets no limit on its inputs, and repair ignores the antenna diodes beside
# them, so a design-wide limit below the kit's makes repair buffer them.
set_max_transition 1.5 [current_design]
