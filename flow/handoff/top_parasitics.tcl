# ===========================================================================
# top_parasitics.tcl    Extracted parasitics of twc_top per corner
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]
source [file join $project_root flow/lane/parasitics.tcl]
read_level twc_top {slow fast}

if {![level_routed twc_top]} {
    error "parasitics are extracted from the routed top only, not from [level_database twc_top]"
}

# The top's own flow writes one nominal extraction under both corner names.
# The hand-off scales it as the lane's is scaled (flow/lane/lane.tcl), so
# that both levels' files follow the corners alike.
set corner_cap_factors {slow 1.12 fast 0.88}

set prefix [file join $handoff_dir twc_top twc_top]
extract_lane_parasitics $prefix
file rename -force $prefix.spef ${prefix}_typ.spef
