# ===========================================================================
# global_place.tcl    Global placement and scan stitching
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/common/scan_stitch.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/channels.tcl]
load_lane_stage 5_pdn

# ---------------------------------------------------------------------------
# Pair channels
# ---------------------------------------------------------------------------
# Each pair channel holds only the registers, queues and muxes of its own
# two macros, so that no net has to cross the SRAM column north to south.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
lassign [lane_sram_column] capture - bank0 - bank1 - signature -
set macro_channel [dict create \
    [$capture getName] south [$bank0 getName] south [$bank1 getName] north [$signature getName] north]
set channel_members [assign_channel_members $macro_channel]

set channel_boxes [lane_channel_boxes]
set core_x0   [expr {[[$block getCoreArea] xMin] / $dbu}]
set mouth_x   [lindex [dict get $channel_boxes south] 2]

# The bands south and north of the SRAM column, west of the mouths, are
# dead ends: a cell there reaches the rest of the lane only round the
# macros, and the global router does not find such detours. They are kept
# free in global placement, together with the channels.
set core_y0   [expr {[[$block getCoreArea] yMin] / $dbu}]
set core_y1   [expr {[[$block getCoreArea] yMax] / $dbu}]
set kept_free [dict merge $channel_boxes [dict create \
    south_band [list $core_x0 $core_y0 $mouth_x [expr {[[$capture getBBox] yMin] / $dbu}]] \
    north_band [list $core_x0 [expr {[[$signature getBBox] yMax] / $dbu}] $mouth_x $core_y1]]]
set placement_blockages [block_boxes $kept_free]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
global_placement -skip_io -density $place_density -timing_driven

foreach blockage $placement_blockages {
    odb::dbBlockage_destroy $blockage
}
place_channel_members $channel_members $channel_boxes

set mouths [lane_channel_mouths $channel_boxes]
split_channel_nets $channel_members $mouths [[ord::get_db] findMaster sg13g2_buf_2]
global_connect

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
