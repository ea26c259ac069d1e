# ===========================================================================
# make_bad_spares.tcl    Database copy with planted spare cell faults
# ===========================================================================

read_db [file join $::env(PROJECT_ROOT) $::env(STAGE_INPUT)]
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_inv_1 [[$inst getMaster] getName]]} {
        lappend spares $inst
    }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
lassign $spares moved resized connected

# One inverter moved by a site, one resized and one whose output drives a
# new net
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
$moved setPlacementStatus FIRM

$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
$resized setDoNotTouch 1

$connected setDoNotTouch 0
[$connected findITerm Y] connect [odb::dbNet_create $block bad_spare_net]
$connected setDoNotTouch 1

puts "planted: [$moved getName] moved, [$resized getName] resized, [$connected getName] connected"
write_db [file join $::env(PROJECT_ROOT) $::env(BUILD_DIR) bad_spares.odb]
