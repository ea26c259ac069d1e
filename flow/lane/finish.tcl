# ===========================================================================
# finish.tcl    Extraction, final timing and hand-off files
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/parasitics.tcl]
set ::clock_tree_built 1
load_lane_stage 13_antennas

set report_dir [file join $build_dir reports]

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
# The ECO rounds name their repeaters after their stage (12_eco_repeater_0),
# and write_verilog does not escape a name that starts with a digit, which
# no Verilog reader accepts. Such instances and nets take an n_ in front.

proc legal_name {name} {
    if {[regexp {^[0-9]} $name]} {
        return n_$name
    }
    return $name
}
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set legal [legal_name $name]
    if {$legal ne $name} {
        if {![$object rename $legal]} {
            error "cannot rename $name to $legal"
        }
        incr renamed
    }
}
puts "names made legal for Verilog: $renamed"

# ---------------------------------------------------------------------------
# Hand-off files
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's minimum-area
# patches from the database.

write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]
write_def [file join $build_dir final.def]
save_lane_stage final

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

extract_lane_parasitics [file join $build_dir final]

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------

puts "timing with extracted parasitics scaled per corner, flow constraints"
report_corner slow
report_corner fast
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
    -digits 3 > [file join $report_dir final_hold_fast.rpt]
report_checks -path_delay min -group_path_count 10 -corner slow -format full_clock_expanded \
    -digits 3 > [file join $report_dir final_hold_slow.rpt]
report_design_area

