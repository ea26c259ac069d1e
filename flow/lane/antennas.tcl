# ===========================================================================
# antennas.tcl    Diodes on the routed lane and a second route
# ===========================================================================

# ANTENNA_INPUT is the stage of an ECO round, ANTENNA_OUTPUT the stage saved.

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
set ::clock_tree_built 1
set antenna_output $::env(ANTENNA_OUTPUT)
load_lane_stage $::env(ANTENNA_INPUT)

set report_dir [file join $build_dir reports]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------
# Each round reads every ratio at 80% of its value (antenna_ratio_fraction
# in flow/common/pin_diodes.tcl), places diodes beside the gates over it
# and routes again; only the nets with new diodes change. The margin
# covers the gap between the router's check and the kit's deck, which
# reads the drawn layout: the deck read 202 to 204 on gates that the
# router's check left just under the ratio, and repair_antennas'
# -ratio_margin did not repair a net under the ratio. The rounds end when
# one adds no diode; the fillers go in once the last round is routed, and
# a net still over 90% of the ratio after five rounds stops the stage.

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

set repair_fraction 0.8
set check_fraction  0.9
antenna_ratio_fraction $repair_fraction
for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file [file join $report_dir ${antenna_output}_round_$round.rpt]]
    set before [diode_count]
    repair_antennas -iterations 1
    set added [expr {[diode_count] - $before}]
    puts "antenna round $round: $violations nets over 80% of the ratio, $added diodes added"
    if {$added == 0} break
    global_connect
    detailed_route \
        -output_drc [file join $report_dir ${antenna_output}_drc_$round.rpt] \
        -drc_report_iter_step 1 \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
}
antenna_ratio_fraction 1.0
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

set left [check_antennas -report_file [file join $report_dir ${antenna_output}_after.rpt]]
puts "antenna nets left: $left"
if {$left > 0} {
    error "$left antenna nets are left after the repair rounds"
}
set near [check_antennas_at $check_fraction [file join $report_dir ${antenna_output}_after_90.rpt]]
if {$near > 0} {
    error "$near antenna nets are left over 90% of the ratio after the repair rounds"
}
if {[llength [check_pin_diodes [lane_diode_pins] $pin_diode_radius \
        [file join $report_dir ${antenna_output}_pin_diodes.rpt]]] > 0} {
    error "pins without a diode within $pin_diode_radius um"
}
if {![design_is_routed]} {
    error "the lane has unrouted nets"
}
check_placement -verbose
check_supplies
report_design_area
save_lane_stage $antenna_output
