# ===========================================================================
# extract.tcl    Per-corner SPEF of a routed lane database
# ===========================================================================

# Extraction rewrites the routed wires in memory, and the router later
# stops on them (DRT-1010), so it runs in a session of its own and the
# database is not saved.

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/parasitics.tcl]
set ::clock_tree_built 1
load_lane_stage [file rootname [file tail $::env(STAGE_INPUT)]]

set prefix $::env(LANE_SPEF_PREFIX)
file mkdir [file dirname $prefix]
extract_lane_parasitics $prefix
puts "extracted [file tail $::env(STAGE_INPUT)] into ${prefix}*.spef"
report_corner slow
report_corner fast
