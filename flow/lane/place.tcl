# ===========================================================================
# place.tcl    Repair, timing repair and detailed placement
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
load_lane_stage 6_global_place
set report_dir [file join $build_dir reports]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Groups at a pitch of 100 um over the inner column and both pair channels,
# and one group of AND gates, buffers and diodes beside the defect-map
# output registers. Their ties join the shared ties below.

source [file join $::env(PROJECT_ROOT) flow/common/spare_cells.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/channels.tcl]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set channel_boxes [lane_channel_boxes]
set inner_column [list [lindex [dict get $channel_boxes south] 2] [expr {[$core yMin] / $dbu}] \
                       [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

spare_sites_begin 3.0
place_spare_groups inner $inner_column 100.0 $spare_group_mix
place_spare_groups south [dict get $channel_boxes south] 100.0 $spare_group_mix
place_spare_groups north [dict get $channel_boxes north] 100.0 $spare_group_mix

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![string match u_comparator.defect_data* [$inst getName]] &&
        ![string match u_egress.out_dm_data* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
}
if {[llength $xs] == 0} {
    error "no defect-map output register found"
}
set egress_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
puts [format "defect-map registers: %d, centre %.1f %.1f um" [llength $xs] {*}$egress_centre]
place_spare_group egress $egress_centre {sg13g2_and2_1 16 sg13g2_buf_4 2 sg13g2_antennanp 4} $inner_column
report_spare_cells

# ---------------------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------------------
# The ties are merged in the database before the parasitics are estimated,
# since the estimator does not follow netlist edits made through odb.

source [file join $::env(PROJECT_ROOT) flow/common/share_ties.tcl]
share_tie_cells 8 30
hold_spare_cells
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Every port gets its own buffer, so that the wire to the pin and the
# outside load never sit on an internal net.
buffer_ports -inputs -outputs

# A diode beside each input port but the clocks protects the port's buffer
# from the top's wire. It is placed after the port buffers, which take
# every load of the port's net, and fixed before the legalizer fills the
# rows at the pins. The clocks' diodes follow the tree, since the tree
# builder stops on a diode on a clock net (flow/common/pin_diodes.tcl).
#
# Each SRAM input that a logic cell drives gets its diode here too, fixed
# in the rows beyond the macro's halo, so that the legalizer and every
# timing repair after it place the logic around the diodes; the SRAMs'
# clock pins get theirs after the tree.
set clock_ports {clk ring_clk}
set port_diodes [place_port_diodes port_diode $clock_ports]
set sram_pins   [macro_pins_but_clocks [macro_input_pins [lane_macros]]]
set sram_diodes [place_fixed_diodes $sram_pins sram_diode 20.0]
puts "port diodes: [llength $port_diodes], SRAM input diodes: [llength $sram_diodes]"
if {[llength [check_pin_diodes [concat [port_inputs_except $clock_ports] $sram_pins] \
        $pin_diode_radius [file join $report_dir place_pin_diodes.rpt]]] > 0} {
    error "input ports or SRAM inputs without a diode within $pin_diode_radius um"
}

repair_design -slew_margin 20 -cap_margin 20

# ---------------------------------------------------------------------------
# Setup repair at the slow corner
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_macros
check_supplies
check_constrained

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $report_dir place_hold.rpt]
report_design_area

save_lane_stage 7_place
