# ===========================================================================
# check_sdc.tcl    Standalone SDC read on the hand-off netlist
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR NAME check_sdc.tcl SDC, with HANDOFF_LEVEL
# and HANDOFF_NETLIST set

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]

set level   $::env(HANDOFF_LEVEL)
set sdc     [file join $project_root $::env(STAGE_INPUT)]
set netlist [file join $project_root $::env(HANDOFF_NETLIST)]

# The file must stand alone: no sourced helper and no call into one.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
    error "$sdc is not standalone: $line"
}

read_level_lefs $level
read_corner_libs $level {slow}
read_verilog $netlist
link_design $level
read_sdc_strict $sdc

set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
puts "check_sdc: $sdc reads on $netlist with clocks $clocks"
if {[llength [all_clocks]] == 0} {
    error "$sdc creates no clock"
}
