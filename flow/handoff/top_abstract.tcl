# ===========================================================================
# top_abstract.tcl    Abstract LEF of twc_top
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/handoff/handoff.tcl]
read_db [level_database twc_top]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------------------
# The top routes on Metal1 to TopMetal1, so these layers are closed over
# the whole die, also in views of a placed top.

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $signal_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# ---------------------------------------------------------------------------
# Supply straps
# ---------------------------------------------------------------------------
# The TopMetal2 straps and the vias that land on them would also be written
# as obstructions over the VDD and VSS pins and would close TopMetal2. They
# are removed in this session only, so the straps appear as pins alone.

proc reaches_top_metal {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return [expr {[[$via getTopLayer] getName] eq "TopMetal2"}]
    }
    return [expr {[[$box getTechLayer] getName] eq "TopMetal2"}]
}

set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[reaches_top_metal $box]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "top_abstract: $removed TopMetal2 supply shapes left to the pins"

write_abstract_lef -bloat_factor 0 [file join $handoff_dir twc_top twc_top.lef]
