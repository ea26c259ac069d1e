# ===========================================================================
# flat_timing.tcl    Flat timing of the top with its four lanes
# ===========================================================================

set project [file normalize [file join [file dirname [info script]] .. ..]]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set report  $::env(FLAT_REPORT)
set basis   [expr {[info exists ::env(FLAT_BASIS)] ? $::env(FLAT_BASIS) : "routed"}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
# Not through expr: a hash such as 0e03028 reads there as the number 0.0.
set commit unknown
if {[info exists ::env(FLAT_COMMIT)]} {
    set commit $::env(FLAT_COMMIT)
}

sta::set_thread_count $threads

set failures {}
set lines    {}
set table    {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fail {text} {
    lappend ::failures $text
    note "FAIL $text"
}

proc ns {seconds} {
    return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc write_report {} {
    set out [open $::report w]
    puts $out [join $::lines \n]
    if {[llength $::failures]} {
        puts $out "\nRESULT FAIL ([llength $::failures] failure(s))"
    } else {
        puts $out "\nRESULT PASS"
    }
    close $out
    set out [open [file rootname $::report].tsv w]
    foreach row $::table { puts $out [join $row \t] }
    if {[llength $::failures]} { puts $out "result\tFAIL" } else { puts $out "result\tPASS" }
    close $out
}

# Nothing after a missing or unreadable input can be trusted.
proc stop {text} {
    fail $text
    write_report
    exit 1
}

if {$mode ni {func shift} || $corner ni {slow typ fast}} {
    stop "mode '$mode' or corner '$corner' unknown (func or shift, slow, typ or fast)"
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set corner_name {
    slow,stdcell  slow_1p08V_125C
    slow,sram     slow_1p08V_125C
    typ,stdcell   typ_1p20V_25C
    typ,sram      typ_1p20V_25C
    fast,stdcell  fast_1p32V_m40C
    fast,sram     fast_1p32V_m55C
}

set libraries [list \
    $stdcell_dir/sg13g2_stdcell_$corner_name($corner,stdcell).lib \
    $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_$corner_name($corner,sram).lib \
    $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_$corner_name($corner,sram).lib]
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
set top_spef     $::env(FLAT_TOP_SPEF)
set sdc          $project/constraints/twc_top.$mode.sdc

note "Flat timing of twc_top with four twc_lane netlists"
note "mode $mode, corner $corner, basis $basis, sources at commit $commit"
note ""
note "Inputs"
foreach file [concat $libraries [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc]] {
    if {![file readable $file]} {
        stop "input missing or unreadable: $file"
    }
    note [format "  %-19s %10d bytes  %s" \
        [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"] [file size $file] $file]
}

# A parasitics file for another design would annotate by name only where
# names happen to agree, so its design line is checked first.
proc spef_design {file} {
    set channel [open $file r]
    set design ""
    for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
    }
    close $channel
    return $design
}

foreach {file expected} [list $lane_spef twc_lane $top_spef twc_top] {
    set design [spef_design $file]
    if {$design ne $expected} {
        stop "$file is parasitics of '$design', not $expected"
    }
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

foreach file $libraries {
    read_liberty $file
}

# The lanes enter as netlists, so no twc_lane Liberty may be loaded.
if {[get_lib_cells -quiet */twc_lane] ne ""} {
    stop "a twc_lane Liberty view is loaded, so the lanes would not be timed flat"
}

if {[catch {
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design twc_top
} message]} {
    stop "netlists do not link: $message"
}

set unlinked {}
set macro_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    } elseif {[string match RM_IHPSG13_* [get_name $cell]]} {
        incr macro_count
    }
}
$iterator finish
if {[llength $unlinked]} {
    stop "[llength $unlinked] instance(s) without a Liberty cell: [lrange $unlinked 0 9]"
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || [$instance is_leaf] || [get_property $instance ref_name] ne "twc_lane"} {
        stop "$lane is not a linked twc_lane netlist"
    }
}
if {$macro_count != 16} {
    stop "found $macro_count SRAM macros, expected 16"
}
note ""
note "Netlists"
note "  [sta::network_leaf_instance_count] leaf instances, 16 SRAM macros, 4 lanes linked as netlists"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Every warning of the reader is a net or pin that the file names and the
# netlist lacks, so any warning fails the run.

proc read_parasitics {} {
    set reads [list [list $::top_spef {}]]
    foreach lane $::lanes {
        lappend reads [list $::lane_spef $lane]
    }
    foreach read $reads {
        lassign $read file path
        set options [expr {$path eq "" ? {} : [list -path $path]}]
        sta::redirect_string_begin
        set status [catch {read_spef {*}$options $file} message]
        set output [sta::redirect_string_end]
        set warnings [regexp -all -line {^(Warning|Error)} $output]
        set where [expr {$path eq "" ? "top" : $path}]
        if {$status} {
            stop "read_spef of $file at $where stopped: $message"
        }
        if {$warnings} {
            set first [lrange [split [string trim $output] \n] 0 4]
            stop "read_spef of $file at $where gave $warnings warning(s): [join $first { | }]"
        }
    }
}

read_parasitics

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC measures clock arrivals as it is read, which freezes each net's
# reduced load. The parasitics are read again so that its set_load counts.

set ::clock_tree_built 1
if {[catch {read_sdc -echo $sdc} message]} {
    stop "$sdc does not read: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

read_parasitics

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# A driver that the files do not reach is timed without its wire. Drivers
# with no load (dummy clock loads, unused buffers) carry no timing.

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

proc load_count {pin} {
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        if {[[$iterator next] is_load]} { incr loads }
    }
    $iterator finish
    return $loads
}

set drivers 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set pins [[$iterator next] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && [$pin net] ne "NULL" && [load_count $pin]} { incr drivers }
    }
    $pins finish
}
$iterator finish

set section ""
set unannotated {}
set partial {}
set stated {}
set listed {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
        set section unannotated
        dict set stated $section $count
        dict set listed $section 0
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
        set section partial
        dict set stated $section $count
        dict set listed $section 0
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
        dict incr listed $section
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [load_count $pin]} {
            lappend $section $name
        }
    } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
        continue
    } else {
        stop "annotation report line not understood: $line"
    }
}
if {[dict size $stated] != 2 || $stated ne $listed} {
    stop "annotation report incomplete: counts $stated, listed $listed"
}

