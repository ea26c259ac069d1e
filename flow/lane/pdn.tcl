# ===========================================================================
# pdn.tcl    Lane power grid
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
load_lane_stage 4_scan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# Metal1 rails join the TopMetal1 stripes through stacked vias. Metal5
# straps over the logic left pdngen with unrepairable Metal1 channels
# (PDN-0179) and would take Metal5 tracks from the SRAM channels, so Metal5
# carries power over the SRAMs only. The TopMetal1 stripes run the full
# height and are the lane's supply pins, where the top's TopMetal2 straps
# land.

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 pins, so Metal5 straps cross them
# and climb to the TopMetal1 stripes.

define_pdn_grid -name sram -macro -cells $lane_srams -voltage_domains CORE -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies -floorplanning
save_lane_stage 5_pdn
