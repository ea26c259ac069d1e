# ===========================================================================
# cts.tcl    Clock trees, SRAM clocks and post-tree repair
# ===========================================================================

source [file join $::env(PROJECT_ROOT) flow/lane/lane.tcl]
source [file join $::env(PROJECT_ROOT) flow/lane/channels.tcl]
load_lane_stage 7_place
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set report_dir [file join $build_dir reports]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would balance the macros against the registers. They are
# taken off the clk net here and fed ahead of the tree below, so that each
# macro clock leads the registers that drive its inputs (about 1 ns of input
# hold at the slow corner) and is never late against its read registers
# (7.3 ns clock-to-output at the slow corner).

set sram_clock_pins {}
foreach {macro orientation} [lane_sram_column] {
    set pin [$macro findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk"} {
        error "[$macro getName]/A_CLK is on [[$pin getNet] getName], not on clk"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters and
# the clusters of clock gates stay at 8 sinks. Insertion delay is left on
# because the 148 gated branches sit about 0.8 ns deeper than the free
# registers, and without it the two groups were 1.5 ns apart. Left to
# itself the tree builder takes sg13g2_buf_16 throughout, which spent 46%
# of the lane's power. The trunks take sg13g2_buf_8, the leaves and gated
# branches sg13g2_buf_4, and no dummy loads are added.

repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 80 \
    -macro_clustering_size 8 \
    -distance_between_buffers 200 \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Only the trees of the clock ports keep the tree builder's non-default
# rule. The gated trees' roots are short nets in the densest clusters, and
# with double spacing they held the detailed router's last violations for
# fifteen passes (lane_route_4).
set ndr_cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[regexp {^((clknet|delaynet)_[0-9_]+)?(clk|ring_clk)(_regs)?$} [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr ndr_cleared
}
puts "non-default rule cleared on $ndr_cleared gated clock nets"

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# One buffer for each macro pair, placed between the pair's clock pins in
# its channel and driven from the clk port net ahead of the register tree.

set clock_port_net [[$block findBTerm clk] getNet]
set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pair_index 0
foreach {lower upper} $sram_clock_pins {
    set net [odb::dbNet_create $block sram_clock_$pair_index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer_master sram_clock_buffer_$pair_index]
    [$buffer findITerm A] connect $clock_port_net
    [$buffer findITerm X] connect $net
    $lower connect $net
    $upper connect $net
    set x [expr {([[$lower getBBox] xCenter] + [[$upper getBBox] xCenter]) / 2}]
    set y [expr {([[$lower getBBox] yCenter] + [[$upper getBBox] yCenter]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "sram_clock_buffer_%d at %.2f %.2f" $pair_index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr pair_index
}

# ---------------------------------------------------------------------------
# Signature store clock
# ---------------------------------------------------------------------------
# The signature store's enable is decided in the inner column about 1 mm
# from its pins, and with the 2.5 ns lead of the other macros it had no
# margin at the slow corner (lane_route_10). Its clock is taken instead
# from the end of the delay chain that the tree builder puts ahead of the
# register tree, which leaves a lead of about 1.5 ns over its registers,
# still above the macro's input hold of about 1 ns. Its buffer stands
# beside the tap and drives the long wire itself. Placed at the macro, it
# hung 1 mm of wire on the tap, and its delay read 0.484 ns at global
# route against 0.216 ns extracted.

set tap_net $clock_port_net
while 1 {
    set next ""
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^delaybuf_} [[$iterm getInst] getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$next eq ""} break
    set tap_net $next
}
set signature_pin [lindex $sram_clock_pins end]
set signature_macro [$signature_pin getInst]
if {[$signature_macro getName] ne "u_memory.u_signature.u_macro"} {
    error "the last SRAM clock pin is on [$signature_macro getName], not on the signature store"
}
$signature_pin disconnect
set net [odb::dbNet_create $block signature_clock]
$net setSigType CLOCK
set buffer [odb::dbInst_create $block $clock_buffer_master signature_clock_buffer]
[$buffer findITerm A] connect $tap_net
[$buffer findITerm X] connect $net
$signature_pin connect $net
set tap_driver ""
foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set tap_driver [$iterm getInst]
    }
}
if {$tap_driver ne ""} {
    lassign [$tap_driver getLocation] x y
} else {
    set pin_box [[$block findBTerm clk] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
}
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "signature store clock from [$tap_net getName]"

# ---------------------------------------------------------------------------
# Clock buffers beside their sinks
# ---------------------------------------------------------------------------
# The tree builder moves a buffer whose branch point falls on a macro to
# the nearest free rows, which can be the other pair channel, so that the
# branch crosses the SRAM column. Each clock buffer more than 40 um
# outside the box of its loads is moved to their centre, leaves first.

proc load_box {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        set net [[$inst findITerm Y] getNet]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set clock_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkinv|delaybuf)_} [$inst getName]]} {
        lappend clock_buffers $inst
    }
}
set reach [expr {40 * $dbu}]
set moved 0
for {set round 0} {$round < 4} {incr round} {
    foreach inst $clock_buffers {
        lassign [load_box $inst] x0 y0 x1 y1
        lassign [$inst getLocation] x y
        if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} {
            $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            incr moved
        }
    }
}
puts "clock buffers moved beside their sinks: $moved"

