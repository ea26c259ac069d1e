# ===========================================================================
# eco_metal.tcl    Metal-only defect-map ECO on the routed lane
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/parasitics.tcl]
set ::clock_tree_built 1

set start_db $::env(STAGE_INPUT)
read_lane_libs
read_db $start_db
set_lane_dont_use
read_lane_sdc flow
read_lane_rc

set report_dir [file join $build_dir reports]
set report     [file join $report_dir eco_metal.rpt]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set log [open $report w]
puts $log "start database $start_db"

# ---------------------------------------------------------------------------
# Start layout
# ---------------------------------------------------------------------------
# The same session writes the DEF before and after the change, so that the
# comparison at the end sees the same writer on both sides.

set start_def [file join $build_dir eco_start.def]
write_def $start_def

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# Register names in the database keep the synthesis suffix and escape the
# brackets, for example u_egress.out_dm_data\[3\]$_DFF_P_.
set output_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_egress\.out_dm_data\[([0-9]+)\]} $name - index]} {
        dict lappend output_registers $index $inst
    }
}
proc output_register {index} {
    set found [dict get $::output_registers $index]
    if {[llength $found] != 1} {
        error "found [llength $found] registers for out_dm_data\[$index\]"
    }
    return [lindex $found 0]
}
if {[dict size $output_registers] != 16} {
    error "found [dict size $output_registers] out_dm_data registers, not 16"
}

proc driven_by_tie {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare is free while its output is open (a gate) or its pin is open or
# tied (a diode).
proc free_spares {master_name} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set used 1
            }
            if {[$iterm isInputSignal] && ![driven_by_tie $net]} {
                set used 1
            }
        }
        if {!$used} {
            lappend free $inst
        }
    }
    return $free
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Returns the free spare nearest to X Y and takes it off the named list.
proc take_nearest {list_name x y} {
    upvar $list_name spares
    if {[llength $spares] == 0} {
        error "no free spare is left in the list $list_name"
    }
    set best -1
    set best_distance 0
    set index 0
    foreach inst $spares {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $spares $best]
    set spares [lreplace $spares $best $best]
    return [list $inst $best_distance]
}

# Spares are dont_touch, which odb enforces on connections too, so the
# flag is lifted for the edit and set again afterwards.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
    return $old
}

set and_spares    [free_spares sg13g2_and2_1]
set buffer_spares {}
foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
    lappend buffer_spares {*}[free_spares $master]
}
set diode_spares  [free_spares sg13g2_antennanp]
puts $log "free spares: [llength $and_spares] sg13g2_and2_1, [llength $buffer_spares] buffers,\
    [llength $diode_spares] sg13g2_antennanp"

# ---------------------------------------------------------------------------
# Logic change
# ---------------------------------------------------------------------------
# Each magnitude bit's register takes its old D through a spare and2 whose
# other input is the pixel's flag, the D net of the pixel's bit 7. The
# flag has loads of its own, and seven more would break the kit's fanout
# limit of 8, so each pixel's and2 gates take the flag through a spare
# buffer, or through a spare and2 with both inputs on the flag where no
# buffer is free.

global_route -start_incremental

set touched {}
puts $log ""
puts $log [format "%-44s %-26s %-26s %-26s %s" register spare A B distance_um]
foreach pixel {0 1} {
    set flag_register [output_register [expr {8 * $pixel + 7}]]
    set flag_net [[$flag_register findITerm D] getNet]
    dict set touched [$flag_net getName] $flag_net

    set x_sum 0
    set y_sum 0
    for {set bit 0} {$bit < 7} {incr bit} {
        lassign [iterm_xy [[output_register [expr {8 * $pixel + $bit}]] findITerm D]] x y
        incr x_sum $x
        incr y_sum $y
    }
    set flag_buffered [odb::dbNet_create $block eco_dm_flag_$pixel]
    dict set touched [$flag_buffered getName] $flag_buffered
    if {[llength $buffer_spares] > 0} {
        lassign [take_nearest buffer_spares [expr {$x_sum / 7}] [expr {$y_sum / 7}]] buffer distance
        set connections [list A $flag_net X $flag_buffered]
        set second_input -
    } else {
        lassign [take_nearest and_spares [expr {$x_sum / 7}] [expr {$y_sum / 7}]] buffer distance
        set connections [list A $flag_net B $flag_net X $flag_buffered]
        set second_input [$flag_net getName]
    }
    foreach {pin net} $connections {
        set old [reconnect [$buffer findITerm $pin] $net]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
        }
    }
    puts $log [format "%-44s %-26s %-26s %-26s %.2f" "flag of pixel $pixel" [$buffer getName] \
        [$flag_net getName] $second_input [expr {double($distance) / $dbu}]]

    for {set bit 0} {$bit < 7} {incr bit} {
        set index [expr {8 * $pixel + $bit}]
        set register [output_register $index]
        set d_pin [$register findITerm D]
        set data_net [$d_pin getNet]
        lassign [iterm_xy $d_pin] x y
        lassign [take_nearest and_spares $x $y] spare distance

        set masked [odb::dbNet_create $block eco_dm_magnitude_$index]
        foreach {pin net} [list A $data_net B $flag_buffered X $masked] {
            set old [reconnect [$spare findITerm $pin] $net]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
            }
        }
        reconnect $d_pin $masked
        foreach net [list $data_net $masked] {
            dict set touched [$net getName] $net
        }
        puts $log [format "%-44s %-26s %-26s %-26s %.2f" [$register getName] [$spare getName] \
            [$data_net getName] [$flag_buffered getName] [expr {double($distance) / $dbu}]]
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Only the touched nets lose their wires. The router may still move the
# wires of neighbouring nets on Metal1 to Metal5, which the comparison
# below counts.

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc route_changes {nets tag} {
    global report_dir
    destroy_wires $nets
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file join $report_dir eco_metal_${tag}_congestion.rpt]
    global_connect
    detailed_route \
        -output_drc [file join $report_dir eco_metal_${tag}_drc.rpt] \
        -drc_report_iter_step 1 \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
}

