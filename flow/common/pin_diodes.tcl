# ===========================================================================
# pin_diodes.tcl    Diodes beside the input pins of hardened blocks and
#                   SRAMs, beside the gates that hardened blocks drive, and
#                   beside the input ports of the block being built
# ===========================================================================
#
# The router's antenna check reads LEF views. A hardened lane's abstract
# carries no gate area and an SRAM's LEF carries only part of its own wire
# (up to 41% of the ratio), so a net into or out of a macro can break the
# kit's ratio in the GDS while check_antennas passes; so can the wire that
# the next level up brings to one of this block's inputs. A diode counts
# at a layer only where a wire at or below that layer joins it, so each
# such pin gets a diode of its own, beside it, on the net that reaches it:
# a short wire joins the two on the lowest layers. Beside a hardened
# block, each gate that the block drives gets one as well.
#
# In the lane a net driven by a tie cell gets no diode: the tie's
# diffusion protects it, and the lane's ties are shared only within 30 um
# (share_ties.tcl). The top gives every lane input a diode, tied or not.
#
# A pin is an instance pin (dbITerm) or a port of the block (dbBTerm).
# Procedures:
#   macro_input_pins INSTS ?WITH_TIES?
#                                 input pins of INSTS on signal nets that
#                                 a logic cell drives (or a tie, if WITH_TIES)
#   macro_driven_gates INSTS      input pins of standard cells driven by
#                                 an output of INSTS
#   port_inputs                   the block's input ports on signal and
#                                 clock nets
#   port_inputs_except NAMES      the same without the ports named
#   macro_pins_but_clocks PINS    PINS without the macros' clock pins
#   pin_diode DIODES PIN RADIUS   the diode of PIN's net nearest to the
#                                 pin, and its distance in um, within RADIUS
#   add_pin_diodes PINS PREFIX RADIUS
#                                 a diode beside each pin of PINS whose net
#                                 has none within RADIUS um; returns the new
#                                 instances with their pins
#   place_fixed_diodes PINS PREFIX REACH
#                                 after global placement: a fixed diode on
#                                 the free site nearest each pin of PINS, in
#                                 the rows within REACH um of the edge that
#                                 the pin lies on; returns the new instances
#   place_port_diodes PREFIX ?SKIP?
#                                 the same for each input port but those
#                                 named in SKIP, within 16 um
#   check_pin_diodes PINS RADIUS REPORT
#                                 the nearest diode of each pin, written to
#                                 REPORT; returns the pins without one

proc pin_diode_master {} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "pin_diodes: no sg13g2_antennanp master"
    }
    return $master
}

proc is_port {pin} {
    return [string match *dbBTerm $pin]
}

proc is_tie_master {master} {
    return [string match sg13g2_tie* [$master getName]]
}

proc net_driver_masters {net} {
    set masters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend masters [[$iterm getInst] getMaster]
        }
    }
    return $masters
}

proc macro_input_pins {insts {with_ties 0}} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set tied 0
            foreach master [net_driver_masters $net] {
                if {[is_tie_master $master]} { set tied 1 }
            }
            if {$tied && !$with_ties} continue
            lappend pins $iterm
        }
    }
    return $pins
}

# Input pins of standard cells on NETS, diodes left out, each pin once.
proc net_gates {nets} {
    set gates [dict create]
    foreach net $nets {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
            dict set gates [$load getId] $load
        }
    }
    return [dict values $gates]
}

proc macro_driven_gates {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend nets $net
        }
    }
    return [net_gates $nets]
}

proc port_inputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$bterm getNet] eq "NULL"} continue
        lappend ports $bterm
    }
    return $ports
}

proc port_inputs_except {names} {
    set ports {}
    foreach port [port_inputs] {
        if {[$port getName] ni $names} {
            lappend ports $port
        }
    }
    return $ports
}

