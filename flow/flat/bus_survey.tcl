# ===========================================================================
# bus_survey.tcl    Repeaters, lengths and layers of the top's buses
# ===========================================================================

set database $::env(FLAT_TOP_DB)
set report   $::env(FLAT_SURVEY)

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures {}
set lines {}
proc note {text} {
    lappend ::lines $text
    puts $text
}

# ---------------------------------------------------------------------------
# Tracing through repeaters
# ---------------------------------------------------------------------------
# A hop of a bus runs from one register, lane pin or port to the next. The
# top's buffers, inverters and delay cells on the way are counted, and any
# other cell ends the trace.

proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} { return lane }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} { return repeater }
    if {[regexp {^sg13g2_dly} $master]} { return delay }
    if {[regexp {^sg13g2_s?df} $master]} { return register }
    return logic
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
        if {[[$object getInst] isBlock]} {
            set box [$object getBBox]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Follows a net forward to its loads. Returns {{end_object cells nets} ...}
proc forward {net cells nets} {
    set found {}
    lappend nets $net
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} { lappend found [list $term $cells $nets] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set what [kind $inst]
        if {$what in {repeater delay}} {
            set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend found {*}[forward [$output getNet] [concat $cells [list $inst]] $nets]
            }
        } else {
            lappend found [list $iterm $cells $nets]
        }
    }
    return $found
}

# Follows a net back to its driver. Returns {start_object cells nets}
proc backward {net cells nets} {
    set nets [linsert $nets 0 $net]
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list $term $cells $nets] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[kind $inst] in {repeater delay}} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [backward [$input getNet] [linsert $cells 0 $inst] $nets]
            }
        }
        return [list $iterm $cells $nets]
    }
    return [list "" $cells $nets]
}

proc name {object} {
    if {$object eq ""} { return none }
    if {[string match *dbBTerm* $object]} { return [$object getName] }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc add_length {name layer length} {
    upvar $name lengths
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
}

# Length of a net by layer in um, from its wires once routed and from its
# global-route guides before. A guide is a run of routing cells, so its
# length is its long side less its short side, and a lone cell (a via) is 0.
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # Each run between two points of one path is a wire on the decoder's
        # current layer, and a via carries the path on from its point.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last ""
        set last_layer ""
        while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set last ""
            } elseif {$step in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set last_layer via
            } elseif {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [[$decoder getLayer] getName]
                if {$last ne "" && $last_layer in [list $layer via]} {
                    set long [expr {(abs([lindex $point 0] - [lindex $last 0]) \
                                   + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
                    add_length lengths $layer $long
                }
                set last $point
                set last_layer $layer
            }
        }
        return [list routed $lengths]
    }
    set guides [$net getGuides]
    if {![llength $guides]} { return [list none {}] }
    foreach guide $guides {
        set box [$guide getBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set long [expr {abs($width - $height) / double($::dbu)}]
        add_length lengths [[$guide getLayer] getName] $long
    }
    return [list guides $lengths]
}

# ---------------------------------------------------------------------------
# Hops
# ---------------------------------------------------------------------------

proc lane_terms {lanes patterns} {
    set found {}
    foreach lane $lanes {
        set inst [$::block findInst $lane]
        if {$inst eq "NULL"} {
            lappend ::failures "no instance $lane in $::database"
            note "FAIL no instance $lane in $::database"
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            foreach pattern $patterns {
                if {[string match $pattern [[$iterm getMTerm] getName]]} {
                    lappend found $iterm
                    break
                }
            }
        }
    }
    return $found
}

proc port_terms {pattern} {
    return [lmap term [$::block getBTerms] { expr {[string match $pattern [$term getName]] ? $term : [continue]} }]
}

proc register_outputs {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[kind $inst] eq "register" && [string match $pattern [$inst getName]]} {
            set q [$inst findITerm Q]
            if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend found $q }
        }
    }
    return $found
}

# Names of bits low to high of a bus, for string match
proc bit_names {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\\\[$bit\\\]" }
    return $names
}

proc register_inputs {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[kind $inst] eq "register" && [string match $pattern [$inst getName]]} {
            set d [$inst findITerm D]
            if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend found $d }
        }
    }
    return $found
}

set all {u_lane0 u_lane1 u_lane2 u_lane3}
set near {u_lane0 u_lane1}
set far {u_lane2 u_lane3}

