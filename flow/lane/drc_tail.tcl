# ===========================================================================
# drc_tail.tcl    Router markers by pass, rule, layer and place
# ===========================================================================

# Reads the markers that the detailed router wrote after every pass
# (reports/DRC_TAIL_STEM-N.rpt, by default route_drc.rpt-N.rpt) and sorts
# them by rule and layer. The markers of the passes with at most
# DRC_TAIL_LIMIT left are also sorted by what lies under them: an SRAM, a
# supply stripe or stack (a supply net among the sources), or the logic
# rows.

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
read_lane_lefs
read_db [file join $build_dir [file rootname [file tail $::env(STAGE_INPUT)]].odb]

set report_dir [file join $build_dir reports]
set tail_limit [expr {[info exists ::env(DRC_TAIL_LIMIT)] ? $::env(DRC_TAIL_LIMIT) : 100}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM outlines, 2 um wider on every side so that pin markers count
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$inst getName] \
            [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
            [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
    }
}

proc marker_place {sources x y} {
    global sram_boxes
    if {[regexp {net:(VDD|VSS)\M} $sources]} {
        return supply
    }
    foreach entry $sram_boxes {
        lassign $entry name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return sram
        }
    }
    return logic
}

proc read_markers {path} {
    set markers {}
    set file [open $path]
    set type ""
    set sources ""
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line - type]} {
            set sources ""
        } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                      $line - x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer $sources [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        } elseif {[string trim $line] ne ""} {
            close $file
            error "unparsed line in $path: $line"
        }
    }
    close $file
    return $markers
}

# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------

set stem [expr {[info exists ::env(DRC_TAIL_STEM)] ? $::env(DRC_TAIL_STEM) : "route_drc.rpt"}]
set passes {}
foreach path [glob -nocomplain [file join $report_dir $stem-*.rpt]] {
    if {[regexp {\-([0-9]+)\.rpt$} $path - pass]} {
        lappend passes [list $pass $path]
    }
}
if {[llength $passes] == 0} {
    error "no per-pass marker reports in $report_dir"
}
set passes [lsort -integer -index 0 $passes]

set out_path [file join $report_dir route_drc_tail.txt]
if {[info exists ::env(DRC_TAIL_OUT)]} {
    set out_path $::env(DRC_TAIL_OUT)
}
set out [open $out_path w]
puts $out [format "%-5s %7s  %s" pass markers "by rule and layer"]
set tail {}
foreach entry $passes {
    lassign $entry pass path
    set markers [read_markers $path]
    array unset count
    foreach marker $markers {
        incr count([lindex $marker 0]/[lindex $marker 1])
    }
    set kinds {}
    foreach key [lsort [array names count]] {
        lappend kinds [list $key $count($key)]
    }
    set kinds [lsort -integer -decreasing -index 1 $kinds]
    set text [join [lmap kind [lrange $kinds 0 5] {format "%s %d" {*}$kind}] ", "]
    puts $out [format "%-5s %7d  %s" $pass [llength $markers] $text]
    if {[llength $markers] <= $tail_limit} {
        lappend tail $pass $markers
    }
}

# ---------------------------------------------------------------------------
# Places of the late markers
# ---------------------------------------------------------------------------

puts $out ""
puts $out [format "%-5s %-22s %-8s %-7s %9s %9s  %s" pass rule layer place x y sources]
foreach {pass markers} $tail {
    foreach marker $markers {
        lassign $marker type layer sources x y
        puts $out [format "%-5s %-22s %-8s %-7s %9.2f %9.2f  %s" $pass [string map {" " _} $type] $layer \
            [marker_place $sources $x $y] $x $y $sources]
    }
}
close $out
puts "wrote $out_path from [llength $passes] passes"