# PINS without the macros' clock pins (the kit's SRAMs name them A_CLK and
# B_CLK), which sit on clock nets until the tree is built.
proc macro_pins_but_clocks {pins} {
    set kept {}
    foreach pin $pins {
        if {![string match *_CLK [[$pin getMTerm] getName]]} {
            lappend kept $pin
        }
    }
    return $kept
}

proc pin_name {pin} {
    if {[is_port $pin]} {
        return "port [$pin getName]"
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# The point of a pin: the centre of its shapes, in database units.
proc pin_point {pin} {
    set box [$pin getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Diodes of every net, keyed by net id, as lists of {inst x y}.
proc net_diodes {} {
    set diodes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            error "pin_diodes: antenna cell [$inst getName] has no pin A"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [pin_point $iterm] x y
        dict lappend diodes [$net getId] [list $inst $x $y]
    }
    return $diodes
}

proc pin_diode {diodes pin radius} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [$pin getNet]
    lassign [pin_point $pin] px py
    set best {}
    set best_distance {}
    if {[dict exists $diodes [$net getId]]} {
        foreach entry [dict get $diodes [$net getId]] {
            lassign $entry inst x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best_distance eq "" || $best_distance > $radius} {
        return [list {} $best_distance]
    }
    return [list $best $best_distance]
}

# A point for the diode of a pin: for a port, just inside the core beside
# it; for a macro pin, outside the macro edge that the pin lies on; for a
# standard cell, just west of it. The legalizer takes it to the nearest
# free site.
proc diode_point {pin} {
    set master [pin_diode_master]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [pin_point $pin] x y
    if {[is_port $pin]} {
        set block [ord::get_db_block]
        set core  [$block getCoreArea]
        set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        return [list $x $y]
    }
    set inst [$pin getInst]
    set box  [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        return [list [expr {[$box xMin] - $width}] [$box yMin]]
    }
    set edge [$pin getBBox]
    set x [expr {$x - $width / 2}]
    if {[$edge yMin] <= [$box yMin]} {
        return [list $x [expr {[$box yMin] - $height}]]
    } elseif {[$edge yMax] >= [$box yMax]} {
        return [list $x [$box yMax]]
    } elseif {[$edge xMin] <= [$box xMin]} {
        return [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]]
    }
    return [list [$box xMax] [expr {$y - $height / 2}]]
}

proc add_pin_diodes {pins prefix radius} {
    set block  [ord::get_db_block]
    set master [pin_diode_master]
    set diodes [net_diodes]
    set added {}
    set index 0
    foreach pin $pins {
        lassign [pin_diode $diodes $pin $radius] found distance
        if {$found ne ""} continue
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        [$diode findITerm A] connect [$pin getNet]
        lassign [diode_point $pin] x y
        $diode setLocation [expr {round($x)}] [expr {round($y)}]
        $diode setPlacementStatus PLACED
        lappend added [list $diode $pin]
        # A net with several pins in PINS takes one diode for each.
        lassign [pin_point [$diode findITerm A]] dx dy
        dict lappend diodes [[$pin getNet] getId] [list $diode $dx $dy]
    }
    return $added
}

# Each pin's nearest diode on its net. A line per pin, worst first, and
# the pins without a diode within RADIUS are returned.
proc check_pin_diodes {pins radius report_file} {
    set diodes [net_diodes]
    set rows {}
    set missing {}
    set worst 0.0
    foreach pin $pins {
        lassign [pin_diode $diodes $pin 1e9] diode distance
        set name [pin_name $pin]
        if {$diode eq ""} {
            lappend rows [list 1e9 $name [[$pin getNet] getName] "none"]
            lappend missing $pin
            continue
        }
        lappend rows [list $distance $name [[$pin getNet] getName] [$diode getName]]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $radius} {
            lappend missing $pin
        }
    }
    set file [open $report_file w]
    puts $file [format "# %d pins, radius %.1f um, %d without a diode within it, worst %.2f um" \
        [llength $pins] $radius [llength $missing] $worst]
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row distance name net diode
        puts $file [format "%-48s %-36s %-24s %s" $name $net $diode \
            [expr {$distance >= 1e9 ? "none" : [format "%.2f um" $distance]}]]
    }
    close $file
    puts [format "pin diodes: %d pins, %d without a diode within %.1f um, nearest worst %.2f um (%s)" \
        [llength $pins] [llength $missing] $radius $worst $report_file]
    return $missing
}

