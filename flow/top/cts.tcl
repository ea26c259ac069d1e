# ============================================================================
# cts.tcl    Clock trees and post-tree repair of twc_top
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

load_stage placed

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}
set clocks {clk ring_clk}
set cells_before [llength [$block getInsts]]
file mkdir $top_build/reports

# ----------------------------------------------------------------------------
# Lane clock pins off the port nets
# ----------------------------------------------------------------------------
# On a shared net the tree builder puts the lanes and the clock gates on
# one macro tree and delays only the register tree to the lanes' insertion
# delay, which left the gated branches 1.7 ns early and the register tree
# with 1.5 ns of skew. The top's trees are therefore built without the
# lanes, and the lanes get a branch of their own afterwards.
set lane_pins {}
foreach clock $clocks {
    set port_net [[$block findBTerm $clock] getNet]
    foreach lane $lanes {
        set iterm [[$block findInst $lane] findITerm $clock]
        if {[$iterm getNet] ne $port_net} {
            error "$lane/$clock is not on the $clock port net"
        }
        $iterm disconnect
        dict lappend lane_pins $clock $iterm
    }
}

# ----------------------------------------------------------------------------
# Top trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the clock nets too. Insertion delay is
# left on, so that the gated branches are balanced against the free
# registers.
repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers 150 \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Lane branches
# ----------------------------------------------------------------------------
# All four clock pins of a clock face the central channel, the near pair
# at one height and the far pair at another. Each branch runs from a buffer
# beside the port east along the south band to the mouth of the central
# channel, and up the channel to a tap halfway between the pairs, so that
# the buffers of the long-wire repair land in rows and not over a lane,
# where legalizing moved them by hundreds of microns. At the tap two buffers
# drive one arm each, to the near and the far pair, so that both pairs hang
# on arms of equal length. Every lane pin has a buffer of its own at the
# end of its arm. Long wires are buffered afterwards, alike on both arms.
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]

proc place_clock_buffer {name input_net output_net x y} {
    global block branch_master
    set buffer [odb::dbInst_create $block $branch_master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc pin_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter] / double([llength $iterms])}]
        set y [expr {$y + [$box yCenter] / double([llength $iterms])}]
    }
    return [list $x $y]
}

foreach clock $clocks {
    set pins [dict get $lane_pins $clock]
    lassign [pin_centre [lrange $pins 0 1]] near_x near_y
    lassign [pin_centre [lrange $pins 2 3]] far_x far_y
    set tap_x [expr {($near_x + $far_x) / 2}]
    set tap_y [expr {($near_y + $far_y) / 2}]
    set port [[$block findBTerm $clock] getBBox]

    set mouth_y [expr {[[[$block findInst u_lane0] getBBox] yMin] - 10 * $dbu}]

    foreach name {trunk riser near_arm far_arm} {
        set net($name) [odb::dbNet_create $block lane_${clock}_${name}_net]
        $net($name) setSigType CLOCK
    }
    place_clock_buffer lane_${clock}_root [[$block findBTerm $clock] getNet] $net(trunk) \
        [expr {[$port xMax] + 20 * $dbu}] [$port yCenter]
    place_clock_buffer lane_${clock}_mouth $net(trunk) $net(riser) $tap_x $mouth_y
    place_clock_buffer lane_${clock}_near_tap $net(riser) $net(near_arm) $tap_x $tap_y
    place_clock_buffer lane_${clock}_far_tap  $net(riser) $net(far_arm)  $tap_x $tap_y

    foreach iterm $pins lane $lanes {
        set arm [expr {$lane in {u_lane0 u_lane1} ? $net(near_arm) : $net(far_arm)}]
        set leaf [odb::dbNet_create $block ${lane}_${clock}_net]
        $leaf setSigType CLOCK
        $iterm connect $leaf
        lassign [pin_centre [list $iterm]] x y
        place_clock_buffer ${lane}_${clock}_buffer $arm $leaf $x $y
    }
}
repair_clock_nets -max_wire_length 400

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay ahead of the top's trees
# ----------------------------------------------------------------------------
# The top's flops that exchange data with the lanes must see the clock with
# the lanes' own registers, which sit the lane's mean register insertion
# behind the lane's clock pin (the lane's port budgets count from that
# mean; the view's max_clock_tree_path, the latest register, lay 0.5 ns
# later at the slow corner with the lane's trees of release 1.1). Buffers are added ahead of the top's tree
# root, one at a time, until the top's flops at the lane hops reach the
# lanes' registers on average over the slow and fast corners. A buffer
# chain slows less from fast to slow than the lane's tree does, so matching
# one corner alone leaves the other 0.4 to 0.7 ns apart.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

