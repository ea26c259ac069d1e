# ===========================================================================
# place.tcl    Repair, timing repair and detailed placement
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
load_lane_stage 6_global_place
set report_dir [file join $build_dir reports]

# ---------------------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------------------
# The ties are merged in the database before the parasitics are estimated,
# since the estimator does not follow netlist edits made through odb.

source [file join $::env(PROJECT_ROOT) flow/common/share_ties.tcl]
share_tie_cells 8 30
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Every port gets its own buffer, so that the wire to the pin and the
# outside load never sit on an internal net.
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# ---------------------------------------------------------------------------
# Setup repair at the slow corner
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_macros
check_supplies
check_constrained

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $report_dir place_hold.rpt]
report_design_area

save_lane_stage 7_place
