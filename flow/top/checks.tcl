# ============================================================================
# checks.tcl    Flow checks that stop a twc_top stage
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# OpenSTA only warns when a pattern matches nothing, so its warning hook is
# wrapped while the SDC is read.
proc checked_read_sdc {file} {
    set ::unmatched_patterns {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::unmatched_patterns $message
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "reading $file failed: $result"
    }
    if {[llength $::unmatched_patterns]} {
        error "[llength $::unmatched_patterns] pattern(s) in $file match nothing"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
proc has_timing_check {vertex} {
    set edges [$vertex in_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} {
            set found 1
        }
    }
    $edges finish
    return $found
}

proc check_constrained {} {
    sta::worst_slack_cmd max
    set count 0
    set unused {}
    foreach pin [sta::endpoints] {
        # Unloaded outputs of the far lanes' pass registers end nothing
        if {[$pin is_driver]} continue
        # Spare flops have their clock tied low, so their pins end no path
        if {![$pin is_top_level_port] && [string match spare_* [get_full_name [$pin instance]]]} continue
        # Antenna diodes have an input pin and no timing
        if {![$pin is_top_level_port]
            && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set vertex [lindex [$pin vertices] 0]

        # A block input that its view times against no clock is unused
        # inside the block. It is listed but stops nothing here.
        if {![$pin is_top_level_port]
            && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
            && ![has_timing_check $vertex]} {
            lappend unused [get_full_name $pin]
            continue
        }

        set path [sta::vertex_worst_slack_path $vertex max]
        if {$path eq "NULL" || abs([$path slack]) >= 1e+29} {
            if {$count < 20} {
                puts "unconstrained endpoint: [get_full_name $pin]"
            }
            incr count
        }
    }
    if {[llength $unused]} {
        puts "note: [llength $unused] block input(s) unused inside the block: [lrange $unused 0 7]"
    }
    if {$count} {
        error "$count unconstrained endpoint(s)"
    }
    puts "check: every endpoint is constrained"
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
proc check_macros {{allowed {R0 MY}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $allowed} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macro: [join $faults {; }]"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
proc check_supplies {{grid_built 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] unconnected supply pin(s), first [lindex $open 0]"
    }
    if {$grid_built} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} result]} {
                error "supply net $net: $result"
            }
        }
    }
    puts "check: every supply pin is connected"
}
