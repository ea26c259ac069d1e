# ===========================================================================
# detail_route.tcl    Filler cells and detailed routing
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
set ::clock_tree_built 1
load_lane_stage 9_global_route

set report_dir [file join $build_dir reports]

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------
# Plain fillers only. Placed ahead of routing they add no Metal1 shapes
# that the router must avoid later.

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The router also writes its markers after every pass, so that the
# violations that hold out longest can be read by rule, layer and place.
set route_args [list \
    -output_drc           [file join $report_dir route_drc.rpt] \
    -drc_report_iter_step 1 \
    -droute_end_iter      64 \
    -or_seed              1 \
    -verbose              1]
detailed_route {*}$route_args

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

save_lane_stage 10_detail_route
check_antennas -report_file [file join $report_dir route_antennas.rpt]
if {![design_is_routed]} {
    error "the lane has unrouted nets"
}
check_placement -verbose
check_supplies
report_design_area
