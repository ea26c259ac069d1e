# ===========================================================================
# check_top_abstract.tcl    Abstract LEF of twc_top against its database
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME check_top_abstract.tcl LEF

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]
source [file join $::env(PROJECT_ROOT) flow/common/abstract_checks.tcl]
read_db [level_database twc_top]
read_lef [file join $project_root $::env(STAGE_INPUT)]

set master [[ord::get_db] findMaster twc_top]

if {$master eq "NULL"} {
    puts "FAIL the LEF holds no macro twc_top"
    exit 1
}
puts "database: [level_database twc_top]"

# Outline and pins
check_abstract_outline $master die
set view_pins [check_abstract_pins $master top]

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
        abstract_fail "pin $name has no shape"
    } elseif {[lsort -unique $found] ne $expected} {
        abstract_fail "pin $name is on [lsort -unique $found], not on the $expected edge alone"
    }
}
dict for {side_layer names} $sides {
    puts [format "%-28s %10d" "pins, $side_layer" [llength [lsort -unique $names]]]
}

check_abstract_supplies $view_pins TopMetal2 1

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# Metal1 to TopMetal1 are closed over the whole die, and TopMetal2 holds
# the supply pins alone.

check_abstract_obstructions $master {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} die

abstract_verdict check_top_abstract
