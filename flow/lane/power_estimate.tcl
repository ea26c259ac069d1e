# ===========================================================================
# power_estimate.tcl    Lane power of a placed database at the workload
# ===========================================================================
# Usage: POWER_DATABASE=DB POWER_ACTIVITY=TCL openroad -exit power_estimate.tcl
# POWER_ACTIVITY is the activity file of an earlier sign-off run
# (activity/activity.tcl in its output folder). Parasitics are estimated
# from placement, so the figure is for comparing trees, not for sign-off.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DATABASE)
source $platform_dir/setRC.tcl
set_layer_rc -layer Metal5 -capacitance 2.14e-4

# Constraints
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source constraints/twc_lane.func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
estimate_parasitics -placement

# Workload activity
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                               [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr annotated
        }
    }
}
if {$annotated == 0} {
    error "power_estimate: no pin of the database is in $::env(POWER_ACTIVITY)"
}
puts "pins annotated: $annotated"
report_power
report_clock_latency -digits 3
