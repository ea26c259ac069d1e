# ===========================================================================
# check_top_views.tcl    Liberty views of twc_top loaded and compared in sta
# ===========================================================================
# Usage: HANDOFF_VIEWS_DIR=DIR HANDOFF_ROUTED=0|1 sta -no_init -exit check_top_views.tcl

set views_dir [file join $::env(PROJECT_ROOT) $::env(HANDOFF_VIEWS_DIR)]
set routed    $::env(HANDOFF_ROUTED)
set corners   {slow typ fast}
set insertion [dict create]
set errors    {}

proc fail {message} {
    global errors
    lappend errors $message
    puts "FAIL $message"
}

proc read_text {path} {
    if {[catch {open $path} file]} {
        puts "FAIL $path cannot be read: $file"
        exit 1
    }
    set text [read $file]
    close $file
    return $text
}

# ---------------------------------------------------------------------------
# Ports of the abstract
# ---------------------------------------------------------------------------
# The abstract holds the database's ports (check_top_abstract.tcl), so
# the Liberty pins are compared with its pins.

set lef_pins {}
foreach {match name direction} [regexp -all -inline -line {^\s*PIN (\S+)\s*\n\s*DIRECTION (\S+) ;} \
        [read_text [file join $views_dir twc_top.lef]]] {
    if {$name in {VDD VSS}} continue
    dict set lef_pins $name [string tolower $direction]
}
puts "signal pins in the abstract: [dict size $lef_pins]"
if {[dict size $lef_pins] == 0} {
    fail "the abstract has no signal pins"
}

# ---------------------------------------------------------------------------
# Clocks of the ports
# ---------------------------------------------------------------------------
# Every port with an input or output delay in the func SDC must have an arc
# from or to the clock of that delay.

set periods {}
set port_clocks {}
set sdc_text [string map {"\\\n" " "} [read_text [file join $views_dir twc_top.func.sdc]]]
foreach line [split $sdc_text "\n"] {
    if {[regexp {^create_clock } $line]} {
        if {![regexp {\-name (\S+) -period ([0-9.]+) .*\[get_ports \{(\S+)\}\]} $line -> clock period port]} {
            fail "cannot read $line"
            continue
        }
        dict set periods $clock [list $period $port]
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]} {
            fail "cannot read $line"
            continue
        }
        foreach {match ports} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
            foreach port $ports {
                dict set port_clocks $port [list $direction $clock]
            }
        }
    }
}
puts "clocks: [dict keys $periods], constrained ports: [dict size $port_clocks]"
if {[dict size $periods] == 0 || [dict size $port_clocks] == 0} {
    fail "the func SDC gives no clock or no port delay"
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Each view carries its own corner's operating point and the abstract's
# pins with their directions.

set operating_points {
    slow {1.08 125.0}
    typ  {1.20 25.0}
    fast {1.32 -40.0}
}

define_corners {*}$corners
foreach corner $corners {
    set path [file join $views_dir twc_top_$corner.lib]
    if {[catch {read_liberty -corner $corner $path} message]} {
        puts "FAIL $path does not load: $message"
        exit 1
    }
    set cell [get_lib_cells -quiet twc_top_$corner/twc_top]
    if {[llength $cell] != 1} {
        puts "FAIL $path has no cell twc_top in library twc_top_$corner"
        exit 1
    }

    # Buses are listed by bit, as in the abstract, and the supplies are
    # compared there.
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {$name in {VDD VSS} || [dict exists $lef_pins "$name\[0\]"]} continue
        dict set lib_pins $name [get_property $pin direction]
    }
    if {[lsort -stride 2 $lib_pins] ne [lsort -stride 2 $lef_pins]} {
        set missing {}
        dict for {name direction} $lef_pins {
            if {![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction} {
                lappend missing $name
            }
        }
        set extra {}
        foreach name [dict keys $lib_pins] {
            if {![dict exists $lef_pins $name]} {
                lappend extra $name
            }
        }
        fail "$path pins differ from the abstract: [llength $missing] missing or turned ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }

    set text [read_text $path]
    lassign [dict get $operating_points $corner] voltage temperature
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_voltage] ||
        ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_temperature]} {
        fail "$path gives no nominal voltage or temperature"
    } elseif {$found_voltage != $voltage || $found_temperature != $temperature} {
        fail "$path is at $found_voltage V, $found_temperature C, planned $voltage V, $temperature C"
    }

    # Views of the routed top carry a clock tree path. It is the point from
    # which write_timing_model counts the arcs, not the tree's delay to the
    # top's registers: on the release 1.1 top it read 1.829 ns for clk at
    # slow (the lanes' clock pins) and 2.103 ns at fast, with the top's
    # registers up to 5.202 and 2.208 ns behind the pin. It is therefore
    # printed and must be there, but it is not held to the corners' order,
    # and the input arcs below are not corrected by it.
    set longest 0.0
    foreach {match value} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text] {
        set longest [expr {max($longest, $value)}]
    }
    dict set insertion $corner $longest
    if {$routed && $longest <= 0.0} {
        fail "$path of the routed top has no clock insertion delay"
    }
}
puts "clock tree path, ns: $insertion"

