# ===========================================================================
# flow_checks.tcl    Checks that stop a stage on failure
# ===========================================================================

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# OpenSTA only warns when a name matches nothing, so the warnings of
# read_sdc are captured and turned into an error.
proc read_sdc_strict {path} {
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "read_sdc $path: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $text]
    if {$unmatched > 0} {
        error "read_sdc $path: $unmatched warning(s), a constraint matches nothing"
    }
}

# Spare flops have their clock tied low, so they may be the only registers
# without a clock. Every other unclocked pin, and any line of the report
# that is not understood, fails.
proc check_constrained {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks
    }
    with_output_to_variable unclocked {check_setup -verbose -no_clock}
    set spares 0
    set others {}
    foreach line [split $unclocked "\n"] {
        if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
        if {[regexp {^\s+spare_\S+/CLK$} $line]} {
            incr spares
        } else {
            lappend others $line
        }
    }
    if {[string trim $report] ne "" || [llength $others] > 0} {
        puts $report
        puts [join $others "\n"]
        error "check_setup: the design has unconstrained or unclocked points"
    }
    puts "check_constrained: every endpoint is constrained ($spares spare flops unclocked)"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc lane_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set errors {}
    set macros [lane_macros]
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend errors "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend errors "$name has orientation [$inst getOrient]"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $macros] == 0} {
        lappend errors "no macro found"
    }
    if {[llength $errors] > 0} {
        error "illegal macros:\n  [join $errors "\n  "]"
    }
    puts "check_macros: [llength $macros] macros legal"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

proc check_supplies {args} {
    set errors {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $errors] > 0} {
        error "[llength $errors] supply pins on no net, first: [lrange $errors 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "check_supplies: every supply pin is on a net and both grids are connected"
}
