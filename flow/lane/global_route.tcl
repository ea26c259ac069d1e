# ===========================================================================
# global_route.tcl    Global routing, antenna repair and timing
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
set ::clock_tree_built 1
load_lane_stage 8_cts

set report_dir [file join $build_dir reports]
set hold_margin 0.05

proc report_corner {corner} {
    puts [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# ---------------------------------------------------------------------------
# Layers and capacity
# ---------------------------------------------------------------------------
# Signals stay on Metal2 to Metal5, TopMetal1 carries the lane supply. The
# floorplan already put the tracks on the cell grid. North-south wiring has
# only the inner column, because the SRAM column blocks Metal2 and Metal4,
# so Metal2 keeps the kit's 0.3 adjustment instead of a heavier one.
# Metal5 is the widest way east out of the pair channels and carries little
# else, so it keeps nearly all its tracks.

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Overflow that is left after a few rounds does not move in further ones,
# so the stage draws the congestion map and stops there.
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

proc draw_congestion {image} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Block" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 1.0 $image
}

pin_access
set congestion_report [file join $report_dir global_route_congestion.rpt]
file delete $congestion_report
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $congestion_report
set overflow [overflow_count $congestion_report]
if {$overflow > 0} {
    draw_congestion [file join $build_dir 9_global_route_congestion.png]
    error "global route left $overflow congested grid cells, see $congestion_report"
}

estimate_parasitics -global_routing
puts "timing at global route, before repair"
report_corner slow
report_corner fast

# ---------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ---------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Weak drivers of long nets
# Above 0.8 ns of slew a stage's extracted delay ran up to 0.78 ns over its
# estimate here, because the estimate misses about a sixth of a long net's
# capacitance, while below 0.8 ns the two agreed within 0.1 ns. Paths that
# read up to 0.6 ns of slack here failed once extracted (lane_route_4).
# Every path within 1.0 ns of failing therefore gets a strong driver on
# each such net before the router sees it.

global_route -start_incremental
set repeaters [insert_repeaters_after_slow_outputs 1.0 0.8 global_route]
puts "repeaters after slow outputs: $repeaters"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Diodes at the SRAM inputs and the input ports
# The SRAM's LEF gives only part of its own wire, which takes up to 41% of
# the kit's ratio in the GDS, so each SRAM input that a logic cell drives
# has a diode beside it, fixed at placement like the input ports' (but for
# the clocks', which go in here, after the tree). A pin whose net a repair
# split from its diode gets another here, on the net that the repair left
# at the pin, and the ECO round does the same (flow/common/pin_diodes.tcl).
set diode_pins  [lane_diode_pins]
set diode_added [add_pin_diodes $diode_pins pin_diode $pin_diode_radius]
puts "SRAM inputs and input ports: [llength $diode_pins], diodes added: [llength $diode_added]"

detailed_placement
if {[llength [check_pin_diodes $diode_pins $pin_diode_radius \
        [file join $report_dir global_route_pin_diodes.rpt]]] > 0} {
    error "pins without a diode within $pin_diode_radius um"
}
set repair_report [file join $report_dir global_route_congestion_repair.rpt]
file delete $repair_report
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $repair_report
if {[overflow_count $repair_report] > 0} {
    draw_congestion [file join $build_dir 9_global_route_congestion.png]
    error "global route after repair left [overflow_count $repair_report] congested grid cells"
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# ---------------------------------------------------------------------------
# Closing setup repair
# ---------------------------------------------------------------------------
# The diodes, their legalization and the antenna repair come after the
# setup repair above, and the antenna repair puts jumpers on long nets and
# diodes beside their gates; on the lane of run signoff_run_5 the stage
# ended with an endpoint 0.018 ns under its margin. So the routes are
# estimated again as they then stand and setup is repaired once more,
# incrementally; a pin that this repair splits from its diode gets
# another, and the antenna repair runs again on what it changed. The
# estimate can still read a path better than its saved routes and
# extraction do, which the signature store's margin covers
# (constraints/twc_lane.flow.sdc).

global_route -start_incremental
estimate_parasitics -global_routing
puts "timing before the closing setup repair"
report_corner slow
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set diode_pins  [lane_diode_pins]
set diode_added [add_pin_diodes $diode_pins pin_diode $pin_diode_radius]
puts "closing repair: diodes added: [llength $diode_added]"
detailed_placement
set closing_report [file join $report_dir global_route_congestion_closing.rpt]
file delete $closing_report
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $closing_report
if {[overflow_count $closing_report] > 0} {
    draw_congestion [file join $build_dir 9_global_route_congestion.png]
    error "global route after the closing repair left [overflow_count $closing_report] congested grid cells"
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
if {[llength [check_pin_diodes $diode_pins $pin_diode_radius \
        [file join $report_dir global_route_pin_diodes_closing.rpt]]] > 0} {
    error "pins without a diode within $pin_diode_radius um after the closing repair"
}
check_antennas -report_file [file join $report_dir global_route_antennas.rpt]
global_connect

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
check_supplies
check_constrained

puts "timing at global route, after repair"
report_corner slow
report_corner fast
report_clock_skew -digits 3
report_design_area

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir global_route_setup.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
    -digits 3 > [file join $report_dir global_route_hold_fast.rpt]
report_checks -path_delay min -group_path_count 10 -corner slow -format full_clock_expanded \
    -digits 3 > [file join $report_dir global_route_hold_slow.rpt]

# The signature store's enable and read pins, at the flow's margin.
sta::redirect_string_begin
foreach pin {A_MEN A_REN} {
    report_checks -path_delay max -to [get_pins u_memory.u_signature.u_macro/$pin] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
set file [open [file join $report_dir global_route_signature.rpt] w]
puts $file [sta::redirect_string_end]
close $file

write_guides [file join $build_dir 9_global_route.guide]
save_lane_stage 9_global_route

# ---------------------------------------------------------------------------
# Congestion map
# ---------------------------------------------------------------------------
# Drawn here because the router's congestion data lives only in this session.

draw_congestion [file join $build_dir 9_global_route_congestion.png]
