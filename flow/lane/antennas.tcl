# ===========================================================================
# antennas.tcl    Diodes on the routed lane and a second route
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
set ::clock_tree_built 1
load_lane_stage 10_detail_route

set report_dir [file join $build_dir reports]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------
# The fillers are taken out so that each diode finds a site beside its
# gate, and put back before the router runs again. Nothing else moves, so
# only the nets with new diodes are rerouted.

set violations [check_antennas -report_file [file join $report_dir antennas_before.rpt]]
puts "antenna nets after detailed route: $violations"
if {$violations > 0} {
    remove_fillers
    repair_antennas -iterations 3 -ratio_margin 10
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route \
        -output_drc [file join $report_dir antennas_drc.rpt] \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
}

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

set left [check_antennas -report_file [file join $report_dir antennas_after.rpt]]
puts "antenna nets left: $left"
if {![design_is_routed]} {
    error "the lane has unrouted nets"
}
check_placement -verbose
check_supplies
report_design_area
save_lane_stage 11_antennas
