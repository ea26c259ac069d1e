# ===========================================================================
# parasitics.tcl    Extraction with per-corner capacitance scaling
# ===========================================================================

# The kit gives one nominal set of extraction rules. Sign-off takes its
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, so
# PREFIX.spef is nominal and PREFIX_slow.spef and PREFIX_fast.spef are
# scaled the same way, and each is read at its corner.

proc extract_lane_parasitics {prefix} {
    global platform_dir corner_cap_factors
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $prefix.spef

    # adjust_rc scales the extracted values, not the last adjusted ones, so
    # each corner's factor is given whole.
    foreach {corner factor} $corner_cap_factors {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

proc report_corner {corner} {
    puts [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
