# ===========================================================================
# handoff.tcl    Libraries and databases for the hand-off sessions
# ===========================================================================

set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_srams   {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set handoff_dir  [file join $project_root $::env(HANDOFF_DIR)]

source [file join $project_root flow/common/flow_checks.tcl]

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Standard cells and SRAMs by corner. The top reads the lane by the views
# that are handed off with it.

set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_libs {level corners} {
    global platform_dir sram_dir lane_srams handoff_dir corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        if {![dict exists $corner_libs $corner]} {
            error "unknown corner $corner"
        }
        lassign [dict get $corner_libs $corner] cell_lib sram_suffix
        read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
        if {$level eq "twc_lane"} {
            foreach sram $lane_srams {
                read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_suffix.lib
            }
        } else {
            read_liberty -corner $corner [file join $handoff_dir twc_lane twc_lane_$corner.lib]
        }
    }
}

proc read_level_lefs {level} {
    global platform_dir sram_dir lane_srams handoff_dir
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    if {$level eq "twc_lane"} {
        foreach sram $lane_srams {
            read_lef $sram_dir/lef/$sram.lef
        }
    } else {
        read_lef [file join $handoff_dir twc_lane twc_lane.lef]
    }
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
# HANDOFF_LANE_DB and HANDOFF_TOP_DB name each level's database. A routed
# one is timed with a propagated clock and its extracted parasitics, any
# other with an ideal clock and placement estimates.

proc level_database {level} {
    global project_root
    set variable [dict get {twc_lane HANDOFF_LANE_DB twc_top HANDOFF_TOP_DB} $level]
    return [file join $project_root $::env($variable)]
}

proc level_routed {level} {
    return [expr {[file tail [level_database $level]] eq "final.odb"}]
}

proc read_level {level corners} {
    read_corner_libs $level $corners
    if {[level_routed $level]} {
        set ::clock_tree_built 1
    }
    read_db [level_database $level]
}

proc read_level_parasitics {level corners} {
    global platform_dir handoff_dir
    if {[level_routed $level]} {
        foreach corner $corners {
            read_spef -corner $corner [file join $handoff_dir $level ${level}_$corner.spef]
        }
    } else {
        source $platform_dir/setRC.tcl
        set_routing_layers -signal Metal2-[expr {$level eq "twc_lane" ? "Metal5" : "TopMetal1"}]
        estimate_parasitics -placement
    }
}

proc read_level_sdc {level mode} {
    global project_root
    read_sdc_strict [file join $project_root constraints/$level.$mode.sdc]
}
