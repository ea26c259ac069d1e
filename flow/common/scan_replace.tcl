# ===========================================================================
# scan_replace.tcl    Swap flip-flops for their scan twins
# ===========================================================================
# Runs before the power grid, because scan_replace crashes on a database
# that already has one. The chains are stitched after global placement.

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
load_lane_stage 3_pins

set flops_before [llength [all_registers -edge_triggered]]
scan_replace

set plain {}
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_dfrbp} $master]} {
        lappend plain [get_full_name $inst]
    }
}
if {[llength $plain] > 0} {
    error "[llength $plain] flops left without scan, first: [lrange $plain 0 4]"
}
puts "scan_replace: $flops_before flops, all with scan"

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $pin connect $scan_enable
        incr enabled
    }
}
puts "scan_replace: scan_en drives $enabled scan flops"

save_lane_stage 4_scan
