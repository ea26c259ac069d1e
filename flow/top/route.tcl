# ============================================================================
# route.tcl    Detailed routing, fill and final checks of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage global_route
read_guides $top_build/global_route.guide
file mkdir $top_build/reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $top_build/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Wires that the router moved can break the rule again, so diodes are
# added and the touched nets routed again until the check is clean. A net
# left over the ratio stops the stage; after three rounds one was left on
# the first 1.2 build and only sign-off found it. The rounds read every
# ratio at 80% of its value and the check after them at 90%, since the
# kit's deck read 202.3 on a gate that the router's check left at 198.4
# (flow/common/pin_diodes.tcl).
source [file dirname [info script]]/../common/pin_diodes.tcl
set repair_fraction 0.8
set check_fraction  0.9
antenna_ratio_fraction $repair_fraction
set round 0
while {[check_antennas] && $round < 6} {
    repair_antennas sg13g2_antennanp -iterations 5
    detailed_route -output_drc $drc_report -verbose 1
    incr round
}
antenna_ratio_fraction 1.0
set antenna_nets [check_antennas -report_file $top_build/reports/route_antennas.rpt]
puts "antenna repair rounds after detailed route: $round"
if {$antenna_nets > 0} {
    error "$antenna_nets antenna nets are left after $round repair rounds"
}
set near [check_antennas_at $check_fraction $top_build/reports/route_antennas_90.rpt]
if {$near > 0} {
    error "$near antenna nets are left over 90% of the ratio after $round repair rounds"
}

# Each lane input, each gate that a lane drives and each input port keeps
# its own diode (global_route.tcl).
set block [ord::get_db_block]
set lane_insts [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $lane}]
set lane_diode_pins [concat [macro_input_pins $lane_insts 1] [macro_driven_gates $lane_insts] [port_inputs]]
set missing [check_pin_diodes $lane_diode_pins $lane_diode_radius $top_build/reports/lane_diodes_routed.rpt]
if {[llength $missing] > 0} {
    error "[llength $missing] lane pins, lane-driven gates and input ports without a diode within $lane_diode_radius um"
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
# The router writes one entry per marker, and an empty file when none is
# left.
if {![file exists $drc_report]} {
    error "the router wrote no report $drc_report"
}
set markers 0
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $file
puts "router DRC markers: $markers, antenna nets: $antenna_nets"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Filler only, since the kit's decap cells break Metal1 spacing once the
# wires are in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained
report_design_area
report_cell_usage

save_stage final
write_def $top_build/final.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The supply straps are hidden so that the signal wiring shows.
save_image -resolution 2.0 \
    -display_option {Layers/TopMetal2 false} -display_option {Layers/TopVia2 false} \
    $top_build/final.png
