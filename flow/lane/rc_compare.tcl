# ===========================================================================
# rc_compare.tcl    Wire and path figures for estimate-extraction comparison
# ===========================================================================

# RC_SOURCE=extracted reads a routed stage with its extracted SPEFs;
# RC_SOURCE=global_route routes 9_global_route again and estimates from
# the global routes, as the global-route stage does. RC_PATHS names a file
# of startpoint and endpoint pairs to report; without it the worst paths of
# this session are reported and listed there. RC_ENDPOINTS names pins whose
# worst path is written to targets.txt, and a missing pin stops the run.
# Both sides are timed with the functional mode's constraints, as sign-off
# times them, and not with the flow's margins.

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/parasitics.tcl]
set ::clock_tree_built 1
set source $::env(RC_SOURCE)
set out_dir $::env(RC_OUT)
file mkdir $out_dir

if {$source eq "extracted"} {
    load_lane_stage [file rootname [file tail $::env(STAGE_INPUT)]] func
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(LANE_SPEF_PREFIX)_$corner.spef
    }
} else {
    load_lane_stage 9_global_route func
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.30
    set_global_routing_layer_adjustment Metal3 0.30
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.05
    pin_access
    global_route -allow_congestion -congestion_iterations 5
    estimate_parasitics -global_routing
}

report_corner slow
report_corner fast

# ---------------------------------------------------------------------------
# Every net's wire capacitance at the slow corner
# ---------------------------------------------------------------------------

set scene [sta::find_scene slow]
set file [open [file join $out_dir nets.tsv] w]
foreach net [get_nets -hierarchical *] {
    set pins [get_pins -quiet -of_objects $net]
    set driver ""
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_property [get_cells -of_objects $pin] ref_name]
            break
        }
    }
    puts $file [format "%s\t%s\t%d\t%.3f\t%.3f" [get_full_name $net] $driver [llength $pins] \
        [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}]]
}
close $file

# ---------------------------------------------------------------------------
# Endpoint slacks and paths
# ---------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -format end -digits 3 > [file join $out_dir endpoints.rpt]

set pair_file [file join $out_dir pairs.txt]
if {[info exists ::env(RC_PATHS)]} {
    set pair_file $::env(RC_PATHS)
} else {
    set file [open $pair_file w]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$start eq "scan_en"} continue
        puts $file "$start $end"
    }
    close $file
}

set report [file join $out_dir paths.rpt]
close [open $report w]
set pairs [open $pair_file]
foreach line [split [read $pairs] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    set file [open $report a]
    puts $file "PAIR $start $end"
    close $file
    report_checks -path_delay max -corner slow -from $from -to $to \
        -fields {net cap slew} -digits 3 -format full >> $report
}
close $pairs

# ---------------------------------------------------------------------------
# Target endpoints
# ---------------------------------------------------------------------------

set file [open [file join $out_dir targets.txt] w]
set report [file join $out_dir targets.rpt]
close [open $report w]
foreach name [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : {}}] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "target endpoint $name not found"
    }
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    if {$path_end eq ""} {
        error "no timed path to $name"
    }
    puts $file [format "%s\t%s\t%.4f" $name [get_full_name [get_property $path_end startpoint]] \
        [get_property $path_end slack]]
    report_checks -path_delay max -corner slow -to $pin -fields {net cap slew fanout} -digits 3 \
        -format full_clock_expanded >> $report
}
close $file
