# ===========================================================================
# eco.tcl    Timing, electrical and antenna repair on the routed lane
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/parasitics.tcl]
set ::clock_tree_built 1
load_lane_stage 10_detail_route

set report_dir [file join $build_dir reports]
set eco_dir    [file join $build_dir eco]
file mkdir $eco_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set main_edge [at_mean_arrival clk]
set_input_delay {*}$main_edge -max 5.0 [get_ports scan_en]
set_input_delay {*}$main_edge -min 0.1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Extracted timing before the repair
# ---------------------------------------------------------------------------
# The SPEFs come from extract.tcl, run on the same database just before.

foreach corner {slow fast} {
    read_spef -corner $corner [file join $eco_dir before_$corner.spef]
}
puts "routed lane, extracted, before repair"
report_corner slow
report_corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir eco_setup_before.rpt]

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
# Repair
# ---------------------------------------------------------------------------
# Unchanged nets keep their extracted parasitics. Wide clock nets and the
# buffers of the placement repair are the main targets: long nets driven
# by sg13g2_buf_1 carry most of the slow-corner setup misses.

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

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
    -congestion_report_file [file join $report_dir eco_congestion.rpt]
global_connect

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Diodes follow in a session of its own: with this session's congested
# guides the router refuses a second run (DRT-0352).

detailed_route \
    -output_drc [file join $report_dir eco_drc.rpt] \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set left [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
puts "antenna nets after the ECO route: $left"
if {![design_is_routed]} {
    error "the lane has unrouted nets"
}
check_placement -verbose
check_supplies
report_design_area
save_lane_stage 12_eco
