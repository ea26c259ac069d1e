# ============================================================================
# views.tcl    Hand-off netlist and parasitics of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage final

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $top_build/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flow's extraction rules hold one nominal model, so the slow and fast
# files carry the same RC and differ from sign-off's own extraction, which
# moves RC with the corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $top_build/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing on the extracted wiring
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    read_spef -corner $corner $top_build/final_$corner.spef
}
puts "timing on extracted parasitics, flow constraints"
report_corner slow
report_corner fast

# The functional constraints put the test controls back under case
# analysis. Their output loads are timed right only once the parasitics
# are read again.
read_constraints func
foreach corner {slow fast} {
    read_spef -corner $corner $top_build/final_$corner.spef
}
puts "timing on extracted parasitics, functional mode"
report_corner slow
report_corner fast

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_build/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $top_build/reports/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $top_build/reports/final_hold_slow.rpt
