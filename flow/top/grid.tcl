# ============================================================================
# grid.tcl    Power grid of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------
# TopMetal1 pairs are spaced so that one pair falls in the west margin, one
# in the central channel and one in the east margin. Those three run the
# full height beside the lanes and feed the rows of both channels through
# their Metal1 rails. The pitch is found from the placed lanes.
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set west   [[$block findInst u_lane0] getBBox]
set east   [[$block findInst u_lane1] getBBox]

set pair_width   [expr {2 * 2.20 + 2.00}]
set west_centre  [expr {([$core xMin] + [$west xMin]) / 2.0 / $dbu}]
set middle       [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set pair_count   [expr {round(($middle - $west_centre) / 75.0)}]
set stripe_pitch [expr {round(($middle - $west_centre) / $pair_count * 200) / 200.0}]
set stripe_offset [expr {$west_centre - $pair_width / 2 - [$core xMin] / $dbu}]
puts [format "TopMetal1 pairs every %.3f um from %.3f um" $stripe_pitch $stripe_offset]

# The TopMetal2 straps are 6 um wide and run the die's width, so the two of
# a pair stand 5 um apart, the kit's space beside a line wider than 5 um
# over a run longer than 50 um (TM2.bR).
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -spacing 2.00 \
    -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 6.00 -spacing 5.00 \
    -pitch 60.00 -offset 10.00 -extend_to_boundary

# The rows above the far lanes are cut off from the regular straps, so one
# more TopMetal2 pair runs along that strip.
set far_top [expr {[[[$block findInst u_lane2] getBBox] yMax] / $dbu}]
add_pdn_stripe -grid top -layer TopMetal2 -width 6.00 -spacing 5.00 \
    -pitch 60.00 -offset [expr {$far_top + 1.0 - [$core yMin] / $dbu}] \
    -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The lanes bring their own TopMetal1 stripes as supply pins. The straps
# above only need vias onto them.
define_pdn_grid -macro -name lanes -cells twc_lane -halo {0.96 0.0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

check_macros
check_supplies
save_stage grid
