# ============================================================================
# setup.tcl    Views, corners and stage I/O for twc_top
# ============================================================================

# Pictures are drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen

set top_build $::env(TOP_BUILD)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set project   [file normalize [file dirname [info script]]/../..]

source [file dirname [info script]]/checks.tcl

# A lane pin's or a lane-driven gate's diode lies within this distance of
# it (flow/top/global_route.tcl). Where the rows along a lane's edge are
# full, the legalizer puts some of them over 20 um from their pins.
set lane_diode_radius 40.0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Repair works on the slow and fast corners. The lane views come one
# Liberty file per corner, each written in its own session.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(LANE_LIB_FAST)

proc read_views {} {
    global platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(LANE_LEF)
}

# ----------------------------------------------------------------------------
# Stage I/O
# ----------------------------------------------------------------------------
# The platform's dont-use list only reaches ORFS stages, so every stage
# repeats it.
proc load_stage {name} {
    global top_build
    read_db $top_build/$name.odb
    read_constraints flow
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {name} {
    global top_build
    write_db $top_build/$name.odb.tmp
    file rename -force $top_build/$name.odb.tmp $top_build/$name.odb
    puts "saved $top_build/$name.odb"
}

proc read_constraints {mode} {
    global project
    checked_read_sdc $project/constraints/twc_top.$mode.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc report_corner {corner} {
    puts [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
