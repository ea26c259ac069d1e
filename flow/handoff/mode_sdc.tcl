# ===========================================================================
# mode_sdc.tcl    Standalone SDC of one level in one mode
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]

set level $::env(HANDOFF_LEVEL)
set mode  $::env(HANDOFF_MODE)
read_level $level {slow fast}

# The mode's constraints count their port delays from the mean clock
# arrival at the registers, which the sign-off helper measures while the
# SDC is read. The parasitics therefore go in first, and the written file
# holds the delays with their reference registers and needs no helper.
read_level_parasitics $level {slow fast}
read_level_sdc $level $mode

set sdc [file join $handoff_dir $level $level.$mode.sdc]
write_sdc -no_timestamp -digits 4 $sdc
puts "mode_sdc: $sdc from [level_database $level]"
