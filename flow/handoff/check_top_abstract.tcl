# ===========================================================================
# check_top_abstract.tcl    Abstract LEF of twc_top against its database
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME check_top_abstract.tcl LEF

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]
read_db [level_database twc_top]
read_lef [file join $project_root $::env(STAGE_INPUT)]

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster twc_top]
set errors {}

proc fail {message} {
    global errors
    lappend errors $message
    puts "FAIL $message"
}

proc box_text {box} {
    global dbu
    return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

if {$master eq "NULL"} {
    puts "FAIL the LEF holds no macro twc_top"
    exit 1
}
puts "database: [level_database twc_top]"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set width  [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
puts [format "%-28s %10.2f x %.2f um" "abstract size" $width $height]
puts [format "%-28s %10.2f x %.2f um" "die of the database" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "abstract size differs from the die"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "the die does not start at the origin"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every port keeps its name, direction and shapes.

set top_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    dict set top_pins [$bterm getName] [list [$bterm getIoType] [lsort -unique $shapes]]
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
puts [format "%-28s %10d" "ports of the database" [dict size $top_pins]]
dict for {name pin} $top_pins {
    if {![dict exists $view_pins $name]} {
        fail "port $name is missing from the abstract"
    } elseif {[dict get $view_pins $name] ne $pin} {
        fail "pin $name differs: [lindex [dict get $view_pins $name] 0] against [lindex $pin 0], or in its shapes"
    }
}
foreach name [dict keys $view_pins] {
    if {![dict exists $top_pins $name]} {
        fail "the abstract has a pin $name that the top lacks"
    }
}

# ---------------------------------------------------------------------------
# Pin sides and layers
# ---------------------------------------------------------------------------
# The streams sit on the south edge and the ring, clock, reset and test
# pins on the west edge, each pin touching its edge of the abstract.

set sides {}
dict for {name pin} $view_pins {
    if {$name in {VDD VSS}} continue
    set expected [expr {[regexp {^(cap|ref|dm|sum)_} $name] ? "south" : "west"}]
    set found {}
    foreach shape [lindex $pin 1] {
        lassign $shape layer x_min y_min x_max y_max
        if {$y_min == 0.0} {
            lappend found south
        } elseif {$x_min == 0.0} {
            lappend found west
        } else {
            lappend found inside
        }
        dict lappend sides $expected/$layer $name
    }
    if {[llength $found] == 0} {
        fail "pin $name has no shape"
    } elseif {[lsort -unique $found] ne $expected} {
        fail "pin $name is on [lsort -unique $found], not on the $expected edge alone"
    }
}
dict for {side_layer names} $sides {
    puts [format "%-28s %10d" "pins, $side_layer" [llength [lsort -unique $names]]]
}

foreach name {VDD VSS} {
    if {![dict exists $view_pins $name]} {
        fail "the abstract has no supply pin $name"
        continue
    }
    set layers [lsort -unique [lmap shape [lindex [dict get $view_pins $name] 1] {lindex $shape 0}]]
    puts [format "%-28s %10d shapes on %s" "supply pin $name" [llength [lindex [dict get $view_pins $name] 1]] $layers]
    if {$layers ne "TopMetal2"} {
        fail "supply pin $name is on $layers, not TopMetal2 alone"
    }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# Metal1 to TopMetal1 are closed over the whole die, and TopMetal2 holds
# the supply pins alone.

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set closed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
        fail "obstruction on $layer: [box_text $box]"
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 &&
              [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed $layer
    }
}
puts [format "%-28s %10s" "layers closed over the die" [join [lsort -unique $closed] ","]]
foreach layer $signal_layers {
    if {$layer ni $closed} {
        fail "$layer is not closed over the whole die"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $errors] > 0} {
    puts "check_top_abstract: [llength $errors] failures"
    exit 1
}
puts "check_top_abstract: pass"
