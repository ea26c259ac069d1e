# ===========================================================================
# check_floorplan.tcl    Placed lane against its floorplan and scan rules
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME check_floorplan.tcl DATABASE

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/common/scan_stitch.tcl]
read_db [file join $project_root $::env(STAGE_INPUT)]

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set errors {}

proc fail {message} {
    global errors
    lappend errors $message
    puts "FAIL $message"
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# The plan counts standard cells over the core less the macros. Sign-off
# counts the macros as used area.

# Spare cells count with the cells and are reported on their own as well.

set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
        }
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set plan_util   [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff_util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set util_target 52.0

# The routed lane must stay at or below the target. Repair, the clock
# tree, hold buffers and diodes add area after placement (lane_route_2 went
# from 41.5% at global placement to 50.8% routed), so earlier databases are
# held to a window around it, and every database to the frozen outline.
set final_database [string match *final* [file tail $::env(STAGE_INPUT)]]
set util_window 12.0
set die_size [list [um [$die dx]] [um [$die dy]]]
lassign $lane_die die_x0 die_y0 die_x1 die_y1
set frozen_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts [format "%-34s %10.2f x %.2f um  (frozen %.2f x %.2f um)" "lane outline" {*}$die_size {*}$frozen_size]
if {abs([lindex $die_size 0] - [lindex $frozen_size 0]) > 0.005 || abs([lindex $die_size 1] - [lindex $frozen_size 1]) > 0.005} {
    fail "the lane outline is not the frozen outline"
}

puts [format "%-34s %10.0f um2" "standard cell area" $cell_area]
puts [format "%-34s %10.0f um2  (%d cells)" "spare cell area, included" $spare_area $spare_count]
puts [format "%-34s %10.0f um2" "macro area" $macro_area]
puts [format "%-34s %10.0f um2" "core area" $core_area]
puts [format "%-34s %10.1f %%  (target %.0f %%)" "utilization, cells over free core" $plan_util $util_target]
puts [format "%-34s %10.1f %%" "utilization, sign-off basis" $signoff_util]
puts [format "%-34s %10.2f %%" "spare cells' share, plan basis" [expr {100.0 * $spare_area / ($core_area - $macro_area)}]]
if {$final_database && $plan_util > $util_target} {
    fail [format "utilization %.1f %% is above %.0f %%" $plan_util $util_target]
} elseif {!$final_database && abs($plan_util - $util_target) > $util_window} {
    fail [format "utilization %.1f %% is more than %.0f points from %.0f %%" $plan_util $util_window $util_target]
}

# ---------------------------------------------------------------------------
# SRAM column and keep-outs
# ---------------------------------------------------------------------------

set previous_top -1
foreach {inst orientation} [lane_sram_column] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {[$box xMin] - [$core xMin] > 0.5 * $dbu} {
        fail "[$inst getName] is not against the west edge of the core"
    }
    if {[$box yMin] < $previous_top} {
        fail "[$inst getName] is out of column order"
    }
    set previous_top [$box yMax]
}

set halo [expr {int(3.0 * $dbu)}]
set intruders 0
set macros [lane_macros]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
            [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
}
puts "cells inside a macro keep-out: $intruders"
if {$intruders > 0} {
    fail "$intruders cells inside the 3 um keep-out of a macro"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "pin $name is missing"
        return {}
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pin $name has no shape"
        return {}
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc pin_side {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return inner
}

proc pin_layer {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

lassign [lane_pin_groups] own_inputs own_outputs forward_in forward_out return_in return_out east_order

set south_order [concat $return_out $own_outputs $own_inputs $forward_in]
set last_x -1
foreach name $south_order {
    set box [pin_box $name]
    if {$box eq ""} continue
    if {[pin_side $box] ne "south"} {
        fail "$name is on the [pin_side $box] side, planned south"
    }
    if {[$box xMin] <= $last_x} {
        fail "$name is out of order on the south edge"
    }
    set last_x [$box xMin]
}

foreach inner [concat $own_inputs $own_outputs] outer [concat $forward_out $return_in] {
    set inner_box [pin_box $inner]
    set outer_box [pin_box $outer]
    if {$inner_box eq "" || $outer_box eq ""} continue
    if {[pin_side $outer_box] ne "north"} {
        fail "$outer is on the [pin_side $outer_box] side, planned north"
    }
    if {[$outer_box xMin] != [$inner_box xMin]} {
        fail "$outer is not at the x of $inner"
    }
}

set last_y -1
foreach name $east_order {
    set box [pin_box $name]
    if {$box eq ""} continue
    if {[pin_side $box] ne "east"} {
        fail "$name is on the [pin_side $box] side, planned east"
    }
    if {[$box yMin] <= $last_y} {
        fail "$name is out of order on the east edge"
    }
    set last_y [$box yMin]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set signal_layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
    } elseif {[pin_layer $name] ni $signal_layers} {
        fail "signal pin $name is on [pin_layer $name]"
    }
}
# Routed wires are held to Metal5 by the sign-off command's routing check
# (top_layer), so only the pins are checked here.

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SCD and Q to its
# scan_out port.

# After the clock tree, a flop's clock runs through up to a few dozen
# buffers, inverters and gates, which the stitcher's own search (made for
# the placed lane) does not follow.
proc chain_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set chain_domains {0 clk 1 clk 2 clk 3 ring_clk}
set domain_of {}
set flops 0
foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
        dict set domain_of [$inst getName] [chain_clock_root [[$inst findITerm CLK] getNet]]
        incr flops
    }
}

# Repair may have put buffers on a chain net, so the search follows them.
proc scan_next {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [scan_is_flop [$iterm getInst]]} {
            return [list flop [$iterm getInst]]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ([string match sg13g2_buf* $master] || [string match sg13g2_dly* $master])} {
            set found [scan_next [[$inst findITerm X] getNet] $port [expr {$depth + 1}]]
            if {[llength $found] > 0} {
                return $found
            }
        }
    }
    return {}
}

set traced 0
set lengths {}
dict for {number domain} $chain_domains {
    set net    [[$block findBTerm "scan_in\[$number\]"] getNet]
    set port   "scan_out\[$number\]"
    set length 0
    set last   ""
    set ended  0
    while {$net ne "NULL" && $length <= $flops} {
        lassign [scan_next $net $port 0] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} break
        if {[dict get $domain_of [$object getName]] ne $domain} {
            fail "chain $number holds [$object getName] of [dict get $domain_of [$object getName]]"
        }
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
    }
    if {!$ended || $length == 0} {
        fail "chain $number does not reach $port"
    } elseif {[scan_first_stage $last $domain_of]} {
        fail "chain $number ends on the synchronizer first stage [$last getName]"
    }
    puts [format "chain %d %-9s %5d flops" $number $domain $length]
    dict set lengths $number $length
    incr traced $length
}

if {$traced != $flops} {
    fail "chains hold $traced of $flops scan flops"
}
set main [list [dict get $lengths 0] [dict get $lengths 1] [dict get $lengths 2]]
if {[tcl::mathfunc::max {*}$main] - [tcl::mathfunc::min {*}$main] > 1} {
    fail "main clock chains are unbalanced: $main"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $errors] > 0} {
    puts "check_floorplan: [llength $errors] failures"
    exit 1
}
puts "check_floorplan: pass"