# {bus hop direction starts}: forward hops start at drivers, backward hops
# at the lane pins that they feed.
set hops [list \
    capture   "pins to edge"       forward  [concat [port_terms cap_*]] \
    capture   "edge to station"    forward  [register_outputs u_edge.capture_*] \
    capture   "into lane"          backward [lane_terms $all in_cap_*] \
    reference "pins to edge"       forward  [port_terms ref_*] \
    reference "edge to station"    forward  [register_outputs u_edge.reference_*] \
    reference "into lane"          backward [lane_terms $all in_ref_*] \
    line      "timer to station"   backward [register_inputs u_station*/line_*] \
    line      "timer to pass"      backward [lane_terms $near [bit_names thru_fwd_in 52 71]] \
    line      "into lane"          backward [lane_terms $all in_line_*] \
    map       "out of lane"        forward  [lane_terms $all out_dm_*] \
    map       "station to edge"    forward  [register_outputs u_station*/dm_*] \
    map       "pass to edge"       forward  [lane_terms $near {thru_ret_out*}] \
    map       "edge to pins"       backward [port_terms dm_*] \
    results   "out of lane"        forward  [lane_terms $all out_res_*] \
    results   "station to summary" forward  [register_outputs u_station*/res_*] \
    results   "summary to pins"    backward [port_terms sum_*] \
    pass      "band to pass"       backward [lane_terms $near thru_fwd_in*] \
    pass      "straight hop"       forward  [lane_terms $near thru_fwd_out*] \
    pass      "return hop"         backward [lane_terms $near thru_ret_in*] \
    ring      "pins in"            forward  [port_terms ring_in_*] \
    ring      "stop to stop"       backward [lane_terms $all ring_in_*] \
    ring      "lane 3 to top"      forward  [lane_terms u_lane3 ring_out_*] \
    ring      "pins out"           backward [port_terms ring_out_*] \
    resets    "pins to lanes"      backward [lane_terms $all *rst_n] \
    scan      "chains"             backward [lane_terms $all scan_in*] \
    scan      "pins out"           backward [port_terms scan_out*] \
    clocks    "to lanes"           backward [lane_terms $all *clk] \
]

note "Bus survey of $database"
note ""
note [format "%-10s %-19s %5s %5s %5s %5s %5s %8s  %s" bus hop ends nets rep dly max "span um" "source: um by layer"]
foreach {bus hop direction starts} $hops {
    if {![llength $starts]} {
        lappend failures "$bus, $hop: no pin, port or register matches"
        note "FAIL $bus, $hop: no pin, port or register matches"
        continue
    }
    set traces {}
    foreach start $starts {
        set net [$start getNet]
        if {$direction eq "forward"} {
            foreach trace [forward $net {} {}] {
                lappend traces [list $start {*}$trace]
            }
        } else {
            lassign [backward $net {} {}] source cells nets
            lappend traces [list $source $start $cells $nets]
        }
    }
    set cells {}
    set nets {}
    set series 0
    set span 0
    foreach trace $traces {
        lassign $trace from to trace_cells trace_nets
        foreach cell $trace_cells { dict set cells [$cell getName] [kind $cell] }
        foreach net $trace_nets { dict set nets [$net getName] $net }
        set series [expr {max($series, [llength $trace_cells])}]
        if {$from ne "" && $to ne ""} {
            lassign [location $from] x1 y1
            lassign [location $to] x2 y2
            set span [expr {max($span, abs($x1 - $x2) + abs($y1 - $y2))}]
        }
    }
    set repeaters [llength [lmap {name what} $cells { expr {$what eq "repeater" ? $name : [continue]} }]]
    set delays [llength [lmap {name what} $cells { expr {$what eq "delay" ? $name : [continue]} }]]
    set layers {}
    set sources {}
    dict for {name net} $nets {
        lassign [layer_lengths $net] source lengths
        dict set sources $source 1
        dict for {layer length} $lengths {
            add_length layers $layer $length
        }
    }
    set layer_text [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] { expr {$length < 0.5 ? [continue] : [format "%s %.0f" $layer $length]} }] ", "]
    set source_text [join [lsort [dict keys $sources]] "+"]
    if {$layer_text eq ""} { set layer_text "no wires or guides" }
    set layer_text "$source_text: $layer_text"
    note [format "%-10s %-19s %5d %5d %5d %5d %5d %8.0f  %s" $bus $hop [llength $traces] [dict size $nets] \
        $repeaters $delays $series $span $layer_text]
}

set out [open $report w]
puts $out [join $lines \n]
if {[llength $failures]} { puts $out "\nRESULT FAIL" } else { puts $out "\nRESULT PASS" }
close $out
exit [expr {[llength $failures] ? 1 : 0}]