# ---------------------------------------------------------------------------
# Top instance
# ---------------------------------------------------------------------------
# Each constrained pin is reached through a port with zero external delay
# and a 20 fF load, under ideal clocks. A path's slack then gives the arc:
# clock-to-output and setup are the period less the slack, and hold is the
# negative slack of the min path.

set netlist [file join $views_dir views_check.v]
set file [open $netlist w]
puts $file "module views_check ();\n  twc_top top ();\nendmodule"
close $file
read_verilog $netlist
link_design views_check
file delete $netlist

proc reach {pin direction} {
    set name [string map {[ _ ] {}} $pin]
    make_net $name
    make_port $name $direction
    connect_pin $name top/$pin
    connect_pin $name $name
    return [get_ports $name]
}

dict for {clock clock_source} $periods {
    lassign $clock_source period pin
    create_clock -name $clock -period $period [reach $pin input]
}
dict for {pin delay} $port_clocks {
    lassign $delay direction clock
    if {$direction eq "output"} {
        set port [reach $pin output]
        set_output_delay 0.0 -clock $clock $port
        set_load 0.020 $port
    } else {
        set_input_delay 0.0 -clock $clock [reach $pin input]
    }
}

proc slack_to {corner side target} {
    set path [find_timing_paths -scenes $corner -path_delay $side -to $target]
    if {[llength $path] != 1} {
        return {}
    }
    return [get_property $path slack]
}

# ---------------------------------------------------------------------------
# Clock-to-output
# ---------------------------------------------------------------------------
# A view written with more than one corner loaded carries the slow
# clock-to-output, so the corners must come out in order.

puts [format "\n%-20s %-9s %8s %8s %8s" "clock-to-output, ns" clock slow typ fast]
set checked 0
dict for {pin delay} $port_clocks {
    lassign $delay direction clock
    if {$direction ne "output"} continue
    set period [lindex [dict get $periods $clock] 0]
    set times {}
    foreach corner $corners {
        set slack [slack_to $corner max [get_ports [string map {[ _ ] {}} $pin]]]
        lappend times [expr {$slack eq "" ? "" : $period - $slack}]
    }
    if {"" in $times} {
        fail "$pin has no clock-to-output arc from $clock in every view"
        continue
    }
    incr checked
    if {![regexp {\[[1-9][0-9]*\]$} $pin]} {
        puts [format "%-20s %-9s %8.3f %8.3f %8.3f" $pin $clock {*}$times]
    }
    lassign $times slow typ fast
    if {!($slow > $typ && $typ > $fast)} {
        fail "$pin clock-to-output is not ordered slow > typ > fast"
    }
}
puts "outputs with an arc in every view: $checked"

# ---------------------------------------------------------------------------
# Input setup and hold
# ---------------------------------------------------------------------------

puts [format "\n%-20s %-9s %8s %8s %8s %8s" "input, ns" clock "setup s" "setup f" "hold s" "hold f"]
set checked 0
dict for {pin delay} $port_clocks {
    lassign $delay direction clock
    if {$direction ne "input"} continue
    set period [lindex [dict get $periods $clock] 0]
    set slacks {}
    foreach corner $corners {
        lappend slacks [slack_to $corner max top/$pin] [slack_to $corner min top/$pin]
    }
    if {"" in $slacks} {
        fail "$pin has no setup or hold check against $clock in every view"
        continue
    }
    incr checked
    lassign $slacks setup_slow hold_slow setup_typ hold_typ setup_fast hold_fast
    # An input's setup arc is its data delay less the clock's delay to the
    # capturing register. At the routed top the clock's delay grows faster
    # from fast to slow than a short input path does, so the arcs need not
    # order like the corners, and the register's insertion is not in the
    # view to add back. A view that holds another corner's tables gives
    # the same arcs, which is what is checked here; the clock-to-output
    # order above catches it too.
    if {$setup_slow == $setup_fast && $hold_slow == $hold_fast} {
        fail "$pin has the same setup and hold arcs at slow and at fast"
    }
    if {!$routed && !($setup_slow < $setup_fast)} {
        fail "$pin setup is not greater at slow than at fast in a view without a tree"
    }
    if {[regexp {\[[1-9][0-9]*\]$} $pin]} continue
    puts [format "%-20s %-9s %8.3f %8.3f %8.3f %8.3f" $pin $clock \
        [expr {$period - $setup_slow}] [expr {$period - $setup_fast}] \
        [expr {-$hold_slow}] [expr {-$hold_fast}]]
}
puts "inputs with arcs in every view: $checked"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $errors] > 0} {
    puts "\ncheck_top_views: [llength $errors] failures"
    exit 1
}
puts "\ncheck_top_views: pass"