proc spef_net_count {file} {
    set channel [open $file r]
    set count [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    return $count
}
set spef_nets [expr {[spef_net_count $top_spef] + 4 * [spef_net_count $lane_spef]}]
note ""
note "Parasitics"
note "  $spef_nets nets in the files (top once, lane four times), $drivers driven nets with loads"
note "  [llength $unannotated] driven net(s) without parasitics, [llength $partial] only partly annotated"
foreach name [lrange $unannotated 0 9] { note "    unannotated $name" }
foreach name [lrange $partial 0 9] { note "    partly annotated $name" }
if {[llength $unannotated] || [llength $partial]} {
    fail "[expr {[llength $unannotated] + [llength $partial]}] of $drivers driven nets not fully annotated"
}

# ---------------------------------------------------------------------------
# Overall slack
# ---------------------------------------------------------------------------

proc worst {ends} {
    set found ""
    foreach end $ends {
        if {$found eq "" || [$end slack] < [$found slack]} { set found $end }
    }
    return $found
}

proc endpoint_name {end} {
    return [get_full_name [[$end path] pin]]
}

# A miss is reported at the end, after the groups that explain it.
set timing_misses {}
note ""
note "Overall"
foreach {side label} {max setup min hold} {
    set end [worst [find_timing_paths -path_delay $side -group_path_count 1]]
    if {$end eq ""} {
        fail "no $label path in the design"
        continue
    }
    note [format "  worst %-5s %8s ns at %s" $label [ns [$end slack]] [endpoint_name $end]]
    lappend table [list overall all $label [ns [$end slack]]]
    if {[$end slack] < 0} {
        lappend timing_misses [format "worst %s slack %s ns at %s" $label [ns [$end slack]] [endpoint_name $end]]
    }
}

# ---------------------------------------------------------------------------
# Bus groups
# ---------------------------------------------------------------------------
# Each hop is one query. A hop whose pins match nothing, or that finds no
# timed path, fails, except hold from the reset pins, which the SDC drops.
# No query names a clock, because once a query has ended on ports OpenSTA
# finds no path for a later -from or -to clock.

if {$mode eq "func"} { set main_clock clk } else { set main_clock scan_clk }

# Ports, cells or pins of every pattern. A pattern that matches nothing is
# a failure of its own, so one mistyped name cannot hide in a list.
proc objects {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_$kind -quiet $pattern]
        if {$matched eq ""} {
            fail "no $kind match $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

proc lane_pins {lanes patterns} {
    set names {}
    foreach lane $lanes {
        foreach pattern $patterns { lappend names $lane/$pattern }
    }
    return [objects pins $names]
}

# Names of bits low to high of a bus
proc bit_names {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

set near {u_lane0 u_lane1}
set far  {u_lane2 u_lane3}
set hops [list \
    {capture   "pins to edge"}     1 [list -from [objects ports {cap_data[*] cap_valid cap_sol}]] \
    {capture   "edge to station"}  1 [list -from [objects cells u_edge.capture_*]] \
    {capture   "into lane"}        1 [list -through [lane_pins $lanes in_cap_*]] \
    {reference "pins to edge"}     1 [list -from [objects ports {ref_data[*] ref_valid ref_sol}]] \
    {reference "edge to station"}  1 [list -from [objects cells u_edge.reference_*]] \
    {reference "into lane"}        1 [list -through [lane_pins $lanes in_ref_*]] \
    {line      "timer to station"} 1 [list -to [objects cells u_station*/line_*]] \
    {line      "timer to pass"}    1 [list -through [lane_pins $near [bit_names thru_fwd_in 52 71]]] \
    {line      "into lane"}        1 [list -through [lane_pins $lanes in_line_*]] \
    {map       "out of lane"}      1 [list -through [lane_pins $lanes out_dm_*]] \
    {map       "station to edge"}  1 [list -from [objects cells u_station*/dm_*]] \
    {map       "edge to pins"}     1 [list -to [objects ports {dm_data[*] dm_valid dm_sol}]] \
    {results   "out of lane"}      1 [list -through [lane_pins $lanes out_res_*]] \
    {results   "station to merge"} 1 [list -from [objects cells u_station*/res_*]] \
    {results   "summary to pins"}  1 [list -to [objects ports {sum_data[*] sum_valid sum_sol}]] \
    {pass      "forward in"}       1 [list -through [lane_pins $near thru_fwd_in*]] \
    {pass      "forward out"}      1 [list -through [lane_pins $near thru_fwd_out*]] \
    {pass      "return in"}        1 [list -through [lane_pins $near thru_ret_in*]] \
    {pass      "return out"}       1 [list -through [lane_pins $near thru_ret_out*]] \
    {ring      "pins in"}          1 [list -from [objects ports {ring_in_data[*] ring_in_frame}]] \
    {ring      "stop to stop"}     1 [list -through [lane_pins $lanes {ring_in_* ring_out_*}]] \
    {ring      "pins out"}         1 [list -to [objects ports {ring_out_data[*] ring_out_frame}]] \
    {resets    "pins"}             0 [list -from [objects ports {rst_n ring_rst_n}]] \
    {resets    "top synchronizers"} 1 [list -from [objects cells u_reset.*]] \
    {scan      "pins in"}          1 [list -from [objects ports {scan_in[*]}]] \
    {scan      "lane chains"}      1 [list -through [lane_pins $lanes {scan_in* scan_out*}]] \
    {scan      "pins out"}         1 [list -to [objects ports {scan_out[*]}]] \
    {clocks    "top to lane"}      1 [list -through [lane_pins $near {in_* thru_fwd_in*}]] \
    {clocks    "lane to top"}      1 [list -through [lane_pins $near {out_* thru_ret_out*}]] \
    {clocks    "lane to lane"}     1 [list -through [lane_pins $far {in_* out_*}]] \
    {clocks    "ring stops"}       1 [list -through [lane_pins $lanes {ring_in_* ring_out_*}]] \
]
if {$mode eq "shift"} {
    lappend hops {scan "enable"} 1 [list -from [objects ports scan_en]]
}

# Data pins of a path, from its start point on, without the clock network
proc data_pins {end} {
    set pins [lreverse [[$end path] pins]]
    set first [lsearch -exact $pins [[[$end path] start_path] pin]]
    return [lrange $pins [expr {max($first, 0)}] end]
}

# Repeaters and delay cells of the top on a path, by instance
proc top_cells {end} {
    set found {}
    foreach pin [data_pins $end] {
        set instance [$pin instance]
        if {$instance eq "NULL"} continue
        set name [get_full_name $instance]
        if {[regexp {^u_lane[0-3]/} $name]} continue
        set cell [get_property $instance ref_name]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            dict set found $name repeater
        } elseif {[regexp {^sg13g2_dly} $cell]} {
            dict set found $name delay
        }
    }
    return $found
}

note ""
note "Bus groups (slack in ns, worst path per endpoint, top-level repeaters and delay cells on those paths)"
note [format "  %-10s %-18s %9s %6s %9s %6s %6s %6s %6s %9s %9s" \
    group hop setup ends hold ends rep max dly "skew min" "skew max"]
set group_worst {}
foreach {key hold_required query} $hops {
    lassign $key group hop
    set empty 0
    foreach item $query {
        if {[string match -* $item]} continue
        if {$item eq ""} {
            fail "$group, $hop: a pin, port or cell pattern matches nothing"
            set empty 1
        }
    }
    if {$empty} continue

    set row [list $group $hop]
    set repeaters {}
    set delays {}
    set series 0
    set skews {}
    foreach {side label} {max setup min hold} {
        set ends [find_timing_paths {*}$query -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        set end [worst $ends]
        if {$end eq ""} {
            if {$side eq "max" || $hold_required} {
                fail "$group, $hop: no $label path"
            }
            lappend row - 0
            continue
        }
        lappend row [ns [$end slack]] [llength $ends]
        dict lappend group_worst $group,$label [$end slack]
        if {$side eq "max"} {
            foreach path_end $ends {
                set cells [top_cells $path_end]
                dict for {name kind} $cells {
                    if {$kind eq "repeater"} { dict set repeaters $name 1 } else { dict set delays $name 1 }
                }
                set series [expr {max($series, [llength [dict keys $cells]])}]
                set start [[[$path_end path] start_path] pin]
                if {[$path_end is_check] && ![$start is_top_level_port]} { lappend skews [$path_end clk_skew] }
            }
        }
    }
    set skew_min [expr {[llength $skews] ? [ns [tcl::mathfunc::min {*}$skews]] : "-"}]
    set skew_max [expr {[llength $skews] ? [ns [tcl::mathfunc::max {*}$skews]] : "-"}]
    lassign $row - - setup setup_ends hold hold_ends
    note [format "  %-10s %-18s %9s %6s %9s %6s %6d %6d %6d %9s %9s" $group $hop \
        $setup $setup_ends $hold $hold_ends [dict size $repeaters] $series [dict size $delays] $skew_min $skew_max]
    lappend table [list hop "$group/$hop" $setup $hold $setup_ends $hold_ends \
        [dict size $repeaters] $series [dict size $delays] $skew_min $skew_max]
}

note ""
note "Group worst (ns)"
foreach group {capture reference line map results pass ring resets scan clocks} {
    set cells {}
    foreach label {setup hold} {
        if {[dict exists $group_worst $group,$label]} {
            lappend cells [ns [tcl::mathfunc::min {*}[dict get $group_worst $group,$label]]]
        } else {
            lappend cells -
        }
    }
    note [format "  %-10s setup %9s  hold %9s" $group {*}$cells]
    lappend table [list group $group {*}$cells]
}

# ---------------------------------------------------------------------------
# Clock arrival at the registers
# ---------------------------------------------------------------------------
# The mean of the early and late arrival at each flip-flop clock pin, which
# is what the port budgets count from. SRAMs and clock gates are left out.

set arrivals {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    if {![regexp {^sg13g2_s?df} [get_property $instance ref_name]]} continue
    set pin [$instance find_pin CLK]
    if {$pin eq "NULL"} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    set level top
    regexp {^(u_lane[0-3])/} [get_full_name $instance] -> level
    dict lappend arrivals "$level [get_name [lindex $clocks 0]]" [expr {($late + $early) / 2.0}]
}
$iterator finish

note ""
note "Register clock arrival, mean of early and late (ns)"
note [format "  %-8s %-9s %9s %8s %8s %8s" level clock registers min mean max]
set arrival_mean {}
foreach level [concat top $lanes] {
    foreach clock [list $main_clock ring_clk] {
        if {![dict exists $arrivals "$level $clock"]} {
            fail "no flip-flop of $level is clocked by $clock"
            continue
        }
        set values [dict get $arrivals "$level $clock"]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set arrival_mean $level $clock $mean
        note [format "  %-8s %-9s %9d %8.3f %8.3f %8.3f" $level $clock [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        lappend table [list arrival $level $clock [format %.3f $mean]]
    }
}

# The SDC counts the top's port delays from the register nearest the mean of
# every register that it sees. Flat, that mean takes in the lanes, so the
# port hops are offset by the difference against the top's own sign-off.
note ""
note "Reference of the top's port delays"
foreach clock [list $main_clock ring_clk] {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        fail "the SDC chose [llength $chosen] reference pins for $clock"
        continue
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set top_mean [dict get $arrival_mean top $clock]
    note [format "  %-9s %s at %.3f ns, top registers %.3f ns, offset %+.3f ns" \
        $clock [get_full_name $pin] $arrival $top_mean [expr {$top_mean - $arrival}]]
    lappend table [list reference $clock [get_full_name $pin] [format %.3f $arrival] [format %.3f $top_mean]]
}

# ---------------------------------------------------------------------------
# Delays outside the lane pins
# ---------------------------------------------------------------------------
# Each lane pin is given the delay that the top and the other lanes leave
# outside it, counted from the lane's own mean register arrival as its
# budget is. An input's figure is the arrival at the first cell inside the
# lane. An output's is the time before the next edge that the outside
# needs, less the uncertainty that the lane's own SDC adds again.

set setup_uncertainty 0.30
set hold_uncertainty  0.05

proc late_arrival {pin} {
    set found {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend found $value }
    }
    return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

proc early_arrival {pin} {
    set found {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend found $value }
    }
    return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

# The lane and the leaf pin where a path crosses a lane edge: the first pin
# inside the lane for an input, the last one for an output.
proc crossing {end direction} {
    set pins [data_pins $end]
    set lanes {}
    foreach pin $pins {
        set lane ""
        regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane
        lappend lanes $lane
    }
    if {$direction eq "in"} {
        set lane [lindex $lanes end]
        if {$lane eq ""} { return {} }
        for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
            if {[lindex $lanes [expr {$index - 1}]] ne $lane} break
        }
        return [list $lane [lindex $pins $index]]
    }
    set lane [lindex $lanes 0]
    if {$lane eq ""} { return {} }
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        if {[lindex $lanes [expr {$index + 1}]] ne $lane} break
    }
    return [list $lane [lindex $pins $index]]
}

# Budgets as the lane's sign-off configuration holds them. Each entry keeps
# its modes, and for a mode the first entry that names the pins and gives
# the figure binds, as in sign-off. A figure or mode list that does not
# read fails the run rather than drop the entry.
proc lane_budgets {file} {
    set entries {}
    set entry ""
    set channel [open $file r]
    set number 0
    foreach line [concat [split [read $channel] \n] {{[end]}}] {
        incr number
        if {[regexp {^\s*\[} $line]} {
            if {$entry ne "" && [dict exists $entry name] && [dict exists $entry figures]} {
                lappend entries $entry
            }
            set entry [expr {[regexp {^\[\[timing\.port\]\]} $line] ? [dict create modes {}] : ""}]
            continue
        }
        if {$entry eq ""} continue
        if {[regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
            dict set entry name $name
        } elseif {[regexp {^modes\s*=} $line]} {
            if {![regexp {^modes\s*=\s*\[((\s*"[a-z]+"\s*,?)+)\]\s*$} $line -> list]} {
                stop "$file:$number: modes not understood: $line"
            }
            dict set entry modes [regexp -all -inline {[a-z]+} $list]
        } elseif {[regexp {^(input|output)_ns\s*=} $line]} {
            if {![regexp {^(input|output)_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*$} $line -> kind low high]} {
                stop "$file:$number: budget not understood: $line"
            }
            dict set entry figures [list $low $high]
        }
    }
    close $channel
    return $entries
}

proc budget_for {entries name mode} {
    foreach entry $entries {
        set modes [dict get $entry modes]
        if {[dict get $entry name] eq $name && ($modes eq "" || $mode in $modes)} {
            return [dict get $entry figures]
        }
    }
    return ""
}

set budget_file $project/signoff/twc_lane.toml
if {[info exists ::env(FLAT_LANE_BUDGETS)]} {
    set budget_file $::env(FLAT_LANE_BUDGETS)
}
if {![file readable $budget_file]} {
    stop "lane budgets missing: $budget_file"
}
set budgets [lane_budgets $budget_file]

set classes [list \
    in_*          in_*          in  $main_clock \
    thru_fwd_in*  thru_fwd_in*  in  $main_clock \
    thru_ret_in*  thru_ret_in*  in  $main_clock \
    out_*         out_*         out $main_clock \
    thru_fwd_out* thru_fwd_out* out $main_clock \
    thru_ret_out* thru_ret_out* out $main_clock \
    ring_in_*     ring_in_*     in  ring_clk \
    ring_out_*    ring_out_*    out ring_clk \
    {scan_in[0] scan_in[1] scan_in[2]}    scan_in*  in  $main_clock \
    {scan_out[0] scan_out[1] scan_out[2]} scan_out* out $main_clock \
    {scan_in[3]}  scan_in*      in  ring_clk \
    {scan_out[3]} scan_out*     out ring_clk \
]

# scan_en is held low in functional mode and moves only while shifting.
if {$mode eq "shift"} {
    lappend classes scan_en scan_en in $main_clock
}

set budget_misses {}
note ""
note "Outside delay at the lane pins (ns, against the lane's mean register arrival, $mode budgets)"
note [format "  %-36s %-9s %5s %8s %8s %8s %8s %7s  %s" pins clock paths max min budget min covered "worst crossing"]
foreach {patterns budget_name direction clock} $classes {
    set budget [budget_for $budgets $budget_name $mode]
    if {$budget eq ""} {
        fail "no $mode budget for $budget_name in $budget_file"
        continue
    }
    lassign $budget budget_min budget_max
    set period [get_property [get_clocks $clock] period]
    set worst_max ""
    set worst_min ""
    set worst_pin ""
    set lane_pin_list [lane_pins $lanes $patterns]
    if {$lane_pin_list eq ""} {
        fail "lane pins $patterns match nothing"
        continue
    }
    set count 0
    foreach side {max min} {
        # Path ends do not outlive the next timing query, so each is read out
        # before any arrival is asked for.
        set crossings {}
        foreach end [find_timing_paths -through $lane_pin_list -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
            set place [crossing $end $direction]
            if {[llength $place]} {
                lappend crossings [list {*}$place [expr {[$end slack] * 1e9}]]
            }
        }
        foreach item $crossings {
            lassign $item lane pin slack
            set reference [dict get $arrival_mean $lane $clock]
            if {$direction eq "in" && $side eq "max"} {
                set arrival [late_arrival $pin]
                if {$arrival eq ""} continue
                set value [expr {$arrival - $reference}]
            } elseif {$direction eq "in"} {
                set arrival [early_arrival $pin]
                if {$arrival eq ""} continue
                set value [expr {$arrival - $reference}]
            } elseif {$side eq "max"} {
                set arrival [late_arrival $pin]
                if {$arrival eq ""} continue
                set value [expr {$period + $reference - $setup_uncertainty - ($arrival + $slack)}]
            } else {
                set arrival [early_arrival $pin]
                if {$arrival eq ""} continue
                set value [expr {$reference + $hold_uncertainty - ($arrival - $slack)}]
            }
            incr count
            if {$side eq "max" && ($worst_max eq "" || $value > $worst_max)} {
                set worst_max $value
                set worst_pin [get_full_name $pin]
            }
            if {$side eq "min" && ($worst_min eq "" || $value < $worst_min)} {
                set worst_min $value
            }
        }
    }
    if {$worst_max eq "" || $worst_min eq ""} {
        fail "lane pins $patterns: no timed path crosses them"
        continue
    }
    set covered [expr {$worst_max <= $budget_max && $worst_min >= $budget_min ? "yes" : "no"}]
    note [format "  %-36s %-9s %5d %8.3f %8.3f %8.1f %8.1f %7s  %s" [join $patterns] $clock $count \
        $worst_max $worst_min $budget_max $budget_min $covered $worst_pin]
    lappend table [list budget [join $patterns] $clock $count [format %.3f $worst_max] [format %.3f $worst_min] \
        $budget_max $budget_min $covered]
    if {$covered ne "yes"} {
        lappend budget_misses [format "lane pins %s outside their %s budget: %.3f, %.3f ns against %s, %s ns" \
            [join $patterns] $mode $worst_min $worst_max $budget_min $budget_max]
    }
}

note ""
foreach miss [concat $budget_misses $timing_misses] {
    fail $miss
}

write_report
exit [expr {[llength $failures] ? 1 : 0}]
