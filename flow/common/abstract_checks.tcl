# ===========================================================================
# abstract_checks.tcl    Abstract LEF against its level's database
# ===========================================================================

set ::abstract_errors {}

proc abstract_fail {message} {
    lappend ::abstract_errors $message
    puts "FAIL $message"
}

proc box_text {box} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# The abstract's size against the outline, which must start at the origin
proc check_abstract_outline {master outline_name} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "%-28s %10.2f x %.2f um" "abstract size" \
        [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
    puts [format "%-28s %10.2f x %.2f um" $outline_name [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        abstract_fail "abstract size differs from the $outline_name"
    }
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        abstract_fail "the $outline_name does not start at the origin"
    }
}

# Every port keeps its name, direction and shapes. Returns the abstract's
# pins as a dict of {direction shapes}.
proc check_abstract_pins {master level} {
    set block [ord::get_db_block]
    set level_pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [box_text $box]
            }
        }
        dict set level_pins [$bterm getName] [list [$bterm getIoType] [lsort -unique $shapes]]
    }

    set view_pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_text $box]
            }
        }
        dict set view_pins [$mterm getName] [list [$mterm getIoType] [lsort -unique $shapes]]
    }

    puts [format "%-28s %10d" "pins in the abstract" [dict size $view_pins]]
    puts [format "%-28s %10d" "ports of the $level" [dict size $level_pins]]
    dict for {name pin} $level_pins {
        if {![dict exists $view_pins $name]} {
            abstract_fail "port $name is missing from the abstract"
        } elseif {[dict get $view_pins $name] ne $pin} {
            abstract_fail "pin $name differs: [lindex [dict get $view_pins $name] 0] against [lindex $pin 0], or in its shapes"
        }
    }
    foreach name [dict keys $view_pins] {
        if {![dict exists $level_pins $name]} {
            abstract_fail "the abstract has a pin $name that the $level lacks"
        }
    }
    return $view_pins
}

# Supply pins on one layer alone
proc check_abstract_supplies {view_pins layer required} {
    foreach name {VDD VSS} {
        if {![dict exists $view_pins $name]} {
            if {$required} {
                abstract_fail "the abstract has no supply pin $name"
            }
            continue
        }
        set layers [lsort -unique [lmap shape [lindex [dict get $view_pins $name] 1] {lindex $shape 0}]]
        puts [format "%-28s %10d shapes on %s" "supply pin $name" [llength [lindex [dict get $view_pins $name] 1]] $layers]
        if {$layers ne $layer} {
            abstract_fail "supply pin $name is on $layers, not $layer alone"
        }
    }
}

# The given layers closed over the whole outline, and nothing else obstructed
proc check_abstract_obstructions {master signal_layers outline_name} {
    set closed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} {
            abstract_fail "obstruction on $layer: [box_text $box]"
        } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 &&
                  [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend closed $layer
        }
    }
    puts [format "%-28s %10s" "layers closed over the $outline_name" [join [lsort -unique $closed] ","]]
    foreach layer $signal_layers {
        if {$layer ni $closed} {
            abstract_fail "$layer is not closed over the whole $outline_name"
        }
    }
}

proc abstract_verdict {name} {
    if {[llength $::abstract_errors] > 0} {
        puts "$name: [llength $::abstract_errors] failures"
        exit 1
    }
    puts "$name: pass"
}