# ---------------------------------------------------------------------------
# Branches into the pair channels
# ---------------------------------------------------------------------------
# The tree builder also moves clock gates, some onto a macro, so the nets
# are split only once every cell is legal again.

detailed_placement
set channel_boxes [lane_channel_boxes]
split_clock_nets $channel_boxes [lane_channel_mouths $channel_boxes] [[ord::get_db] findMaster sg13g2_buf_8]

# ---------------------------------------------------------------------------
# Clock fanout
# ---------------------------------------------------------------------------
# Where few sinks remain, the tree builder gives the level above the leaves
# 16 loads, twice the kit's fanout limit. Such a net keeps its first eight
# loads in order along its longer side, and each further eight get a copy
# of the driver, fed from the driver's input and placed at their centre.

proc split_wide_clock_nets {limit} {
    set block [ord::get_db_block]
    set copies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set output_pin [[$iterm getMTerm] getName]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} continue
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            puts "not split: [$net getName], its driver [$driver getName] is no buffer"
            continue
        }
        set input_pin [[[lindex $inputs 0] getMTerm] getName]
        set input_net [[lindex $inputs 0] getNet]
        lassign [load_box $driver] x0 y0 x1 y1
        set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
        set keyed [lmap iterm $loads {
            set box [$iterm getBBox]
            list [expr {$axis ? [$box yCenter] : [$box xCenter]}] $iterm
        }]
        set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
        for {set first $limit} {$first < [llength $ordered]} {incr first $limit} {
            set group [lrange $ordered $first [expr {$first + $limit - 1}]]
            set name "clock_fanout_split_$copies"
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            set copy_net [odb::dbNet_create $block "${name}_net"]
            $copy_net setSigType CLOCK
            [$copy findITerm $input_pin] connect $input_net
            [$copy findITerm $output_pin] connect $copy_net
            set xs {}
            set ys {}
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
                lappend xs [[$iterm getBBox] xCenter]
                lappend ys [[$iterm getBBox] yCenter]
            }
            $copy setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                              [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "clock nets split for fanout: $copies copies of their drivers"
}

split_wide_clock_nets 8

# ---------------------------------------------------------------------------
# Registers on trunk nets
# ---------------------------------------------------------------------------
# The tree builder hangs a few registers straight on a trunk net, which can
# run 600 um from its buffer, and their clock pins then miss the 150 ps
# slew at typical (202 ps on u_ingress.capture_pixels[0] in lane_route_7).
# Each such register moves to the nearest leaf below that trunk with a free
# place, so that it keeps its branch of the tree, or else gets a leaf
# buffer of its own beside it.

proc clock_leaves_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
                    lappend pending $output
                    incr buffers
                }
            }
        }
        if {$buffers == 0 && $current ne $net} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc move_registers_off_trunks {limit} {
    set block [ord::get_db_block]
    set moved 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
        set registers {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_sdf* [$master getName]]} {
                lappend registers $iterm
            } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
                incr buffers
            }
        }
        if {$buffers == 0 || [llength $registers] == 0} continue
        set leaves [clock_leaves_below $net]
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_distance 0
            foreach leaf $leaves {
                if {[llength [$leaf getITerms]] > $limit} continue
                set driver [clock_net_driver $leaf]
                if {$driver eq ""} continue
                lassign [$driver getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                set name "clock_trunk_leaf_$added"
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
                set leaf_net [odb::dbNet_create $block "${name}_net"]
                $leaf_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $leaf_net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set best $leaf_net
                incr added
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    puts "registers moved off trunk nets: $moved, $added of them onto a new sg13g2_buf_4 leaf"
}

move_registers_off_trunks 8

global_connect

# The port net now runs to both channels as well as to the tree root.
repair_clock_nets
detailed_placement

# ---------------------------------------------------------------------------
# Scan chains along the leaves
# ---------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow/common/scan_stitch.tcl]
reorder_scan_chains 4 40.0 [file join $report_dir scan_chains_cts.txt] \
    [file join $report_dir scan_chains.txt] [file join $report_dir scan_chains_ordered.txt]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_lane_sdc flow

estimate_parasitics -placement

puts "clock tree before repair"
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Setup and hold repair at both corners
# ---------------------------------------------------------------------------

set hold_margin 0.05

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_macros
check_supplies
check_constrained

proc report_corner {corner} {
    puts [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

report_corner slow
report_corner fast
report_clock_latency -digits 3
report_clock_skew -digits 3
puts "cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
report_cell_usage

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $report_dir cts_setup.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
    -digits 3 > [file join $report_dir cts_hold_fast.rpt]
report_checks -path_delay min -group_path_count 10 -corner slow -format full_clock_expanded \
    -digits 3 > [file join $report_dir cts_hold_slow.rpt]
set sram_macros [get_cells u_memory.*.u_macro]
report_checks -path_delay max -from $sram_macros -group_path_count 4 -format full_clock_expanded \
    -digits 3 > [file join $report_dir cts_sram.rpt]
report_checks -path_delay min -to $sram_macros -group_path_count 4 -corner slow -format full_clock_expanded \
    -digits 3 >> [file join $report_dir cts_sram.rpt]

save_lane_stage 8_cts
