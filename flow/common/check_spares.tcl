# ===========================================================================
# check_spares.tcl    Spare cells against the placed database
# ===========================================================================
# Usage: SPARE_REFERENCE=PLACED_DB run_stage.sh BUILD_DIR NAME check_spares.tcl DATABASE

set project_root $::env(PROJECT_ROOT)
set errors {}

proc fail {message} {
    global errors
    if {[llength $errors] < 50} {
        puts "FAIL $message"
    }
    lappend errors $message
}

# ---------------------------------------------------------------------------
# Spare records
# ---------------------------------------------------------------------------
# Each input is recorded by what drives it: the tie master, "open", or the
# driving cell and pin of anything else.

proc input_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    if {[llength [$net getBTerms]] > 0} {
        return "port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set master [[[$other getInst] getMaster] getName]
            if {[string match sg13g2_tie* $master]} {
                return $master
            }
            return "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
    }
    return undriven
}

proc spare_records {block} {
    set records [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set inputs  {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                lappend inputs $pin [input_source $iterm]
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs "$pin on [[$iterm getNet] getName]"
            }
        }
        dict set records [$inst getName] [dict create \
            master   [[$inst getMaster] getName] \
            location [$inst getLocation] \
            orient   [$inst getOrient] \
            status   [$inst getPlacementStatus] \
            held     [$inst isDoNotTouch] \
            inputs   $inputs \
            outputs  $outputs]
    }
    return $records
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

set reference_path [file join $project_root $::env(SPARE_REFERENCE)]
set database_path  [file join $project_root $::env(STAGE_INPUT)]
read_db $database_path
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set later [spare_records $block]

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference_path
set reference [spare_records [[$reference_db getChip] getBlock]]
puts "reference $reference_path: [dict size $reference] spare cells"
puts "database  $database_path: [dict size $later] spare cells"
if {[dict size $reference] == 0} {
    fail "the reference database holds no spare cell"
}

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------
# At placement every spare is fixed, every output open and every input tied
# or open.

dict for {name record} $reference {
    if {[dict get $record status] ne "FIRM"} {
        fail "$name is [dict get $record status] in the reference, not fixed"
    }
    foreach output [dict get $record outputs] {
        fail "$name has $output in the reference"
    }
    foreach {pin source} [dict get $record inputs] {
        if {$source ni {sg13g2_tiehi sg13g2_tielo open}} {
            fail "$name/$pin comes from $source in the reference"
        }
    }
}

# ---------------------------------------------------------------------------
# Later database
# ---------------------------------------------------------------------------

dict for {name record} $reference {
    if {![dict exists $later $name]} {
        fail "$name is missing"
        continue
    }
    set now [dict get $later $name]
    if {[dict get $now master] ne [dict get $record master]} {
        fail "$name is [dict get $now master], placed as [dict get $record master]"
    }
    if {[dict get $now location] ne [dict get $record location] || [dict get $now orient] ne [dict get $record orient]} {
        lassign [dict get $record location] x0 y0
        lassign [dict get $now location] x1 y1
        fail [format "%s moved from %.2f %.2f %s to %.2f %.2f %s" $name \
            [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [dict get $record orient] \
            [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [dict get $now orient]]
    }
    if {[dict get $now status] ne "FIRM"} {
        fail "$name is [dict get $now status], no longer fixed"
    }
    if {[dict get $record held] && ![dict get $now held]} {
        fail "$name is no longer dont-touch"
    }
    foreach output [dict get $now outputs] {
        fail "$name has $output"
    }
    set before [dict get $record inputs]
    foreach {pin source} [dict get $now inputs] {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $source} {
            fail "$name/$pin comes from $source, at placement from [expr {[dict exists $before $pin] ? [dict get $before $pin] : {nothing}}]"
        }
    }
}
dict for {name record} $later {
    if {![dict exists $reference $name]} {
        fail "$name was added after placement"
    }
}

# ---------------------------------------------------------------------------
# Count and area by master
# ---------------------------------------------------------------------------

set counts [dict create]
set area 0.0
dict for {name record} $later {
    set master_name [dict get $record master]
    dict incr counts $master_name
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
foreach master_name [lsort [dict keys $counts]] {
    puts [format "  %-22s %5d" $master_name [dict get $counts $master_name]]
}
puts [format "spare cells: %d, %.1f um2" [dict size $later] $area]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $errors] > 0} {
    puts "check_spares: [llength $errors] failures"
    exit 1
}
puts "check_spares: pass"
