# ============================================================================
# clocks.tcl    Clock arrivals at the lanes and their port flops
# ============================================================================

# ----------------------------------------------------------------------------
# Lane insertion delay
# ----------------------------------------------------------------------------
# The lane's Liberty view carries its own tree as min and max clock tree
# path arcs on each clock pin: the min path is the early clock of the
# lane's SRAMs, and the max path the latest register.
#
# The lane's mean register insertion from its clock pin at one corner, from
# the file that the lane writes beside each view. The lane's port budgets
# count from that mean, so the top's flops at the lane hops are balanced to
# it and not to the view's max_clock_tree_path, the latest register.
proc lane_mean_insertion {file pin} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+)$} $line -> name value]} {
            error "unparsed line in $file: $line"
        }
        if {$name eq $pin} {
            return $value
        }
    }
    error "$file gives no mean insertion for $pin"
}

# ----------------------------------------------------------------------------
# Flops that exchange data with the lanes
# ----------------------------------------------------------------------------
# Buffers and inverters on the way are passed through, so that the register
# at either end of a top-level hop is found.
proc is_register {inst} {
    return [string match "sg13g2_*df*" [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc register_drivers {net {depth 0}} {
    set found {}
    if {$depth > 20} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend found {*}[register_drivers [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc register_loads {net {depth 0}} {
    set found {}
    if {$depth > 20} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[register_loads [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc lane_port_registers {clock} {
    set clocked {}
    # Keyed by database name, valued by the timer's name
    foreach cell [all_registers -clock $clock -cells] {
        dict set clocked [[sta::sta_to_db_inst $cell] getName] [get_full_name $cell]
    }
    set registers {}
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        foreach iterm [[[ord::get_db_block] findInst $lane] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set found [register_drivers $net]
            } elseif {[$iterm isOutputSignal]} {
                set found [register_loads $net]
            } else {
                continue
            }
            foreach inst $found {
                if {[dict exists $clocked [$inst getName]]} {
                    dict set registers [dict get $clocked [$inst getName]] 1
                }
            }
        }
    }
    return [lsort [dict keys $registers]]
}

# ----------------------------------------------------------------------------
# Arrival report
# ----------------------------------------------------------------------------
# Late arrivals are taken at the slow corner and early ones at the fast
# corner. A lane's registers see its pin arrival plus its insertion delay.
proc pin_arrival {pin min_max} {
    # Arrivals exist only once a timing update has run
    sta::worst_slack_cmd $min_max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        error "no clock arrives at $pin"
    }
    return [expr {[$path arrival] * 1e9}]
}

proc mean_arrival {pins min_max} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin $min_max]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc report_lane_clocks {file} {
    set out [open $file w]
    puts $out "Lane registers: pin arrival plus the lane's mean register insertion"
    puts $out [format "%-34s %9s %9s %9s %9s" pin "late ns" "ins slow" "early ns" "ins fast"]
    set summary {}
    foreach clock {clk ring_clk} {
        set slow_insertion [lane_mean_insertion $::env(LANE_CLOCKS_SLOW) $clock]
        set fast_insertion [lane_mean_insertion $::env(LANE_CLOCKS_FAST) $clock]
        set late {}
        set early {}
        foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
            set pin $lane/$clock
            set max [pin_arrival $pin max]
            set min [pin_arrival $pin min]
            puts $out [format "%-34s %9.3f %9.3f %9.3f %9.3f" $pin $max $slow_insertion $min $fast_insertion]
            lappend late [expr {$max + $slow_insertion}]
            lappend early [expr {$min + $fast_insertion}]
        }
        lappend summary [format "%s: lane registers (pin plus insertion) late %.3f to %.3f ns, early %.3f to %.3f ns" \
            $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }

    # Top flops at both ends of the lane hops
    puts $out ""
    foreach clock {clk ring_clk} {
        set registers [lane_port_registers $clock]
        if {![llength $registers]} {
            close $out
            error "no top $clock flop exchanges data with a lane"
        }
        set late {}
        set early {}
        foreach name $registers {
            set max [pin_arrival $name/CLK max]
            set min [pin_arrival $name/CLK min]
            lappend late $max
            lappend early $min
            puts $out [format "%-34s %9.3f %9s %9.3f   %s" $name/CLK $max "" $min $clock]
        }
        lappend summary [format "%s: %d top flops at lane hops, late %.3f to %.3f ns, early %.3f to %.3f ns" \
            $clock [llength $registers] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    close $out
    foreach line $summary {
        puts $line
    }
}
