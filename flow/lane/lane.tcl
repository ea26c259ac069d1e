# ===========================================================================
# lane.tcl    Libraries, corners and settings for the lane stages
# ===========================================================================

set project_root $::env(PROJECT_ROOT)
set build_dir    [file join $project_root $::env(BUILD_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_srams   {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

source [file join $project_root flow/common/flow_checks.tcl]
source [file join $project_root flow/common/pin_diodes.tcl]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

proc read_lane_lefs {} {
    global platform_dir sram_dir lane_srams
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $lane_srams {
        read_lef $sram_dir/lef/$sram.lef
    }
}

proc read_lane_libs {} {
    global platform_dir sram_dir lane_srams
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach sram $lane_srams {
        read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
    }
}

# The platform's dont-use list, applied once a design is linked.
proc set_lane_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Each stage starts from the database of the one before, with the flow's
# constraints unless another mode is named.
proc load_lane_stage {stage {mode flow}} {
    global build_dir
    read_lane_libs
    read_db [file join $build_dir $stage.odb]
    set_lane_dont_use
    read_lane_sdc $mode
    read_lane_rc
}

# The platform's wire RC is nominal. Sign-off takes the extraction rules'
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, so
# each corner's estimate is scaled the same way.
set corner_cap_factors {slow 1.12 fast 0.88}

# The platform's Metal5 capacitance, 0.086 fF/um, is about 40% of what the
# lane's own extraction gives (0.214 fF/um nominal, a least-squares fit
# over 10,297 routed nets of lane_route_5, with Metal2 to Metal4 within 6%
# of the platform's). Long nets leave the pair channels on Metal5, so the
# estimates missed up to half of their capacitance (lane_route_4). Metal5
# takes the fitted value.
set calibrated_layer_caps {Metal5 2.14e-4}

proc read_lane_rc {} {
    global corner_cap_factors calibrated_layer_caps
    set rc_file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set lines [split [read $rc_file] "\n"]
    close $rc_file
    foreach {corner factor} $corner_cap_factors {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line - head cap tail]} {
                if {[regexp {\-layer\s+(\S+)} $line - layer] && [dict exists $calibrated_layer_caps $layer]} {
                    set cap [dict get $calibrated_layer_caps $layer]
                }
                set line "$head[expr {$cap * $factor}]$tail"
            }
            eval "$line -corner $corner"
        }
    }
}

# A cell output on a path within SLACK_MAX of failing at the slow corner
# whose slew exceeds SLEW_LIMIT gets a sg13g2_buf_8 beside it that takes
# over its loads. Run inside an incremental global route, so that the new
# nets are routed when it ends.
proc insert_repeaters_after_slow_outputs {slack_max slew_limit prefix} {
    set slow_drivers {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                          -endpoint_path_count 1 -slack_max $slack_max] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $slew_limit} {
                dict set slow_drivers [get_full_name $pin] $slew
            }
        }
    }
    set count 0
    dict for {pin_name slew} $slow_drivers {
        set net [get_nets -of_objects [get_pins $pin_name]]
        puts [format "repeater after %s (slew %.3f ns), net %s" $pin_name $slew [get_full_name $net]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [pin_location $pin_name] \
            -buffer_name ${prefix}_repeater_$count -net_name ${prefix}_repeater_net_$count
        incr count
    }
    return $count
}

proc pin_location {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [$iterm getAvgXY] ok x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc read_lane_sdc {mode} {
    global project_root
    read_sdc_strict [file join $project_root constraints/twc_lane.$mode.sdc]
}

proc save_lane_stage {stage} {
    global build_dir
    write_db [file join $build_dir $stage.odb]
}

# ---------------------------------------------------------------------------
# SRAM column
# ---------------------------------------------------------------------------
# The macros are found by master and instance name. The column is returned
# from south to north, each macro with its orientation.

proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [lane_macros] {
        if {[string match $master_pattern [[$inst getMaster] getName]] &&
            [regexp -nocase $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc lane_sram_column {} {
    set capture   [find_macros RM_IHPSG13_1P_1024x64* {capture}]
    set reference [find_macros RM_IHPSG13_1P_1024x64* {ring_bank|reference}]
    set signature [find_macros RM_IHPSG13_1P_256x48*  {signature}]
    if {[llength $capture] != 1 || [llength $reference] != 2 || [llength $signature] != 1} {
        error "SRAM query found [llength $capture] capture, [llength $reference] reference and [llength $signature] signature macros"
    }
    lassign $reference bank0 bank1
    return [list $capture MX $bank0 R0 $bank1 MX $signature R0]
}

# ---------------------------------------------------------------------------
# Pin groups
# ---------------------------------------------------------------------------
# Bit k of thru_fwd carries the k-th own input listed here and bit k of
# thru_ret the k-th own output. The east group is listed from south to north.

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc lane_pin_groups {} {
    set own_inputs [concat \
        [bus_bits in_cap_data 16] in_cap_valid in_cap_sol \
        [bus_bits in_ref_data 16] in_ref_valid in_ref_sol \
        [bus_bits in_ref_prev 8] [bus_bits in_ref_next 8] \
        in_line_start [bus_bits in_line_number 8] in_line_apply in_line_compare \
        [bus_bits in_line_compare_number 8] in_line_compare_valid]
    set own_outputs [concat \
        [bus_bits out_dm_data 16] out_dm_valid out_dm_sol \
        out_res_valid out_res_line_valid [bus_bits out_res_offset 4] \
        [bus_bits out_res_count 11] out_res_ready]
    set east [concat \
        test_mode scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] \
        rst_n clk ring_clk ring_rst_n \
        ring_in_frame [bus_bits ring_in_data 8] ring_out_frame [bus_bits ring_out_data 8]]
    return [list $own_inputs $own_outputs \
        [bus_bits thru_fwd_in 72] [bus_bits thru_fwd_out 72] \
        [bus_bits thru_ret_in 36] [bus_bits thru_ret_out 36] $east]
}

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

# floorplan
set lane_die          {0 0 1170.24 1610.28}
set lane_core_margin  1.92

# pins
set lane_pin_pitch    0.96

# placement
set place_density     0.62
set setup_margin      0.0

# antennas: a diode beside each SRAM input that a logic cell drives, on the
# free sites beyond the SRAM's one-row halo, and beside each input port
# (flow/common/pin_diodes.tcl), within this distance. Where the address and
# control pins crowd the middle of a macro's edge, some SRAM diodes lie
# over 20 um from their pins.
set pin_diode_radius 30.0

proc lane_diode_pins {} {
    return [concat [macro_input_pins [lane_macros]] [port_inputs]]
}