# ---------------------------------------------------------------------------
# Fixed diodes before the repair
# ---------------------------------------------------------------------------
# Placed after global placement and fixed, so that the legalizer and the
# timing repair place the logic around them, and the cells that crowd the
# pins later cannot push them away. Each diode takes the free site nearest
# its pin in the rows within REACH um of the edge that the pin lies on:
# inside the die for a port, outside the macro for a macro pin. Fixed
# cells (spare cells, diodes placed before) hold their sites. Clock ports
# and the macros' clock pins are left out: the tree builder stops on a
# diode on a clock net (it crashed in the lane's trees of ring_clk and of
# the SRAMs' clk), so their diodes are added once the tree is built, by
# add_pin_diodes.

# The edge of OUTLINE nearest the pin box BOX: 0 south, 1 north, 2 west,
# 3 east.
proc pin_edge {box outline} {
    set distances [list [expr {abs([$box yMin] - [$outline yMin])}] \
                        [expr {abs([$outline yMax] - [$box yMax])}] \
                        [expr {abs([$box xMin] - [$outline xMin])}] \
                        [expr {abs([$outline xMax] - [$box xMax])}]]
    return [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}

# How far ROW lies from the edge, on the side where the pin's diode goes,
# or -1 where the row is on the other side.
proc row_depth {rbox outline edge inside} {
    if {$inside} {
        switch $edge {
            0 { return [expr {[$rbox yMin] - [$outline yMin]}] }
            1 { return [expr {[$outline yMax] - [$rbox yMax]}] }
            2 { return [expr {[$rbox xMin] - [$outline xMin]}] }
            3 { return [expr {[$outline xMax] - [$rbox xMax]}] }
        }
    }
    switch $edge {
        0 { set depth [expr {[$outline yMin] - [$rbox yMax]}] }
        1 { set depth [expr {[$rbox yMin] - [$outline yMax]}] }
        2 { set depth [expr {[$outline xMin] - [$rbox xMax]}] }
        3 { set depth [expr {[$rbox xMin] - [$outline xMax]}] }
    }
    return [expr {$depth < 0 ? -1 : $depth}]
}

proc place_fixed_diodes {pins prefix reach_um} {
    set block  [ord::get_db_block]
    set master [pin_diode_master]
    set width  [$master getWidth]
    set height [$master getHeight]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set reach  [expr {round($reach_um * $dbu)}]
    set rows   [$block getRows]

    # Sites that fixed cells hold, by row.
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        foreach row $rows {
            set rbox [$row getBBox]
            if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin] &&
                [$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin]} {
                dict lappend taken $row [list [$box xMin] [$box xMax]]
            }
        }
    }

    set added {}
    set index 0
    foreach pin $pins {
        lassign [pin_point $pin] px py
        set box [$pin getBBox]
        if {[is_port $pin]} {
            set outline $die
            set inside 1
        } else {
            set outline [[$pin getInst] getBBox]
            set inside 0
        }
        set edge [pin_edge $box $outline]
        set best {}
        foreach row $rows {
            set rbox [$row getBBox]
            set site [[$row getSite] getWidth]
            set depth [row_depth $rbox $outline $edge $inside]
            if {$depth < 0 || $depth > $reach} continue
            if {$edge < 2} {
                set want [expr {$px - $width / 2}]
            } else {
                if {abs([$rbox yMin] + $height / 2 - $py) > $reach} continue
                set want [expr {($edge == 2) == $inside ? [$rbox xMin] : [$rbox xMax] - $width}]
            }
            # The free site of the row nearest the wanted one, within reach.
            set spans {}
            if {[dict exists $taken $row]} {
                set spans [dict get $taken $row]
            }
            set x0 [$rbox xMin]
            set first [expr {round(double($want - $x0) / $site)}]
            set found {}
            for {set step 0} {$step * $site <= $reach && $found eq ""} {incr step} {
                foreach k [list [expr {$first + $step}] [expr {$first - $step}]] {
                    set x [expr {$x0 + $k * $site}]
                    if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
                    set free 1
                    foreach span $spans {
                        lassign $span a b
                        if {$x < $b && $x + $width > $a} { set free 0; break }
                    }
                    if {$free} {
                        set found $x
                        break
                    }
                }
            }
            if {$found eq ""} continue
            set cost [expr {abs($found + $width / 2 - $px) + abs([$rbox yMin] + $height / 2 - $py)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $found [$rbox yMin] [$row getOrient]]
            }
        }
        if {$best eq ""} {
            error "pin_diodes: no free site within $reach_um um of [pin_name $pin]"
        }
        lassign $best cost row x y orient
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        [$diode findITerm A] connect [$pin getNet]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        dict lappend taken $row [list $x [expr {$x + $width}]]
        lappend added $diode
    }
    return $added
}

