# ===========================================================================
# check_abstract.tcl    Abstract LEF against the placed lane
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME check_abstract.tcl LEF

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
read_db [file join $build_dir 7_place.odb]
read_lef [file join $project_root $::env(STAGE_INPUT)]

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster twc_lane]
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
    puts "FAIL the LEF holds no macro twc_lane"
    exit 1
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set width  [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
puts [format "%-28s %10.2f x %.2f um" "abstract size" $width $height]
puts [format "%-28s %10.2f x %.2f um" "placed lane outline" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "abstract size differs from the lane outline"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "the lane outline does not start at the origin"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every port keeps its name, direction and shapes.

set lane_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    dict set lane_pins [$bterm getName] [list [$bterm getIoType] [lsort -unique $shapes]]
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
puts [format "%-28s %10d" "ports of the placed lane" [dict size $lane_pins]]
dict for {name pin} $lane_pins {
    if {![dict exists $view_pins $name]} {
        fail "port $name is missing from the abstract"
    } elseif {[dict get $view_pins $name] ne $pin} {
        fail "pin $name differs: [lindex [dict get $view_pins $name] 0] against [lindex $pin 0], or in its shapes"
    }
}
foreach name [dict keys $view_pins] {
    if {![dict exists $lane_pins $name]} {
        fail "the abstract has a pin $name that the lane lacks"
    }
}

foreach name {VDD VSS} {
    if {![dict exists $view_pins $name]} continue
    set layers [lsort -unique [lmap shape [lindex [dict get $view_pins $name] 1] {lindex $shape 0}]]
    puts [format "%-28s %10d shapes on %s" "supply pin $name" [llength [lindex [dict get $view_pins $name] 1]] $layers]
    if {$layers ne "TopMetal1"} {
        fail "supply pin $name is on $layers, not TopMetal1 alone"
    }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# Metal1 to Metal5 are closed over the whole outline, and nothing above
# them is obstructed.

set closed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "obstruction on $layer: [box_text $box]"
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 &&
              [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed $layer
    }
}
puts [format "%-28s %10s" "layers closed over the lane" [join [lsort -unique $closed] ","]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $closed} {
        fail "$layer is not closed over the whole lane"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $errors] > 0} {
    puts "check_abstract: [llength $errors] failures"
    exit 1
}
puts "check_abstract: pass"