puts "nets touched by the change: [dict size $touched]"
route_changes [dict values $touched] route

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A violation is mended with a spare diode on the net and a second route,
# never with repair_antennas, which places new cells.

# The report lists the violating nets only, each with its gate pins.
proc antenna_pins {report_file} {
    set pins {}
    set net ""
    set file [open $report_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line - net]} {
            dict set pins $net {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line - pin] && [dict get $pins $net] eq ""} {
            dict set pins $net $pin
        }
    }
    close $file
    return $pins
}

proc gate_iterm {net pin_name} {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
        return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "no gate pin found on [$net getName]"
}

puts $log ""
for {set round 1} {$round <= 2} {incr round} {
    set antenna_report [file join $report_dir eco_metal_antennas_$round.rpt]
    set violations [check_antennas -report_file $antenna_report]
    puts $log "antenna nets after route $round: $violations"
    if {$violations == 0} break
    set pins [antenna_pins $antenna_report]
    if {[dict size $pins] != $violations} {
        error "the antenna report names [dict size $pins] nets for $violations violations"
    }
    global_route -start_incremental
    set diode_nets {}
    dict for {name pin_name} $pins {
        set net [$block findNet $name]
        set sink [gate_iterm $net $pin_name]
        lassign [iterm_xy $sink] x y
        lassign [take_nearest diode_spares $x $y] diode distance
        set tie [reconnect [$diode findITerm A] $net]
        lappend diode_nets $net
        if {$tie ne "NULL"} {
            lappend diode_nets $tie
        }
        puts $log [format "diode %s on %s, %.2f um from %s" [$diode getName] $name \
            [expr {double($distance) / $dbu}] [[$sink getInst] getName]]
    }
    route_changes $diode_nets antenna_$round
}
set left [check_antennas -report_file [file join $report_dir eco_metal_antennas.rpt]]
if {$left > 0} {
    error "$left antenna nets are left after the spare diodes"
}
if {![design_is_routed]} {
    error "the lane has unrouted nets"
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Comparison with the start
# ---------------------------------------------------------------------------
# Any cell added, removed, moved or resized, a changed pin or outline, or a
# changed wire on TopVia1 or TopMetal1 fails the stage before the final
# files are written.

set routed_def [file join $build_dir eco_routed.def]
write_def $routed_def
close $log
exec python3 [file join $project_root flow/lane/eco_compare.py] $start_def $routed_def \
    $platform_dir/lef/sg13g2_tech.lef >>& $report
set log [open $report a]

# ---------------------------------------------------------------------------
# Final files
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's minimum-area
# patches from the database.

write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]
file rename -force $routed_def [file join $build_dir final.def]
save_lane_stage final

# ---------------------------------------------------------------------------
# Timing with extracted parasitics
# ---------------------------------------------------------------------------
# Reported only: a metal-only change runs no repair.

extract_lane_parasitics [file join $build_dir final]
puts "timing with extracted parasitics scaled per corner, flow constraints"
puts $log ""
foreach corner {slow fast} {
    report_corner $corner
    puts $log [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

set changed_pins [get_pins u_egress.out_dm_data*/D]
foreach {corner delay} {slow max fast min slow min} {
    set path [find_timing_paths -to $changed_pins -path_delay $delay -corner $corner]
    puts $log [format "%-5s %s slack into the out_dm_data registers %7.3f ns" $corner \
        [dict get {max setup min hold} $delay] [get_property $path slack]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir eco_metal_setup.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
    -digits 3 > [file join $report_dir eco_metal_hold_fast.rpt]
report_checks -path_delay max -to $changed_pins -corner slow -endpoint_path_count 1 -group_path_count 16 \
    -format full_clock_expanded -digits 3 > [file join $report_dir eco_metal_changed_setup.rpt]
report_checks -path_delay min -to $changed_pins -corner fast -endpoint_path_count 1 -group_path_count 16 \
    -format full_clock_expanded -digits 3 > [file join $report_dir eco_metal_changed_hold.rpt]
report_design_area
close $log
puts [exec cat $report]
