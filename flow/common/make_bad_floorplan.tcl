# ===========================================================================
# make_bad_floorplan.tcl    Placed lane with planted floorplan faults
# ===========================================================================

read_db [file join $::env(PROJECT_ROOT) $::env(STAGE_INPUT)]
set block [ord::get_db_block]

# A macro turned to MY, a pass pin moved off its partner's x, and the
# last flop of chain 3 cut out of its chain.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

set pin [lindex [[$block findBTerm {thru_fwd_out[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [expr {[$box xMin] + 4800}]
set x1 [expr {[$box xMax] + 4800}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1

set port [$block findBTerm {scan_out[3]}]
$port disconnect

write_db [file join $::env(PROJECT_ROOT) $::env(BUILD_DIR) bad_floorplan.odb]
