# ===========================================================================
# channels.tcl    SRAM pair channel members and split nets
# ===========================================================================

# ---------------------------------------------------------------------------
# Channel outlines
# ---------------------------------------------------------------------------
# Each channel runs from the core's west edge to the macros' east keep-out,
# between the row halos of its two macros. Its mouth is the east end.

proc lane_channel_boxes {} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    lassign [lane_sram_column] capture - bank0 - bank1 - signature -
    set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
    set mouth_x [expr {[[$bank0 getBBox] xMax] / $dbu + 4.80}]
    set halo    3.78
    return [dict create \
        south [list $core_x0 [expr {[[$capture getBBox] yMax] / $dbu + $halo}] \
                    $mouth_x [expr {[[$bank0 getBBox] yMin] / $dbu - $halo}]] \
        north [list $core_x0 [expr {[[$bank1 getBBox] yMax] / $dbu + $halo}] \
                    $mouth_x [expr {[[$signature getBBox] yMin] / $dbu - $halo}]]]
}

# Split buffers stand just east of each channel's keep-out, at its centre.
proc lane_channel_mouths {boxes} {
    set mouths [dict create]
    dict for {channel box} $boxes {
        lassign $box x0 y0 x1 y1
        dict set mouths $channel [list [expr {$x1 + 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return $mouths
}

# ---------------------------------------------------------------------------
# Channel members
# ---------------------------------------------------------------------------
# Registers are found by the hierarchical prefix that synthesis keeps in
# their names. The south channel serves the capture buffer and reference
# bank 0, the north channel reference bank 1 and the signature store.

set channel_prefixes {
    south {u_memory.u_capture. u_memory.u_ring_bank0. u_memory.g_queue[0]. u_memory.g_queue[1].}
    north {u_memory.u_ring_bank1. u_memory.u_signature. u_memory.g_queue[2].
           u_memory.signature_data u_memory.signature_address u_memory.u_signature_gate.}
}

proc channel_of_name {name} {
    global channel_prefixes
    dict for {channel prefixes} $channel_prefixes {
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                return $channel
            }
        }
    }
    return ""
}

# Instances that a net's driver feeds, without the driver itself
proc net_loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend loads $inst
        }
    }
    return $loads
}

# A combinational cell or tie joins a channel when every load of every
# output is already in that channel or is one of its macros. Three rounds
# take in the data muxes, address muxes, enables and reset ties of the
# queues and read registers, and stop before shared logic.
proc assign_channel_members {macro_channel} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set channel [channel_of_name [$inst getName]]
        if {$channel ne ""} {
            dict set members [$inst getName] $channel
        }
    }

    for {set round 0} {$round < 3} {incr round} {
        set added 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $members $name] || [[$inst getMaster] isBlock]} {
                continue
            }
            set channels {}
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} {
                    set outside 1
                }
                foreach load [net_loads $net $inst] {
                    set load_name [$load getName]
                    if {[dict exists $members $load_name]} {
                        lappend channels [dict get $members $load_name]
                    } elseif {[dict exists $macro_channel $load_name]} {
                        lappend channels [dict get $macro_channel $load_name]
                    } else {
                        set outside 1
                    }
                }
            }
            set channels [lsort -unique $channels]
            if {!$outside && [llength $channels] == 1} {
                dict set members $name [lindex $channels 0]
                incr added
            }
        }
        puts "channel members round $round: $added added"
    }
    return $members
}

