# ===========================================================================
# abstract.tcl    Abstract LEF of the lane
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
read_db [file join $build_dir $::env(LANE_VIEW_STAGE).odb]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------------------
# The lane routes on Metal1 to Metal5, so the top must see these layers
# closed over the whole outline, before the lane is routed as well.

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# ---------------------------------------------------------------------------
# Supply stripes
# ---------------------------------------------------------------------------
# The TopMetal1 stripes and the top cuts of their via stacks would also be
# written as obstructions over the VDD and VSS pins, and would close
# TopMetal1, which the top routes through. They are removed in this session
# only, so the stripes appear as pins alone.

proc reaches_top_metal {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return [expr {[[$via getTopLayer] getName] eq "TopMetal1"}]
    }
    return [expr {[[$box getTechLayer] getName] eq "TopMetal1"}]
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
puts "abstract: $removed TopMetal1 supply shapes left to the pins"

write_abstract_lef -bloat_factor 0 [file join $build_dir twc_lane.lef]
