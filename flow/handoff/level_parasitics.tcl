# ===========================================================================
# level_parasitics.tcl    Extracted parasitics of one level per corner
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]
source [file join $project_root flow/lane/lane.tcl]

set level $::env(HANDOFF_LEVEL)
if {![level_routed $level]} {
    error "parasitics are extracted from a routed database only, not from [level_database $level]"
}
read_db [level_database $level]

# ---------------------------------------------------------------------------
# Extraction per corner
# ---------------------------------------------------------------------------
# The kit gives one nominal set of rules, and each corner's capacitance is
# scaled by the lane's factors (corner_cap_factors in lane.tcl). adjust_rc
# takes its factor against the extracted values, not against the last
# adjust_rc: a step of 0.88 / 1.12 after 1.12 leaves 0.786 of nominal.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set factors [dict merge {typ 1.0} $corner_cap_factors]
dict for {corner factor} $factors {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef [file join $handoff_dir $level ${level}_$corner.spef]
}
