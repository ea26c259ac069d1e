# ===========================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock domain of a flop
# ---------------------------------------------------------------------------
# Follows the clock net back through clock gates and buffers to the port.

proc scan_clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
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
        } elseif {[string match sg13g2_buf* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops stay out of the chains.
proc scan_is_flop {inst} {
    return [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------
# A flop whose D comes from a flop of another domain, or from a tie cell (a
# reset synchronizer), is a first stage and may not end a chain.

proc scan_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[scan_is_flop $source] && [dict exists $domain_of [$source getName]] &&
            [dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Bands of band_height run south to north, and the chain turns at each end,
# so neighbours in the chain are neighbours on the die.

proc scan_serpentine {insts band_height} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {int($band_height * $dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# chains: a dict from clock port to the list of chain numbers it fills.

proc stitch_scan_chains {chains report} {
    set block [ord::get_db_block]

    set domain_of {}
    set members {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $chains $root]} {
            error "scan flop [$inst getName] is clocked from '$root', which has no chain"
        }
        dict set domain_of [$inst getName] $root
        dict lappend members $root $inst
    }

    set out [open $report w]
    dict for {root numbers} $chains {
        set ordered [scan_serpentine [dict get $members $root] 40.0]
        set count   [llength $numbers]
        set total   [llength $ordered]
        set start   0
        foreach number $numbers {
            set length [expr {($total - $start) / $count}]
            set chain  [lrange $ordered $start [expr {$start + $length - 1}]]
            set start  [expr {$start + $length}]
            incr count -1

            # Move the last flop that is no first stage to the end. It drives
            # scan_out, a port, so it is also taken from the register tree
            # where possible: behind a clock gate it reaches the port skew
            # limit (0.89 ns over the mean on a read register of the capture
            # store).
            set k -1
            foreach ungated {1 0} {
                for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
                    set inst [lindex $chain $k]
                    if {[scan_first_stage $inst $domain_of]} continue
                    if {!$ungated || [llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0} break
                }
                if {$k >= 0} break
            }
            if {$k < 0} {
                error "chain $number holds only synchronizer first stages"
            }
            set last  [lindex $chain $k]
            set chain [concat [lreplace $chain $k $k] [list $last]]

            set previous [scan_port_net $block "scan_in\[$number\]"]
            foreach inst $chain {
                set pin [$inst findITerm SCD]
                $pin disconnect
                $pin connect $previous
                set previous [scan_output_net $block $inst]
            }

            # The RTL ties scan_out low; the tie goes once the port is driven.
            set port [$block findBTerm "scan_out\[$number\]"]
            set old  [$port getNet]
            $port disconnect
            $port connect $previous
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set loads 0
                foreach iterm [$old getITerms] {
                    if {![$iterm isOutputSignal]} { incr loads }
                }
                if {$loads == 0} {
                    foreach iterm [$old getITerms] {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                    odb::dbNet_destroy $old
                }
            }

            puts $out [format "chain %d %-10s %5d flops  first %s  last %s" \
                $number $root [llength $chain] [[lindex $chain 0] getName] [$last getName]]
        }
    }
    close $out
}

# ---------------------------------------------------------------------------
# Order by clock leaf
# ---------------------------------------------------------------------------
# Stitched by location before the tree exists, neighbours in a chain can
# hang on different leaves or gated branches, and each such step needs
# hold buffers in shift. Once the tree is built, every chain keeps its
# flops and its last flop, and the rest are taken leaf by leaf, the leaves
# in bands by their centre and the flops of a leaf by location.

# The flop or port behind a scan input, through buffers and delay cells
proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[scan_is_flop $driver]} {
            return [list flop [$driver getName]]
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# With STITCH_RECORD and ORDER_RECORD, the chains' new first and last flops
# are written to ORDER_RECORD in the form of stitch_scan_chains' report,
# each chain with its clock as STITCH_RECORD gives it, so that the record
# of the chains matches the database after the new order.
proc reorder_scan_chains {chain_count band_height report {stitch_record ""} {order_record ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {int($band_height * $dbu)}]

    set domain_of_chain {}
    if {$order_record ne ""} {
        set file [open $stitch_record]
        foreach line [split [read $file] "\n"] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^chain (\d+) +(\S+) +\d+ flops +first } $line -> number domain]} {
                close $file
                error "unparsed line in $stitch_record: $line"
            }
            dict set domain_of_chain $number $domain
        }
        close $file
        if {[dict size $domain_of_chain] != $chain_count} {
            error "$stitch_record gives [dict size $domain_of_chain] chains, not $chain_count"
        }
        set record [open $order_record w]
    }

    # Present chains
    set next_of {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set source [scan_source [[$inst findITerm SCD] getNet]]
        if {$source eq {}} {
            error "scan input of [$inst getName] comes from no flop or port"
        }
        dict set next_of $source [$inst getName]
    }

    set out [open $report w]
    set changed_steps 0
    for {set number 0} {$number < $chain_count} {incr number} {
        set chain {}
        set key [list port "scan_in\[$number\]"]
        while {[dict exists $next_of $key]} {
            set name [dict get $next_of $key]
            lappend chain [$block findInst $name]
            set key [list flop $name]
        }
        if {[llength $chain] < 2} {
            error "chain $number has [llength $chain] flops"
        }
        set head_net [[[lindex $chain 0] findITerm SCD] getNet]
        set last     [lindex $chain end]

        # Leaves in bands, flops of a leaf by location
        set leaves {}
        foreach inst [lrange $chain 0 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set keyed {}
        dict for {leaf insts} $leaves {
            set xs {}
            set ys {}
            foreach inst $insts {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set x   [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set row [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
        }
        set ordered {}
        set step 0
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set insts [scan_serpentine [dict get $leaves [lindex $item 2]] $band_height]
            if {$step % 2} {
                set insts [lreverse $insts]
            }
            lappend ordered {*}$insts
            incr step
        }
        lappend ordered $last

        # Restitch
        set previous $head_net
        set cross_leaf 0
        set previous_leaf ""
        foreach inst $ordered {
            set pin [$inst findITerm SCD]
            if {[$pin getNet] ne $previous} {
                $pin disconnect
                $pin connect $previous
                incr changed_steps
            }
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr cross_leaf
            }
            set previous_leaf $leaf
            set previous [scan_output_net $block $inst]
        }
        puts $out [format "chain %d %5d flops on %4d leaves, %4d steps between leaves" \
            $number [llength $ordered] [dict size $leaves] $cross_leaf]
        if {$order_record ne ""} {
            puts $record [format "chain %d %-10s %5d flops  first %s  last %s" \
                $number [dict get $domain_of_chain $number] [llength $ordered] \
                [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
        }
    }
    close $out
    if {$order_record ne ""} {
        close $record
    }

    # Buffers left without loads
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    puts "scan chains reordered by clock leaf: $changed_steps scan inputs moved, $removed buffers left without loads removed"
}
