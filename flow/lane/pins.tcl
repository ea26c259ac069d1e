# ===========================================================================
# pins.tcl    Lane pin sides, order and pass alignment
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
load_lane_stage 2_floorplan

lassign [lane_pin_groups] own_inputs own_outputs forward_in forward_out return_in return_out east_order

# ---------------------------------------------------------------------------
# South and north edges
# ---------------------------------------------------------------------------
# The pins are centred on the inner column east of the SRAM halo,
# alternating Metal2 and Metal4. A far lane placed north of a near lane
# meets each pass pin in a straight hop, so thru_fwd_out takes the x of the
# matching own input and thru_ret_in that of the matching own output.

lassign $lane_die die_x0 die_y0 die_x1 die_y1
set south_order [concat $return_out $own_outputs $own_inputs $forward_in]
set column_east 0
foreach inst [lane_macros] {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
}
set column_east [expr {$column_east / double([[ord::get_db_block] getDbUnitsPerMicron]) + 4.8}]
set south_span  [expr {([llength $south_order] - 1) * $lane_pin_pitch}]
set south_x0    [expr {($column_east + $die_x1 - $south_span) / 2.0}]
set south_x0    [expr {round($south_x0 / 0.48) * 0.48}]
set vertical_size {0.20 1.00}

set index 0
foreach pin $south_order {
    set x     [expr {$south_x0 + $index * $lane_pin_pitch}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_y0] \
        -pin_size $vertical_size -force_to_die_boundary
    set pin_x($pin)     $x
    set pin_layer($pin) $layer
    incr index
}

foreach inner $own_inputs outer $forward_out {
    place_pin -pin_name $outer -layer $pin_layer($inner) -location [list $pin_x($inner) $die_y1] \
        -pin_size $vertical_size -force_to_die_boundary
}
foreach inner $own_outputs outer $return_in {
    place_pin -pin_name $outer -layer $pin_layer($inner) -location [list $pin_x($inner) $die_y1] \
        -pin_size $vertical_size -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Inner (east) edge
# ---------------------------------------------------------------------------
# Clocks sit in the middle of the group, near the centre of the lane, so
# that the tree starts halfway between the SRAM pairs.

set east_pitch 3.36
set east_y0    [expr {($die_y0 + $die_y1) / 2.0 - [llength $east_order] * $east_pitch / 2.0}]
set east_y0    [expr {round($east_y0 / 0.42) * 0.42}]

set index 0
foreach pin $east_order {
    place_pin -pin_name $pin -layer Metal3 -location [list $die_x1 [expr {$east_y0 + $index * $east_pitch}]] \
        -pin_size {1.00 0.20} -force_to_die_boundary
    incr index
}

# Every port must have a place.
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "unplaced pins: $missing"
}

save_lane_stage 3_pins
