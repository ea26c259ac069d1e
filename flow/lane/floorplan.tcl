# ===========================================================================
# floorplan.tcl    Lane outline, SRAM column and keep-outs
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_lane_lefs
read_lane_libs
read_verilog [file join $build_dir 1_synth.v]
link_design twc_lane
set_lane_dont_use
read_lane_sdc flow

# ABC's buffers are dropped here and the resizer buffers the design again
# after placement, when wire lengths are known.
remove_buffers

set tielo [get_lib_pins */sg13g2_tielo/L_LO]
set tiehi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 -max_fanout 8 [lindex $tielo 0]
repair_tie_fanout -separation 5 -max_fanout 8 [lindex $tiehi 0]

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------

lassign $lane_die die_x0 die_y0 die_x1 die_y1
set row_height 3.78
set core_area [list [expr {$die_x0 + $lane_core_margin}] [expr {$die_y0 + $row_height}] \
                    [expr {$die_x1 - $lane_core_margin}] [expr {$die_y1 - $row_height}]]
initialize_floorplan -die_area $lane_die -core_area $core_area -site CoreSite

# Metal1 to Metal5 tracks follow the cell grid; the platform's own offsets
# miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# SRAM column
# ---------------------------------------------------------------------------
# The column stands against the west edge as two pairs, each with its pin
# edges facing a shared channel of about 100 um. From south to north:
# capture buffer (MX), reference bank 0 (R0), reference bank 1 (MX) and
# signature store (R0).

set column [lane_sram_column]
lassign $column - - reference_bank0 - reference_bank1 -

set core      [[ord::get_db_block] getCoreArea]
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set channel   100.0
set pair_gap  7.56

# Round a height up to whole rows so that every macro edge sits on a row.
proc on_row {y} {
    global core_y0 row_height
    return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The column is centred in height, which leaves a logic band along the
# south pins and another along the north pins.
set column_height 0.0
foreach {inst orientation} $column gap [list $channel $pair_gap $channel 0.0] {
    set column_height [expr {$column_height + [macro_height $inst] + $gap + $row_height}]
}
set core_height [expr {[$core dy] / double($dbu)}]
set y [on_row [expr {$core_y0 + ($core_height - $column_height) / 2.0}]]
foreach {inst orientation} $column gap [list $channel $pair_gap $channel 0.0] {
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-2s at %8.2f %8.2f" [$inst getName] $orientation $core_x0 $y]
    set y [on_row [expr {$y + [macro_height $inst] + $gap}]]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# A row of halo above and below each macro gives the read registers room
# to reach the pins, and the east halo keeps the channel mouths clear for
# the wires that leave each pair.

set halo_side  $row_height
set halo_east  4.80
foreach inst [lane_macros] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu) - $halo_side}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo_east}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo_side}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# The strip between the two pairs is too narrow for useful logic.
set gap_box0 [$reference_bank0 getBBox]
set gap_box1 [$reference_bank1 getBBox]
create_blockage -region [list $core_x0 [expr {[$gap_box0 yMax] / double($dbu)}] \
                             [expr {[$gap_box1 xMax] / double($dbu) + $halo_east}] \
                             [expr {[$gap_box1 yMin] / double($dbu)}]]

cut_rows -halo_width_x $halo_east -halo_width_y $halo_side

check_macros
save_lane_stage 2_floorplan
