# ===========================================================================
# global_place.tcl    Global placement and scan stitching
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/common/scan_stitch.tcl]
load_lane_stage 5_pdn

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
global_placement -skip_io -density $place_density -timing_driven

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chains 0 to 2 share the main clock domain and chain 3 holds ring_clk.

stitch_scan_chains {clk {0 1 2} ring_clk {3}} [file join $build_dir reports/scan_chains.txt]
puts [exec cat [file join $build_dir reports/scan_chains.txt]]

# Legalize once here so that the keep-outs already hold for the checks
# that CI runs on this database.
detailed_placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

estimate_parasitics -placement
check_macros
check_supplies -floorplanning
check_constrained
report_worst_slack -max -digits 3
report_tns -digits 3

save_lane_stage 6_global_place
