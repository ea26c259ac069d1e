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
