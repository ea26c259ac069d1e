# ============================================================================
# floorplan.tcl    Die, rows and lane placement for twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views
read_verilog $top_build/synth.v
link_design twc_top
read_constraints flow
check_constrained

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "twc_lane"} {
        dict set lanes [$inst getName] $inst
    }
}
if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "expected lanes u_lane0 to u_lane3, found [dict keys $lanes]"
}

set master [[dict get $lanes u_lane0] getMaster]
set dbu    [$block getDbUnitsPerMicron]
set lane_width  [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
puts [format "lane outline %.2f x %.2f um" $lane_width $lane_height]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set site_width 0.48
set row_height 3.78

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Margins are whole sites and rows. The central channel is 62 Metal2
# tracks and the row channel 7 rows, both under the 30 um channel limit.
set side_margin     24.96
set central_channel 29.76
set row_channel     [expr {7 * $row_height}]
set core_margin_x   9.60
set core_margin_y   [expr {3 * $row_height}]

set die_width  [snap [expr {2 * $lane_width + $central_channel + 2 * $side_margin}] $site_width]
set die_height [snap [expr {1.5 * $die_width}] 0.02]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Metal1 to Metal5 on the cell grid
make_tracks Metal1    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal2    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal3    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal4    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal5    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Lane placement
# ----------------------------------------------------------------------------
# The far row sits one strip below the north margin and the near row one
# channel below it, so the south band takes what is left of the height.
# The strip holds rows for the diodes and tie cells of the far lanes'
# north pins, under a TopMetal2 pair of its own.
set core_top   [expr {$die_height - $core_margin_y}]
set far_y      [expr {$core_top - ceil(($lane_height + 17.0) / $row_height) * $row_height}]
set far_y      [expr {$core_margin_y + floor(($far_y - $core_margin_y) / $row_height + 1e-6) * $row_height}]
set near_y     [expr {$far_y - $row_channel - $lane_height}]
set near_y     [expr {$core_margin_y + floor(($near_y - $core_margin_y) / $row_height + 1e-6) * $row_height}]
set west_x     $side_margin
set east_x     [expr {$side_margin + $lane_width + $central_channel}]

place_macro -macro_name u_lane0 -location [list $west_x $near_y] -orientation R0
place_macro -macro_name u_lane1 -location [list $east_x $near_y] -orientation MY
place_macro -macro_name u_lane2 -location [list $west_x $far_y]  -orientation R0
place_macro -macro_name u_lane3 -location [list $east_x $far_y]  -orientation MY

foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [dict get $lanes $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.2f %.2f to %.2f %.2f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "die %.2f x %.2f um, south band %.2f um" $die_width $die_height $near_y]

# ----------------------------------------------------------------------------
# Rows around the lanes
# ----------------------------------------------------------------------------
# Rows under the lanes are cut with a one-site halo so that no cell abuts a
# lane edge. The row that touches a lane's south or north edge goes too,
# because its Metal1 rail would overlap the lane's Metal1 obstruction.
cut_rows -halo_width_x 0.96 -halo_width_y 0.42

check_macros
save_stage floorplan
