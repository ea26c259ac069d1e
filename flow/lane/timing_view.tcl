# ===========================================================================
# timing_view.tcl    Liberty view of the lane at one corner
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------
# Only the named corner is loaded. With several corners in one session,
# write_timing_model gives every view the slow clock-to-output.

set corner $::env(LANE_VIEW_CORNER)
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corner_libs $corner] cell_lib sram_suffix

read_liberty $platform_dir/lib/$cell_lib.lib
foreach sram $lane_srams {
    read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
}
# Views are written from the routed lane with its extracted parasitics, or
# from the placed lane while the top starts ahead of routing.
set stage $::env(LANE_VIEW_STAGE)
set routed [expr {$stage eq "final"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_db [file join $build_dir $stage.odb]
set_lane_dont_use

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
read_lane_sdc func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$routed} {
    set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
    read_spef [file join $build_dir $spef]
} else {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal Metal2-Metal5
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

set view [file join $build_dir twc_lane_$corner.lib]
write_timing_model -library_name twc_lane_$corner -cell_name twc_lane $view

puts "timing_view: $view from $stage"

# ---------------------------------------------------------------------------
# Mean register insertion
# ---------------------------------------------------------------------------
# The view's max_clock_tree_path is the latest register's insertion, while
# the lane's port budgets count from the mean clock arrival at its
# registers. With the lane's trees of release 1.1 the two lie 0.5 ns apart
# at the slow corner, and a top balanced to the latest register captured
# the lane outputs 0.5 ns late against their early budgets. The mean
# insertion from the clock pin is written beside the view, one line per
# clock, for the top's tree. The placed lane has no tree, and its mean is
# zero as its view's tree paths are.

set clocks_file [file join $build_dir twc_lane_$corner.clocks]
set out [open $clocks_file w]
puts $out "# mean register insertion from the clock pin (ns), twc_lane, corner $corner, from $stage"
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set mean [expr {$routed ? [mean_clock_arrival $clock] : 0.0}]
    puts $out [format "%s %.4f" $clock $mean]
    puts [format "timing_view: %s mean register insertion %.4f ns" $clock $mean]
}
close $out

# The placed lane has no clock tree, and write_timing_model reports the
# clock gates' delay into their unbuffered loads (2.4 ns at slow) as the
# lane's insertion delay. OpenSTA subtracts that from every clock-to-output
# arc under an ideal clock, although the port registers sit on the ungated
# clock. The insertion is set to zero in views of the placed lane.
if {!$routed} {
    set file [open $view]
    set text [read $file]
    close $file
    set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
    set zeroed [regsub -all $tree_path $text "\\10.00000\\20.00000" text]
    if {$zeroed != 2 * [llength [all_clocks]]} {
        error "found $zeroed clock tree path groups for [llength [all_clocks]] clocks"
    }
    set file [open $view w]
    puts -nonewline $file $text
    close $file
    puts "timing_view: $zeroed clock tree paths set to zero"
}
