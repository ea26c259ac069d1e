# ===========================================================================
# scan_chains.tcl    Trace scan chains and write the netlist
# ===========================================================================

read_db $::env(GATE_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Lane chains
# ---------------------------------------------------------------------------
# At the top the lanes are macros, so each lane chain counts with the
# length that the lane's own trace found.

set lane_chains {}
if {[info exists ::env(GATE_LANE_CHAINS)]} {
    set file [open $::env(GATE_LANE_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) inverted (\d)} $line -> chain length inverted]} {
            dict set lane_chains $chain [list $length $inverted]
        }
    }
    close $file
}

proc trace_fail {message} {
    puts "TRACE FAIL $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Scan loads of a net
# ---------------------------------------------------------------------------
# Buffers and inverters are followed. Each load found is a list of kind
# (flop, macro or port), object and polarity.

proc scan_loads {net inverted} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        set name   [$master getName]
        if {[string match sg13g2_sdf* $name] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $name]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list macro [list $inst $index] $inverted]
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

# Spare flops stand unclocked and off every chain until an ECO uses them,
# and flow/common/check_spares.tcl holds them to that.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}

set chain_count 4
set report      [open $::env(GATE_CHAINS) w]
set visited     {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        trace_fail "scan_in\[$chain\] is not a port"
    }
    set net      [$port getNet]
    set inverted 0
    set length   0
    set flops    0
    set members  {}

    while {1} {
        set loads [scan_loads $net $inverted]
        set where [expr {$net eq "NULL" ? "an unconnected pin" : "net [$net getName]"}]
        if {[llength $loads] == 0} {
            trace_fail "chain $chain is broken after $length links, at $where"
        }
        if {[llength $loads] > 1} {
            set kinds [lmap load $loads {lindex $load 0}]
            trace_fail "chain $chain forks after $length links, at $where into $kinds"
        }
        lassign [lindex $loads 0] kind object inverted

        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                trace_fail "chain $chain ends on $object"
            }
            break
        }

        if {$kind eq "flop"} {
            set name [$object getName]
            if {[dict exists $visited $name]} {
                trace_fail "chain $chain reaches $name a second time"
            }
            dict set visited $name $chain
            lappend members [list flop $name]
            incr length
            incr flops
            set net [[$object findITerm Q] getNet]
            continue
        }

        lassign $object inst index
        if {$index != $chain} {
            trace_fail "chain $chain enters [$inst getName] as chain $index"
        }
        if {![dict exists $lane_chains $index]} {
            trace_fail "chain $chain enters [$inst getName], and no lane chain length is given"
        }
        lassign [dict get $lane_chains $index] lane_length lane_inverted
        lappend members [list macro "[$inst getName] $lane_length"]
        incr length $lane_length
        set inverted [expr {$inverted ^ $lane_inverted}]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }

    puts $report "chain $chain length $length inverted $inverted flops $flops"
    foreach member $members {
        puts $report "member $chain [lindex $member 0] [lindex $member 1]"
    }
    puts "chain $chain: $length links ($flops own flops), inverted $inverted"
}

# A scan flop that is on no chain is never tested.
set unchained [expr {$scan_flops - [dict size $visited]}]
puts $report "scan_flops $scan_flops unchained $unchained"
close $report
puts "scan flops: $scan_flops, on no chain: $unchained, spare flops left out: $spare_flops"

write_verilog $::env(GATE_NETLIST)
