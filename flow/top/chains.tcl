# ============================================================================
# chains.tcl    Scan chain order and stitching for twc_top
# ============================================================================

# Chains 0 to 2 hold clk registers and chain 3 the ring_clk registers. The
# RTL joins scan_in[i] to lane 0 and each lane to the next, and the flow
# keeps those pins as they are. The top's own segment of chain i runs from
# u_lane3/scan_out[i] to the scan_out[i] port buffer.

# ----------------------------------------------------------------------------
# Chain members
# ----------------------------------------------------------------------------
proc scan_flops {clock} {
    set flops {}
    foreach inst [all_registers -clock $clock -cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[string match "sg13g2_sdf*" [[$db_inst getMaster] getName]]} {
            lappend flops $db_inst
        }
    }
    return $flops
}

# A synchronizer's first stage must be followed by its own second stage, so
# that its output feeds nothing but that flop. First stages are known by
# their names in twc_sync and twc_reset_sync, which the netlist may escape.
proc scan_units {flops} {
    set by_d_net {}
    foreach flop $flops {
        set net [[$flop findITerm D] getNet]
        if {$net ne "NULL"} {
            dict lappend by_d_net [$net getName] $flop
        }
    }
    set followers {}
    foreach flop $flops {
        if {![regexp {first_stage|stages\\?\[0\\?\]} [$flop getName]]} continue
        set q_net [[$flop findITerm Q] getNet]
        if {$q_net eq "NULL" || ![dict exists $by_d_net [$q_net getName]]} {
            error "synchronizer stage [$flop getName] drives no flop"
        }
        dict set followers [$flop getName] [lindex [dict get $by_d_net [$q_net getName]] 0]
    }
    set taken {}
    foreach second [dict values $followers] {
        dict set taken [$second getName] 1
    }
    set units {}
    foreach flop $flops {
        if {[dict exists $taken [$flop getName]]} continue
        if {[dict exists $followers [$flop getName]]} {
            lappend units [list $flop [dict get $followers [$flop getName]]]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# Placed units are ordered in 40 um bands that alternate direction, so that
# each chain snakes through the south band. Unplaced units keep name order.
proc order_units {units} {
    if {![[lindex $units 0 0] isPlaced]} {
        return [lsort -command {apply {{a b} {
            string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $units]
    }
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set band [expr {$y / 40000}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# ----------------------------------------------------------------------------
# Lane scan pins
# ----------------------------------------------------------------------------
# Source of a net through buffers
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "nothing"
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "nothing"
}

# Equivalence compares every lane input with the RTL, so the scan inputs
# of the lanes must keep the RTL's sources.
proc check_lane_scan_pins {} {
    set block [ord::get_db_block]
    set faults 0
    for {set chain 0} {$chain < 4} {incr chain} {
        set expected "scan_in\[$chain\]"
        foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
            set pin [[$block findInst $lane] findITerm "scan_in\[$chain\]"]
            set source [scan_source [$pin getNet]]
            if {$source ne $expected} {
                puts "FAIL $lane/scan_in\[$chain\] is fed from $source, not from $expected as in the RTL"
                incr faults
            }
            set expected "$lane/scan_out\[$chain\]"
        }
    }
    if {$faults} {
        error "$faults lane scan input(s) differ from the RTL"
    }
    puts "lane scan inputs: all 16 fed as in the RTL"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Nets that lose a scan load are kept by name, because the buffers that
# placement put on them may now drive nothing.
proc move_scan_load {pin net} {
    if {[$pin getNet] ne "NULL"} {
        lappend ::scan_detached [[$pin getNet] getName]
        $pin disconnect
    }
    $pin connect $net
}

proc remove_dead_buffers {} {
    set block [ord::get_db_block]
    set names $::scan_detached
    set removed 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads || [llength $drivers] != 1} continue
        set inst [[lindex $drivers 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue

        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    puts "removed $removed buffers left without loads by the stitch"
}

# Input of the scan_out[i] port buffer, NULL before buffer_ports
proc port_buffer_input {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    if {[$inst getName] eq "u_lane3"} {
        return "NULL"
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} {
        error "scan_out\[$chain\] is driven by [$inst getName], not by a port buffer of its own"
    }
    return [$inst findITerm A]
}

# Before buffer_ports the port shares lane 3's net, so the segment is left
# hanging from that net and the chain stays open. buffer_ports then moves
# lane 3's pin and the segment onto the buffer's input net, and the next
# stitch hands the buffer's input to the last flop.
proc stitch_chain {chain flops close} {
    set block [ord::get_db_block]
    set lane_pin [[$block findInst u_lane3] findITerm "scan_out\[$chain\]"]
    set previous [$lane_pin getNet]
    if {$previous eq "NULL"} {
        error "u_lane3/scan_out\[$chain\] has no net"
    }

    foreach flop $flops {
        move_scan_load [$flop findITerm SCD] $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_top_[$flop getId]"]
            [$flop findITerm Q] connect $previous
        }
    }

    set tail [port_buffer_input $chain]
    if {$tail eq "NULL"} {
        if {$close} {
            error "scan_out\[$chain\] has no port buffer to close chain $chain"
        }
        puts "chain $chain: [llength $flops] top flops after u_lane3/scan_out\[$chain\], open until buffer_ports"
        return
    }
    move_scan_load $tail $previous
    puts "chain $chain: [llength $flops] top flops from u_lane3/scan_out\[$chain\] to scan_out\[$chain\]\
        through [[$tail getInst] getName]"
}

# Segments end at their west end, next to the scan_out pins
proc west_last {units} {
    if {![[lindex $units 0 0] isPlaced]} {
        return $units
    }
    set first_x [lindex [unit_location [lindex $units 0]] 0]
    set last_x  [lindex [unit_location [lindex $units end]] 0]
    return [expr {$last_x > $first_x ? [lreverse $units] : $units}]
}

# Only a stitch before buffer_ports may leave the chains open (-open).
proc stitch_chains {args} {
    set close [expr {"-open" ni $args}]
    set ::scan_detached {}
    set clk_units  [order_units [scan_units [scan_flops clk]]]
    set ring_units [order_units [scan_units [scan_flops ring_clk]]]

    # clk units are dealt into three chains of equal length, by position
    set count [llength $clk_units]
    for {set chain 0} {$chain < 3} {incr chain} {
        set first [expr {$chain * $count / 3}]
        set last  [expr {($chain + 1) * $count / 3 - 1}]
        stitch_chain $chain [concat {*}[west_last [lrange $clk_units $first $last]]] $close
    }
    stitch_chain 3 [concat {*}[west_last $ring_units]] $close

    remove_dead_buffers
    check_lane_scan_pins
}
