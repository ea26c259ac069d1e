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
# reaches a driver. A diode is placed beside every lane input pin and
# beside every gate that a lane output drives, ahead of global routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width  [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diodes {}

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "lane_diode_[llength $diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    lappend diodes [list $diode $x $y]
}

# A pin's diode goes just outside the lane edge that the pin is on.
set gate_loads {}
foreach lane $lanes {
    set inst [$block findInst $lane]
    set box  [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [$pin xCenter]
            set y [$pin yCenter]
            if {[$pin yMin] <= [$box yMin]} {
                set y [expr {[$box yMin] - $diode_height}]
            } elseif {[$pin yMax] >= [$box yMax]} {
                set y [expr {[$box yMax]}]
            } elseif {[$pin xMin] <= [$box xMin]} {
                set x [expr {[$box xMin] - $diode_width - $dbu}]
            } else {
                set x [expr {[$box xMax] + $dbu}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    dict set gate_loads [$load getId] $load
                }
            }
        }
    }
}
set pin_diodes [llength $diodes]

# A gate's diode goes beside the gate.
dict for {id load} $gate_loads {
    lassign [[$load getInst] getLocation] x y
    add_diode [$load getNet] [expr {$x - $diode_width}] $y
}
puts "lane diodes: $pin_diodes at lane input pins, [expr {[llength $diodes] - $pin_diodes}] at gates driven by lanes"

global_connect
detailed_placement
check_placement -verbose

# Diodes that the legalizer moved far from their pin do not protect it.
set far 0
set worst 0.0
set report [open $top_build/reports/lane_diodes.rpt w]
foreach entry $diodes {
    lassign $entry diode x y
    lassign [$diode getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20.0} {
        incr far
        puts $report [format "%-16s %-40s moved %7.1f um" [$diode getName] \
            [[[$diode findITerm A] getNet] getName] $distance]
    }
}
close $report
puts [format "lane diodes: worst move %.1f um, %d moved more than 20 um" $worst $far]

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
detailed_placement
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