proc place_port_diodes {prefix {skip {}}} {
    return [place_fixed_diodes [port_inputs_except $skip] $prefix 16.0]
}

# ---------------------------------------------------------------------------
# Ratios read with a margin
# ---------------------------------------------------------------------------
# The router's check reads each wire from the LEF's widths and lengths; the
# kit's deck reads the drawn shapes, and read 202.1 to 203.5 on hold
# buffers that the router's check left at 198.3 to 199.7 (run
# signoff_run_5). repair_antennas -ratio_margin does not make the router
# repair a net under the ratio: a round with a margin of 20 added no diode
# while such a net stood at 199.7. So the repair rounds read every ratio of
# the technology (each layer's PAR and CAR) at a fraction of its value, and
# the checks after them read it at a larger fraction.
#   antenna_ratio_fraction F      every ratio read at F of the LEF's value
#                                 (1.0 restores it); returns the old F
#   check_antennas_at F REPORT    the nets over F of the ratio, counted
#                                 with the ratios restored afterwards

if {![info exists ::antenna_ratio_values]} {
    set ::antenna_ratio_values {}
    set ::antenna_ratio_current 1.0
}

proc antenna_ratio_fraction {fraction} {
    if {$fraction <= 0.0 || $fraction > 1.0} {
        error "antenna_ratio_fraction: $fraction is not in (0, 1]"
    }
    set tech [ord::get_db_tech]
    set scaled 0
    foreach layer [$tech getLayers] {
        if {![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        set name [$layer getName]
        if {![dict exists $::antenna_ratio_values $name]} {
            dict set ::antenna_ratio_values $name [list [$rule getPAR] [$rule getCAR]]
        }
        lassign [dict get $::antenna_ratio_values $name] par car
        if {$par > 0} { $rule setPAR [expr {$par * $fraction}]; incr scaled }
        if {$car > 0} { $rule setCAR [expr {$car * $fraction}]; incr scaled }
    }
    if {$scaled == 0} {
        error "antenna_ratio_fraction: the technology has no antenna ratio to read"
    }
    set old $::antenna_ratio_current
    set ::antenna_ratio_current $fraction
    return $old
}

proc check_antennas_at {fraction report_file} {
    set old [antenna_ratio_fraction $fraction]
    set nets [check_antennas -report_file $report_file]
    antenna_ratio_fraction $old
    puts [format "antenna nets over %.0f%% of the ratio: %d (%s)" [expr {$fraction * 100}] $nets $report_file]
    return $nets
}
