# ===========================================================================
# top_timing_view.tcl    Liberty view of twc_top at one corner
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------
# Only the named corner is loaded. With several corners in one session,
# write_timing_model gives every view the slow clock-to-output.

set corner $::env(HANDOFF_CORNER)
read_level twc_top [list $corner]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc, so
# the func SDC is read with set_driving_cell skipping the clock ports.

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set driven {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend driven $port
        }
    }
    if {[llength $driven] > 0} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
    }
}
read_level_sdc twc_top func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_level_parasitics twc_top [list $corner]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

set view [file join $handoff_dir twc_top twc_top_$corner.lib]
write_timing_model -library_name twc_top_$corner -cell_name twc_top $view
puts "top_timing_view: $view from [level_database twc_top]"