# ---------------------------------------------------------------------------
# Member placement
# ---------------------------------------------------------------------------
# The rest of the lane is placed around blockages over the channels, and
# the members are then packed into their channel's rows here, each as close
# as the row allows to the mean x of the macro pins it connects to, or of
# members already given a place on its nets. Placement regions were tried
# first: the global placer counts all four macros as each region's fixed
# area and diverges (GPL-0305), and the detailed placer keeps every other
# cell out of a region, so repeaters on the channels' own wires could not
# be legalized (DPL-0036).

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc place_channel_members {members boxes} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
    set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
    set site_width 0.48
    set row_height 3.78
    set target [dict create]

    # Macro pins first, then three rounds over nets of up to 16 pins
    for {set round 0} {$round < 4} {incr round} {
        dict for {name channel} $members {
            if {[dict exists $target $name]} {
                continue
            }
            set xs {}
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$round == 0 && [[[$other getInst] getMaster] isBlock]} {
                        lappend xs [expr {[iterm_x $other] / $dbu}]
                    } elseif {$round > 0 && $other_name ne $name && [dict exists $target $other_name]} {
                        lappend xs [dict get $target $other_name]
                    }
                }
            }
            if {[llength $xs] > 0} {
                dict set target $name [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            }
        }
    }

    dict for {channel box} $boxes {
        lassign $box x0 y0 x1 y1
        set row_ys {}
        set row_ends {}
        set first_row [expr {int(ceil(($y0 - $core_y0) / $row_height - 1e-6))}]
        for {set row $first_row} {$core_y0 + ($row + 1) * $row_height <= $y1 + 1e-6} {incr row} {
            lappend row_ys [expr {$core_y0 + $row * $row_height}]
            lappend row_ends $x0
        }

        # Members in order of their wanted x, each into the row that moves it least
        set order {}
        dict for {name member_channel} $members {
            if {$member_channel ne $channel} {
                continue
            }
            set wanted [expr {[dict exists $target $name] ? [dict get $target $name] : $x1 - 20.0}]
            lappend order [list $name $wanted]
        }
        # Room is kept east of each member for the members still to come.
        set order [lsort -real -index 1 $order]
        set remaining 0.0
        foreach entry $order {
            set remaining [expr {$remaining + [[[$block findInst [lindex $entry 0]] getMaster] getWidth] / $dbu}]
        }
        set packed 0
        foreach entry $order {
            lassign $entry name wanted
            set inst  [$block findInst $name]
            set width [expr {[[$inst getMaster] getWidth] / $dbu}]
            set remaining [expr {$remaining - $width}]
            set start [expr {min($wanted - $width / 2.0, $x1 - $width - 1.2 * $remaining / [llength $row_ys])}]
            set best_row -1
            set best_cost 1e12
            for {set row 0} {$row < [llength $row_ys]} {incr row} {
                set x [expr {max($start, [lindex $row_ends $row])}]
                set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
                if {$x + $width > $x1} {
                    continue
                }
                set cost [expr {abs($x - $start) + 0.1 * $row}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best_row  $row
                    set best_x    $x
                }
            }
            # No row has room east of the wanted x, so take the emptiest row.
            if {$best_row < 0} {
                set best_row 0
                for {set row 1} {$row < [llength $row_ys]} {incr row} {
                    if {[lindex $row_ends $row] < [lindex $row_ends $best_row]} {
                        set best_row $row
                    }
                }
                set best_x [expr {$core_x0 + ceil(([lindex $row_ends $best_row] - $core_x0) / $site_width - 1e-6) * $site_width}]
                if {$best_x + $width > $x1} {
                    error "channel $channel is full at [$inst getName]"
                }
            }
            lset row_ends $best_row [expr {$best_x + $width}]
            $inst setLocation [expr {round($best_x * $dbu)}] [expr {round([lindex $row_ys $best_row] * $dbu)}]
            $inst setPlacementStatus PLACED
            incr packed
        }
        puts [format "channel %-5s %5d members packed into %d rows" $channel $packed [llength $row_ys]]
    }
    puts "channel members with a pin position: [dict size $target] of [dict size $members]"
}

proc block_boxes {boxes} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockages {}
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    return $blockages
}

# ---------------------------------------------------------------------------
# Split nets
# ---------------------------------------------------------------------------
# A net with loads in a channel that its driver is not in gets a buffer for
# those loads at the channel mouth. The trunk of such a net then runs in
# the inner column, and only the branch into each channel crosses east to
# west, since no layer runs north to south over the macros.

proc split_channel_nets {members mouths buffer_master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver_channel ""
        set loads_by_channel [dict create]
        set clock_net 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            set channel [expr {[dict exists $members $name] ? [dict get $members $name] : ""}]
            if {[$iterm isOutputSignal]} {
                set driver_channel $channel
            } elseif {$channel ne ""} {
                dict lappend loads_by_channel $channel $iterm
            }
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clock_net 1
            }
        }
        set touched [dict keys $loads_by_channel]
        if {$driver_channel ne ""} {
            lappend touched $driver_channel
        }
        if {$clock_net || [llength [lsort -unique $touched]] < 2} {
            continue
        }
        foreach channel [dict keys $loads_by_channel] {
            if {$channel eq $driver_channel} {
                continue
            }
            set buffer [odb::dbInst_create $block $buffer_master "split_${channel}_$split"]
            set branch [odb::dbNet_create $block "split_${channel}_net_$split"]
            foreach iterm [dict get $loads_by_channel $channel] {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            lassign [dict get $mouths $channel] x y
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            incr split
        }
    }
    puts "split nets: $split buffers at the channel mouths"
    return $split
}

# ---------------------------------------------------------------------------
# Split clock nets
# ---------------------------------------------------------------------------
# The tree builder clusters clock gates over the whole lane, so one branch
# can feed gates in both channels. Such a branch gets one buffer for each
# channel at its mouth, the same cell for both, so that the two stay
# balanced.

proc split_clock_nets {boxes mouths buffer_master} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads_by_channel [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {[$box xCenter] / $dbu}]
            set y [expr {[$box yCenter] / $dbu}]
            dict for {channel channel_box} $boxes {
                lassign $channel_box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    dict lappend loads_by_channel $channel $iterm
                }
            }
        }
        if {[dict size $loads_by_channel] < 2} {
            continue
        }
        dict for {channel iterms} $loads_by_channel {
            set buffer [odb::dbInst_create $block $buffer_master "clock_split_${channel}_$split"]
            set branch [odb::dbNet_create $block "clock_split_${channel}_net_$split"]
            $branch setSigType CLOCK
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            lassign [dict get $mouths $channel] x y
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
        }
        incr split
    }
    puts "split clock nets: $split"
    return $split
}
