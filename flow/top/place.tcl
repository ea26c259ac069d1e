# ============================================================================
# place.tcl    Placement and timing repair of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl

load_stage scan

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell per constant, which drives every flop
# without a reset and every unused pass input of the far lanes. Each load
# gets its own tie cell beside it.
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups at a pitch of 100 um over the south band, below the near lanes.
# They come after the tie repair, so each group keeps its own tie cells.
source $project/flow/common/spare_cells.tcl
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set south_band [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                     [expr {[$core xMax] / $dbu}] [expr {$band_top / $dbu}]]
spare_sites_begin 1.0
place_spare_groups band $south_band 100.0 $spare_group_mix
report_spare_cells
hold_spare_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# A diode beside each input port but the clocks protects the port's buffer
# from the chip's wire. It is placed after the port buffers, which take
# every load of the port's net, and fixed before the legalizer fills the
# rows at the pins. The clocks' diodes follow the tree, since the tree
# builder stops on a diode on a clock net (flow/common/pin_diodes.tcl).
source [file dirname [info script]]/../common/pin_diodes.tcl
set clock_ports {clk ring_clk}
set port_diodes [place_port_diodes port_diode $clock_ports]
puts "port diodes: [llength $port_diodes]"
file mkdir $top_build/reports
if {[llength [check_pin_diodes [port_inputs_except $clock_ports] 16.0 \
        $top_build/reports/place_port_diodes.rpt]] > 0} {
    error "input ports without a diode within 16 um"
}

# ----------------------------------------------------------------------------
# Scan order by position
# ----------------------------------------------------------------------------
# Each chain closes on the input of its scan_out port buffer, so the
# stitch follows buffer_ports.
stitch_chains
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design

# ----------------------------------------------------------------------------
# Timing repair at the slow corner
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0.10 -sequence "unbuffer,sizeup,swap,buffer"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $top_build/place_paths.rpt
report_design_area

check_macros
check_supplies
check_constrained

save_stage placed
# Supply straps and rails are hidden so that the cells show
save_image -resolution 2.0 \
    -display_option {Layers/TopMetal2 false} -display_option {Layers/TopVia2 false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal1 false} \
    $top_build/placed.png
