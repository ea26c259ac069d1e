# ============================================================================
# check_floorplan.tcl    Floorplan targets of twc_top
# ============================================================================

set database [expr {[info exists ::env(TOP_CHECK_DB)] ? $::env(TOP_CHECK_DB) : "$::env(TOP_BUILD)/placed.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set faults {}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc fault {text} {
    global faults
    lappend faults $text
    if {[llength $faults] <= 20} {
        puts "FAIL $text"
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "outline         %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 1.5) > 0.005} {
    fault [format "outline ratio %.4f is not 1.5" $ratio]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
set expected_orient {u_lane0 R0 u_lane1 MY u_lane2 R0 u_lane3 MY}
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "twc_lane"} {
        dict set lanes [$inst getName] $inst
    }
}
if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    fault "lanes found: [lsort [dict keys $lanes]]"
    error "floorplan check stopped: [llength $faults] fault(s)"
}
dict for {name orient} $expected_orient {
    set actual [[dict get $lanes $name] getOrient]
    puts "orientation     $name $actual"
    if {$actual ne $orient} {
        fault "$name is $actual, not $orient"
    }
}

set box0 [[dict get $lanes u_lane0] getBBox]
set box1 [[dict get $lanes u_lane1] getBBox]
set box2 [[dict get $lanes u_lane2] getBBox]
set box3 [[dict get $lanes u_lane3] getBBox]

# ----------------------------------------------------------------------------
# Channels and south band
# ----------------------------------------------------------------------------
set channels [list \
    "central, near row" [expr {[$box1 xMin] - [$box0 xMax]}] \
    "central, far row"  [expr {[$box3 xMin] - [$box2 xMax]}] \
    "rows, west"        [expr {[$box2 yMin] - [$box0 yMax]}] \
    "rows, east"        [expr {[$box3 yMin] - [$box1 yMax]}]]
foreach {name width} $channels {
    puts [format "channel         %-18s %.2f um" $name [um $width]]
    if {$width <= 0 || [um $width] > 30.0} {
        fault [format "channel %s is %.2f um wide" $name [um $width]]
    }
}
if {[$box2 xMin] != [$box0 xMin] || [$box3 xMin] != [$box1 xMin]} {
    fault "the far lanes do not stand straight above the near lanes"
}

set band [um [expr {min([$box0 yMin], [$box1 yMin]) - [$die yMin]}]]
puts [format "south band      %.2f um" $band]
# The band takes what the ratio of 1.5 leaves above the two lane rows, so
# it grows as the lane shrinks: the 52% lane outline leaves about 352 um.
if {$band < 255.0 || $band > 360.0} {
    fault [format "south band is %.2f um, outside 255 to 360 um" $band]
}

# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------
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
set south_order [concat cap_valid cap_sol [hub_order cap_data] ref_valid ref_sol [hub_order ref_data] \
                        dm_valid dm_sol [hub_order dm_data] sum_valid sum_sol $summary_bits]

set south {}
set west  {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set name [$term getName]
    if {[$box yMin] == [$die yMin]} {
        lappend south [list [$box xMin] $name]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west $name
    } else {
        fault "$name is on neither the south nor the west edge"
    }
}
set south_names [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
puts "south pins      [llength $south_names], west pins [llength $west]"
if {$south_names ne $south_order} {
    set index 0
    while {[lindex $south_names $index] eq [lindex $south_order $index]} {
        incr index
    }
    fault "south pin $index is [lindex $south_names $index], expected [lindex $south_order $index]"
}
foreach name $west {
    if {[regexp {^(cap|ref|dm|sum)_} $name]} {
        fault "$name is on the west edge"
    }
}

# ----------------------------------------------------------------------------
# Pass pins across the row channel
# ----------------------------------------------------------------------------
# Each far lane's own pins must sit straight above its near partner's pass
# pins: thru_fwd_out[i] under input bit i, thru_ret_in[j] under output bit j.
proc bits {groups} {
    set names {}
    foreach {name width} $groups {
        if {$width == 1} {
            lappend names $name
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$name\[$bit\]"
            }
        }
    }
    return $names
}
set own_inputs [bits {in_cap_data 16 in_cap_valid 1 in_cap_sol 1 in_ref_data 16 in_ref_valid 1
                      in_ref_sol 1 in_ref_prev 8 in_ref_next 8 in_line_start 1 in_line_number 8
                      in_line_apply 1 in_line_compare 1 in_line_compare_number 8 in_line_compare_valid 1}]
set own_outputs [bits {out_dm_data 16 out_dm_valid 1 out_dm_sol 1 out_res_valid 1 out_res_line_valid 1
                       out_res_offset 4 out_res_count 11 out_res_ready 1}]

proc pin_x {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach {near far} {u_lane0 u_lane2 u_lane1 u_lane3} {
    set near_inst [dict get $lanes $near]
    set far_inst  [dict get $lanes $far]
    set worst 0
    set pairs [concat \
        [lmap name $own_inputs index [lsearch -all $own_inputs *] {list "thru_fwd_out\[$index\]" $name}] \
        [lmap name $own_outputs index [lsearch -all $own_outputs *] {list "thru_ret_in\[$index\]" $name}]]
    foreach pair $pairs {
        lassign $pair pass own
        set offset [expr {abs([pin_x $far_inst $own] - [pin_x $near_inst $pass])}]
        set worst [expr {max($worst, $offset)}]
    }
    puts [format "pass alignment  %s over %s, %d pins, worst x offset %.3f um" $far $near [llength $pairs] [um $worst]]
    if {$worst > 0} {
        fault [format "%s pins miss %s pass pins by up to %.3f um" $far $near [um $worst]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    error "floorplan check failed: [llength $faults] fault(s) in $database"
}
puts "floorplan check passed for $database"
