# ===========================================================================
# eco.tcl    Timing and electrical repair on the routed lane
# ===========================================================================

# One ECO round: ECO_INPUT is the routed stage, LANE_SPEF_PREFIX the SPEFs
# that extract.tcl wrote from it, ECO_OUTPUT the stage saved. The lane
# takes one round, after detailed routing.

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/parasitics.tcl]
set ::clock_tree_built 1
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_lane_stage $eco_input

set report_dir [file join $build_dir reports]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------------------
# Extracted timing before the repair
# ---------------------------------------------------------------------------
# The SPEFs come from extract.tcl, run on the same database just before.

foreach corner {slow fast} {
    read_spef -corner $corner $::env(LANE_SPEF_PREFIX)_$corner.spef
}
puts "routed lane $eco_input, extracted, before repair"
report_corner slow
report_corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir ${eco_output}_setup_before.rpt]

# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------
# Cells and connections are recorded so that only what the repair touched
# moves and is routed again.

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Repeaters chosen from the extracted timing
# ---------------------------------------------------------------------------
# The resizer re-estimates every net that it touches from wire-load models
# (EST-0027), which leave out the wire. A resized driver of a long net
# then looks fast: on the rebuilt lane an and2_2 that drives a 1 mm net of
# 278 fF read +0.105 ns in the first round and -0.278 ns once extracted.
# So the slow edges are chosen here from the extracted figures, before any
# change: each cell output on a path within ECO_SLACK of failing at the
# slow corner whose slew exceeds 0.5 ns gets a sg13g2_buf_8 beside it that
# takes over its loads, and each SRAM input whose slew exceeds 0.45 ns
# (its limit is 0.595 ns) gets a sg13g2_buf_4 of its own beside the pin.

remove_fillers
global_route -start_incremental

set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > 0.45} {
            dict set sram_pins [get_full_name $pin] $slew
        }
    }
}

set repeater [insert_repeaters_after_slow_outputs $::env(ECO_SLACK) 0.5 $eco_output]
dict for {pin_name slew} $sram_pins {
    set net [get_nets -of_objects [get_pins $pin_name]]
    puts [format "repeater before %s (slew %.3f ns), net %s" $pin_name $slew [get_full_name $net]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] \
        -location [pin_location $pin_name] \
        -buffer_name ${eco_output}_repeater_$repeater -net_name ${eco_output}_repeater_net_$repeater
    incr repeater
}
puts "repeaters inserted: $repeater"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Unchanged nets keep their extracted parasitics. The setup margin covers
# part of the wire that the re-estimated nets leave out.

# Nets that the resizer buffers are estimated without their wire, so only
# its strong buffers serve the electrical and setup repair. On the first
# 1.2 build a sg13g2_buf_1 that it put on a fanout net of 0.297 pF read
# 1.342 ns once routed and took the signature store's enable path to
# -0.586 ns, and with buf_1 and buf_2 barred it took delay cells. Hold
# repair gets every cell back.
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# A buffer that the repair put in front of an SRAM input or between an
# input port and its diode leaves the pin without one, so such a pin gets
# a diode of its own (global_route.tcl).
set diode_pins  [lane_diode_pins]
set diode_added [add_pin_diodes $diode_pins ${eco_output}_pin_diode $pin_diode_radius]
puts "SRAM inputs and input ports: [llength $diode_pins], diodes added: [llength $diode_added]"

puts "after repair, before legalization"
report_corner slow
report_corner fast

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------

set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "cells new or changed: [dict size $changed_cells], nets to route again: $rerouted"

# The incremental route counts the wires that stay as blockages, so a few
# congested cells are left to the detailed router.
global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $report_dir ${eco_output}_congestion.rpt]
global_connect

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Diodes follow in a session of its own: with this session's congested
# guides the router refuses a second run (DRT-0352).

detailed_route \
    -output_drc [file join $report_dir ${eco_output}_drc.rpt] \
    -drc_report_iter_step 1 \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set left [check_antennas -report_file [file join $report_dir ${eco_output}_antennas.rpt]]
puts "antenna nets after the ECO route: $left"
if {![design_is_routed]} {
    error "the lane has unrouted nets"
}
check_placement -verbose
check_supplies
report_design_area
save_lane_stage $eco_output
