# ============================================================================
# global_route.tcl    Lane antenna cells and global routing of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $top_build/reports

# ----------------------------------------------------------------------------
# Antenna cells at the lane edges
# ----------------------------------------------------------------------------
# The lane's abstract carries no gate area, so the router's antenna check
# cannot see a long top-level wire that reaches a lane input before it
# reaches a driver, nor one from a lane output to a gate; the lane has a
# diode of its own beside each of its inputs as well. A diode is placed
# beside every lane input pin and beside every gate that a lane output
# drives (flow/common/pin_diodes.tcl), ahead of global routing, and again
# after the timing repair for each such pin, and each input port of the
# top, whose net the repair split from its diode. The input ports' diodes
# are fixed at placement, but for the clocks', which go in here, after the
# tree.
source [file dirname [info script]]/../common/pin_diodes.tcl
set lane_insts [lmap lane $lanes {$block findInst $lane}]

proc lane_diode_pins {} {
    global lane_insts
    return [concat [macro_input_pins $lane_insts 1] [macro_driven_gates $lane_insts] [port_inputs]]
}

proc place_lane_diodes {stage} {
    global lane_diode_radius
    set added [add_pin_diodes [lane_diode_pins] lane_diode $lane_diode_radius]
    puts "lane diodes added $stage: [llength $added]"
    return $added
}

# Once legal, the diodes are fixed, so that the legalization after the
# timing repair moves the new cells around them instead of pushing the
# diodes away from their pins.
proc check_lane_diodes {stage} {
    global lane_diode_radius top_build
    set missing [check_pin_diodes [lane_diode_pins] $lane_diode_radius \
        $top_build/reports/lane_diodes_$stage.rpt]
    if {[llength $missing] > 0} {
        error "[llength $missing] lane pins, lane-driven gates and input ports without a diode within $lane_diode_radius um"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match lane_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
}

place_lane_diodes "before global routing"
global_connect
detailed_placement
check_placement -verbose
check_lane_diodes placed

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------
# Signals use Metal2 to TopMetal1 and TopMetal2 carries only the supply.
# The lanes block Metal1 to Metal5, so over them only TopMetal1 is free
# between the lanes' own supply stripes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.30
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops the stage on any overflow.
pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $top_build/reports/global_route_congestion.rpt

estimate_parasitics -global_routing
puts "timing at global route, before repair"
report_corner slow
report_corner fast

# ----------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ----------------------------------------------------------------------------
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.10 -repair_tns 100
# Extraction after routing moved hold by up to 0.12 ns against these
# estimates, mostly on the clock wires, so hold gets 0.2 ns of margin here.
repair_timing -hold -hold_margin 0.20 -setup_margin 0.10

# The repair leaves a few lane input pins short of hold (RSZ-0064). Each
# gets a delay cell of its own in front of it. The clock pins are left
# alone, since a delay cell there would move the whole lane clock.
set mended 0
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= 0.02} continue
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
            -buffer_name hold_lane -net_name hold_lane_net
        incr mended
    }
}
puts "lane input pins given a hold delay cell: $mended"

global_route -start_incremental
place_lane_diodes "after the timing repair"
global_connect
detailed_placement
check_lane_diodes repaired
global_route -end_incremental -congestion_iterations 30 \
    -congestion_report_file $top_build/reports/global_route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $top_build/reports/global_route_antennas.rpt
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_macros
check_supplies
check_constrained

puts "timing at global route, after repair"
report_corner slow
report_corner fast
report_design_area

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_build/reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $top_build/reports/global_route_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $top_build/reports/global_route_hold_slow.rpt

write_guides $top_build/global_route.guide
save_stage global_route
