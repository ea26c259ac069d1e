# ===========================================================================
# cell_classes.tcl    Cell counts and area by class
# ===========================================================================
# Usage: CLASS_DATABASE=DB CLASS_REPORT=TSV openroad -exit cell_classes.tcl

proc cell_class {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isFiller] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        return filler
    }
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    switch -glob $name {
        sg13g2_tie*     { return tie }
        sg13g2_dlygate* { return hold }
        sg13g2_antenna* { return diode }
        sg13g2_*lgcp*   { return clock_gate }
        sg13g2_sdf*     -
        sg13g2_df*      -
        sg13g2_dl*      { return flop }
    }
    if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                [[$iterm getNet] getSigType] eq "CLOCK"} {
                return clock_buffer
            }
        }
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            return port_buffer
        }
        if {[string match sg13g2_buf_* $name]} {
            return repeater
        }
    }
    return logic
}

set classes {flop clock_gate clock_buffer hold repeater port_buffer tie diode spare logic}
read_db $::env(CLASS_DATABASE)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set count [dict create]
set area  [dict create]
foreach class [concat $classes macro filler] {
    dict set count $class 0
    dict set area $class 0.0
}
foreach inst [$block getInsts] {
    set class  [cell_class $inst]
    set master [$inst getMaster]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Utilization on the plan's basis, cells over the core less the macros
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cells     0.0
foreach class $classes {
    set cells [expr {$cells + [dict get $area $class]}]
}

set out [open $::env(CLASS_REPORT) w]
foreach class $classes {
    puts $out [format "%s\t%d\t%.1f" $class [dict get $count $class] [dict get $area $class]]
}
puts $out [format "cells\t%d\t%.1f" [tcl::mathop::+ {*}[lmap class $classes {dict get $count $class}]] $cells]
puts $out [format "utilization_pct\t\t%.2f" [expr {100.0 * $cells / ($core_area - [dict get $area macro])}]]
close $out
