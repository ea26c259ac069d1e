# ===========================================================================
# check_views.tcl    Lane Liberty views loaded and compared in sta
# ===========================================================================
# Usage: LANE_VIEWS_DIR=DIR sta -no_init -exit check_views.tcl

set views_dir [file join $::env(PROJECT_ROOT) $::env(LANE_VIEWS_DIR)]
set corners   {slow typ fast}
set routed    [expr {[info exists ::env(LANE_VIEWS_ROUTED)] && $::env(LANE_VIEWS_ROUTED)}]
set insertion [dict create]
set errors    {}

proc fail {message} {
    global errors
    lappend errors $message
    puts "FAIL $message"
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Each view carries its own corner's operating point.

set operating_points {
    slow {1.08 125.0}
    typ  {1.20 25.0}
    fast {1.32 -40.0}
}

define_corners {*}$corners
foreach corner $corners {
    set path [file join $views_dir twc_lane_$corner.lib]
    if {[catch {read_liberty -corner $corner $path} message]} {
        puts "FAIL $path does not load: $message"
        exit 1
    }
    if {[llength [get_lib_cells -quiet twc_lane_$corner/twc_lane]] != 1} {
        fail "$path has no cell twc_lane in library twc_lane_$corner"
    }

    set file [open $path]
    set text [read $file]
    close $file
    lassign [dict get $operating_points $corner] voltage temperature
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_voltage] ||
        ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_temperature]} {
        fail "$path gives no nominal voltage or temperature"
    } elseif {$found_voltage != $voltage || $found_temperature != $temperature} {
        fail "$path is at $found_voltage V, $found_temperature C, planned $voltage V, $temperature C"
    }
    set tree_paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text]
    if {[llength $tree_paths] == 0} {
        fail "$path has no clock tree path"
    }
    # Views of the placed lane carry no insertion delay, and views of the
    # routed lane carry the tree's, which must order like the corners.
    set longest 0.0
    foreach {match value} $tree_paths {
        if {!$routed && $value != 0.0} {
            fail "$path has a clock tree path of $value ns"
        }
        set longest [expr {max($longest, $value)}]
    }
    dict set insertion $corner $longest
    if {$routed && $longest <= 0.0} {
        fail "$path of the routed lane has no clock insertion delay"
    }
}
if {$routed && !([dict get $insertion slow] > [dict get $insertion typ] &&
                 [dict get $insertion typ] > [dict get $insertion fast])} {
    fail "clock insertion is not ordered slow > typ > fast: $insertion"
}

# ---------------------------------------------------------------------------
# Lane instance
# ---------------------------------------------------------------------------
# Each sampled pin is reached through a port with zero external delay and
# the lane's 20 fF output load, under ideal clocks. A path's slack then
# gives the arc: clock-to-output and setup are the period less the slack,
# and hold is the negative slack of the min path.

set outputs {out_dm_data[0] out_dm_valid out_res_count[10] thru_fwd_out[0] thru_ret_out[0] ring_out_data[0]}
set inputs  {in_cap_data[0] in_line_start in_ref_prev[0] thru_fwd_in[0] thru_ret_in[0] ring_in_frame}
set periods {clk 10.0 ring_clk 40.0}

set netlist [file join $views_dir views_check.v]
set file [open $netlist w]
puts $file "module views_check ();\n  twc_lane lane ();\nendmodule"
close $file
read_verilog $netlist
link_design views_check

proc reach {pin direction} {
    set name [string map {[ _ ] {}} $pin]
    make_net $name
    make_port $name $direction
    connect_pin $name lane/$pin
    connect_pin $name $name
    return [get_ports $name]
}

proc related_clock {pin} {
    return [expr {[string match ring_* $pin] ? "ring_clk" : "clk"}]
}

dict for {clock period} $periods {
    create_clock -name $clock -period $period [reach $clock input]
}
foreach pin $outputs {
    set port [reach $pin output]
    set_output_delay 0.0 -clock [related_clock $pin] $port
    set_load 0.020 $port
}
foreach pin $inputs {
    set_input_delay 0.0 -clock [related_clock $pin] [reach $pin input]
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
foreach pin $outputs {
    set clock  [related_clock $pin]
    set period [dict get $periods $clock]
    set times {}
    foreach corner $corners {
        set slack [slack_to $corner max [get_ports [string map {[ _ ] {}} $pin]]]
        lappend times [expr {$slack eq "" ? "" : $period - $slack}]
    }
    if {"" in $times} {
        fail "$pin has no clock-to-output path in every view"
        continue
    }
    puts [format "%-20s %-9s %8.3f %8.3f %8.3f" $pin $clock {*}$times]
    lassign $times slow typ fast
    if {!($slow > $typ && $typ > $fast)} {
        fail "$pin clock-to-output is not ordered slow > typ > fast"
    }
}

# ---------------------------------------------------------------------------
# Input setup and hold
# ---------------------------------------------------------------------------

puts [format "\n%-20s %-9s %8s %8s %8s %8s" "input, ns" clock "setup s" "setup f" "hold s" "hold f"]
foreach pin $inputs {
    set clock  [related_clock $pin]
    set period [dict get $periods $clock]
    set setup_slow [slack_to slow max lane/$pin]
    set setup_fast [slack_to fast max lane/$pin]
    set hold_slow  [slack_to slow min lane/$pin]
    set hold_fast  [slack_to fast min lane/$pin]
    if {"" in [list $setup_slow $setup_fast $hold_slow $hold_fast]} {
        fail "$pin has no setup or hold check in the slow and fast views"
        continue
    }
    puts [format "%-20s %-9s %8.3f %8.3f %8.3f %8.3f" $pin $clock \
        [expr {$period - $setup_slow}] [expr {$period - $setup_fast}] \
        [expr {-$hold_slow}] [expr {-$hold_fast}]]
    # The routed lane's setup arcs are net of its insertion delay, which
    # grows faster with the corner than the short input paths do, so the
    # data path is compared with the insertion added back.
    set data_slow [expr {$period - $setup_slow + ($routed ? [dict get $insertion slow] : 0.0)}]
    set data_fast [expr {$period - $setup_fast + ($routed ? [dict get $insertion fast] : 0.0)}]
    if {!($data_slow > $data_fast)} {
        fail "$pin setup is not greater at slow than at fast"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $errors] > 0} {
    puts "\ncheck_views: [llength $errors] failures"
    exit 1
}
puts "\ncheck_views: pass"
