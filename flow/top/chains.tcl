# ============================================================================
# chains.tcl    Scan chain order and stitching for twc_top
# ============================================================================

# Chains 0 to 2 hold clk registers and chain 3 the ring_clk registers. Each
# runs from scan_in[i] through the top's segment into u_lane0/scan_in[i].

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
# Stitching
# ----------------------------------------------------------------------------
proc connect_scan_input {flop net} {
    set pin [$flop findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
}

proc stitch_chain {chain flops} {
    set block [ord::get_db_block]
    set scan_in  [$block findNet "scan_in\[$chain\]"]
    set lane_pin [[$block findInst u_lane0] findITerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }

    set previous $scan_in
    foreach flop $flops {
        connect_scan_input $flop $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_top_[$flop getId]"]
            [$flop findITerm Q] connect $previous
        }
    }

    if {[$lane_pin getNet] ne "NULL"} {
        $lane_pin disconnect
    }
    $lane_pin connect $previous
    puts "chain $chain: [llength $flops] top flops into u_lane0/scan_in\[$chain\]"
}

proc stitch_chains {} {
    set clk_units  [order_units [scan_units [scan_flops clk]]]
    set ring_units [order_units [scan_units [scan_flops ring_clk]]]

    # clk units are dealt into three chains of equal length, by position
    set count [llength $clk_units]
    for {set chain 0} {$chain < 3} {incr chain} {
        set first [expr {$chain * $count / 3}]
        set last  [expr {($chain + 1) * $count / 3 - 1}]
        stitch_chain $chain [concat {*}[lrange $clk_units $first $last]]
    }
    stitch_chain 3 [concat {*}$ring_units]
}