proc clock_gap {lane_pins insertion_slow insertion_fast hop_pins} {
    set late  [expr {[mean_arrival $lane_pins max] + $insertion_slow - [mean_arrival $hop_pins max]}]
    set early [expr {[mean_arrival $lane_pins min] + $insertion_fast - [mean_arrival $hop_pins min]}]
    return [list [expr {($late + $early) / 2}] $late $early]
}

foreach clock $clocks {
    set insertion_slow [lane_mean_insertion $::env(LANE_CLOCKS_SLOW) $clock]
    set insertion_fast [lane_mean_insertion $::env(LANE_CLOCKS_FAST) $clock]
    set lane_clock_pins [lmap lane $lanes {list $lane/$clock}]
    set hop_pins [lmap name [lane_port_registers $clock] {list $name/CLK}]

    # Long-wire repair may have buffered the port net, so the branching
    # point is found by walking back from the lane branch's root buffer.
    set port_net [[$block findBTerm $clock] getNet]
    set entry [[$block findInst lane_${clock}_root] findITerm A]
    while 1 {
        set root_loads {}
        foreach iterm [[$entry getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $entry} {
                lappend root_loads $iterm
            }
        }
        if {[llength $root_loads] || [$entry getNet] eq $port_net} break
        set entry [[[[$entry getNet] getFirstOutput] getInst] findITerm A]
    }
    if {![llength $root_loads]} {
        error "$clock: no top tree beside the lane branch"
    }
    lassign [[$entry getInst] getLocation] x y

    set count 0
    lassign [clock_gap $lane_clock_pins $insertion_slow $insertion_fast $hop_pins] gap late early
    puts [format "%s: top flops at lane hops ahead of the lanes' registers by %.3f ns late, %.3f ns early" \
        $clock $late $early]
    while {$gap > 0.03 && $count < 60} {
        set names [lmap iterm $root_loads {list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${clock}_delay_buffer -net_name ${clock}_delay_net
        set buffer [[[[lindex $root_loads 0] getNet] getFirstOutput] getInst]
        set root_loads [list [$buffer findITerm A]]
        estimate_parasitics -placement
        lassign [clock_gap $lane_clock_pins $insertion_slow $insertion_fast $hop_pins] gap late early
        incr count
    }
    if {$gap > 0.03} {
        error [format "%s: the top's tree is still %.3f ns ahead of the lanes after %d buffers" $clock $gap $count]
    }
    puts [format "%s: %d delay buffers ahead of the top's tree, then ahead by %.3f ns late, %.3f ns early" \
        $clock $count $late $early]
}

detailed_placement
estimate_parasitics -placement

puts "clock tree before repair"
report_corner slow
report_corner fast
report_lane_clocks $top_build/reports/cts_arrivals_before.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.10

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained

puts "clock tree after repair"
report_corner slow
report_corner fast
report_lane_clocks $top_build/reports/cts_arrivals.rpt
report_clock_latency -digits 3
puts "cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
report_cell_usage

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_build/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $top_build/reports/cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $top_build/reports/cts_hold_slow.rpt

save_stage cts
