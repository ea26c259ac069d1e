# ============================================================================
# pins.tcl    South and west edge pins of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# South edge in the hub's order
# ----------------------------------------------------------------------------
# Groups run west to east, each led by its valid and sol pins. Pin k of a
# 64-bit group carries bit 16(k mod 4) + (k div 4), which interleaves the
# four taps bit by bit. The summary word keeps its own bit order.
proc hub_order {bus} {
    set names {}
    for {set k 0} {$k < 64} {incr k} {
        lappend names "$bus\[[expr {16 * ($k % 4) + $k / 4}]\]"
    }
    return $names
}

set summary_bits {}
for {set k 0} {$k < 32} {incr k} {
    lappend summary_bits "sum_data\[$k\]"
}

set south_groups [list \
    [concat cap_valid cap_sol [hub_order cap_data]] \
    [concat ref_valid ref_sol [hub_order ref_data]] \
    [concat dm_valid  dm_sol  [hub_order dm_data]] \
    [concat sum_valid sum_sol $summary_bits]]

# Pins sit 17 Metal2 tracks apart, with two empty slots between groups.
# place_pin takes the pin's centre, so each pin is set half its length in.
set south_pitch 8.16
set group_gap   2
set slots [expr {[llength [concat {*}$south_groups]] + $group_gap * ([llength $south_groups] - 1)}]
set x [expr {round(($die_width - ($slots - 1) * $south_pitch) / 2.0 / 0.48) * 0.48}]

foreach group $south_groups {
    foreach name $group {
        place_pin -pin_name $name -layer Metal2 -location [list $x 0.60] -pin_size {0.26 1.20}
        set x [expr {$x + $south_pitch}]
    }
    set x [expr {$x + $group_gap * $south_pitch}]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# All west pins lie beside the south band, where the ring stop, the reset
# synchronizers and the clock root are placed.
set ring_pins {}
for {set bit 0} {$bit < 8} {incr bit} { lappend ring_pins "ring_in_data\[$bit\]" }
lappend ring_pins ring_in_frame
for {set bit 0} {$bit < 8} {incr bit} { lappend ring_pins "ring_out_data\[$bit\]" }
lappend ring_pins ring_out_frame

set clock_pins {clk rst_n ring_clk ring_rst_n}

set test_pins {test_mode scan_en}
for {set chain 0} {$chain < 4} {incr chain} { lappend test_pins "scan_in\[$chain\]" }
for {set chain 0} {$chain < 4} {incr chain} { lappend test_pins "scan_out\[$chain\]" }

set west_pitch 6.72
set y 40.32
foreach group [list $ring_pins $clock_pins $test_pins] {
    foreach name $group {
        place_pin -pin_name $name -layer Metal3 -location [list 0.60 $y] -pin_size {1.20 0.26}
        set y [expr {$y + $west_pitch}]
    }
    set y [expr {$y + 2 * $west_pitch}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] port(s) without a pin: [lrange $unplaced 0 9]"
}
puts [format "south pins from %.2f to %.2f um, west pins up to %.2f um" \
    [expr {$x - ($slots + $group_gap) * $south_pitch}] [expr {$x - ($group_gap + 1) * $south_pitch}] $y]

save_stage pins
