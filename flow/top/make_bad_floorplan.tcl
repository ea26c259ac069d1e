# ============================================================================
# make_bad_floorplan.tcl    Broken twc_top floorplan for the check
# ============================================================================

read_db $::env(TOP_BUILD)/placed.odb
set block [ord::get_db_block]

# East lanes turned and pushed out, which widens the central channel
foreach name {u_lane1 u_lane3} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {$x + 20000}] $y
}

# Two capture pins swapped
set first  [[lindex [[$block findBTerm {cap_data[0]}] getBPins] 0] getBoxes]
set second [[lindex [[$block findBTerm {cap_data[16]}] getBPins] 0] getBoxes]
set first_x  [[lindex $first 0] xMin]
set second_x [[lindex $second 0] xMin]
place_pin -pin_name {cap_data[0]}  -layer Metal2 -location [list [expr {($second_x + 130) / 1000.0}] 0.60] -pin_size {0.26 1.20}
place_pin -pin_name {cap_data[16]} -layer Metal2 -location [list [expr {($first_x + 130) / 1000.0}] 0.60] -pin_size {0.26 1.20}

write_db $::env(TOP_BUILD)/bad_floorplan.odb
