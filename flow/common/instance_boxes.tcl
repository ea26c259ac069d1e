# ===========================================================================
# instance_boxes.tcl    Every instance's box and input nets, for naming
#                       the markers of a layout check
# ===========================================================================
# BOXES_DB is the database, BOXES_OUT the table written: one row per
# instance, tab-separated, in um:
#   inst NAME MASTER ORIENT X0 Y0 X1 Y1 PIN=NET,PIN=NET...
# with the input pins of a standard cell, and every signal pin of a block.

read_db $::env(BOXES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES_OUT) w]
set rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$master isBlock]} {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        } elseif {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $out [join [list inst [$inst getName] [$master getName] [$inst getOrient] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [join $pins ,]] "\t"]
    incr rows
}
close $out
if {$rows == 0} {
    error "instance_boxes: no instance in $::env(BOXES_DB)"
}
puts "instance_boxes: $rows instances written to $::env(BOXES_OUT)"
