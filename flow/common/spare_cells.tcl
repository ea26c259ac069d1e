# ===========================================================================
# spare_cells.tcl    Spare cell groups on free placement sites
# ===========================================================================

# Spare cells are named spare_<group>_<cell>_<n>, so that later stages, the
# ECO script and the sign-off command's frozen table find them by name. They
# go onto free sites of the legal placement and are fixed there at once.
# Every input is tied (RESET_B high, all other pins low, the flop's clock
# among them, so the tree builder never sees it), and every output stays
# open. The diodes' pins stay open too, because an ECO connects a diode
# straight to the net that needs it.

namespace eval spare {
    variable rows      {}
    variable occupied  [dict create]
    variable ties      0
    variable placed    0
    variable area      0.0
}

# ---------------------------------------------------------------------------
# Mix of one group
# ---------------------------------------------------------------------------

set spare_group_mix {
    sg13g2_sdfrbpq_1      1
    sg13g2_mux2_1         1
    sg13g2_dlygate4sd3_1  1
    sg13g2_xor2_1         1
    sg13g2_buf_4          1
    sg13g2_and2_1         2
    sg13g2_or2_1          1
    sg13g2_nand2_1        2
    sg13g2_nor2_1         2
    sg13g2_inv_1          2
    sg13g2_antennanp      2
}

set spare_tie_fanout  8
set spare_high_pins   {RESET_B}
set spare_open_masters {sg13g2_antennanp}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
# Rows and every placed instance are read once. Macros count with a keep-out
# of KEEPOUT um around them.

proc spare_sites_begin {keepout} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {int(ceil($keepout * $dbu))}]

    set spare::rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site  [$row getSite]
        set width [expr {[$row getSiteCount] * [$site getWidth]}]
        lappend spare::rows [list $y $x [expr {$x + $width}] [$site getWidth] [$site getHeight] [$row getOrient]]
    }
    set spare::rows [lsort -integer -index 0 $spare::rows]

    set row_ys [lsort -integer -unique [lmap row $spare::rows {lindex $row 0}]]
    set row_height [lindex [lindex $spare::rows 0] 4]
    set first_y [lindex $row_ys 0]
    set spare::occupied [dict create]
    foreach y $row_ys {
        dict set spare::occupied $y {}
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set x0 [expr {[$box xMin] - $pad}]
        set x1 [expr {[$box xMax] + $pad}]
        set y0 [expr {[$box yMin] - $pad}]
        set y1 [expr {[$box yMax] + $pad}]
        set first [expr {max(0, ($y0 - $first_y) / $row_height)}]
        for {set y [expr {$first_y + $first * $row_height}]} {$y < $y1} {incr y $row_height} {
            if {$y + $row_height > $y0 && [dict exists $spare::occupied $y]} {
                dict lappend spare::occupied $y [list $x0 $x1]
            }
        }
    }
    set spare::ties   0
    set spare::placed 0
    set spare::area   0.0
}

# The free site nearest to (X, Y) in dbu for a cell WIDTH wide, inside BOX
# and within REACH of the point in y and in x. Returns {x y orient} or {}.
proc spare_find_site {box x y width reach} {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set best {}
    set best_cost 1e18
    foreach row $spare::rows {
        lassign $row row_y row_x0 row_x1 site_width row_height orient
        if {$row_y < $box_y0 || $row_y + $row_height > $box_y1} continue
        if {abs($row_y + $row_height / 2 - $y) > $reach} continue
        set low  [expr {max($row_x0, $box_x0, $x - $reach)}]
        set high [expr {min($row_x1, $box_x1, $x + $reach)}]
        if {$high - $low < $width} continue

        # Gaps between the occupied spans, from west to east
        set edge $low
        set spans [lsort -integer -index 0 [dict get $spare::occupied $row_y]]
        lappend spans [list $high $high]
        foreach span $spans {
            lassign $span span_x0 span_x1
            if {$span_x1 <= $edge} continue
            set gap_end [expr {min($span_x0, $high)}]
            if {$gap_end - $edge >= $width} {
                set wanted [expr {min(max($x - $width / 2, $edge), $gap_end - $width)}]
                set site [expr {$row_x0 + (($wanted - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$site + $width > $gap_end} {
                    set site [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site_width) * $site_width}]
                }
                if {$site >= $edge} {
                    set cost [expr {abs($site + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $site $row_y $orient]
                    }
                }
            }
            set edge [expr {max($edge, $span_x1)}]
            if {$edge >= $high} break
        }
    }
    if {[llength $best] > 0} {
        lassign $best site row_y
        dict lappend spare::occupied $row_y [list $site [expr {$site + $width}]]
    }
    return $best
}

proc spare_place {inst box x y reach} {
    set width [[$inst getMaster] getWidth]
    set site [spare_find_site $box $x $y $width $reach]
    if {[llength $site] == 0} {
        error "spare cells: no free site for [$inst getName] within [expr {$reach / 1000.0}] um"
    }
    lassign $site site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# One group
# ---------------------------------------------------------------------------
# NAME is the group's name, CENTRE its point in um, MIX a list of master and
# count, BOX in um the region that must hold every cell.

proc place_spare_group {name centre mix box} {
    global spare_tie_fanout spare_high_pins spare_open_masters
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box_dbu [lmap value $box {expr {round($value * $dbu)}}]
    lassign [lmap value $centre {expr {round($value * $dbu)}}] x y
    set reach [expr {60 * $dbu}]

    # Cells, widest first, each on the free site nearest the centre
    set low  {}
    set high {}
    foreach {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        set cell [string map {sg13g2_ ""} $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master "spare_${name}_${cell}_$n"]
            spare_place $inst $box_dbu $x $y $reach
            incr spare::placed
            set spare::area [expr {$spare::area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {$master_name in $spare_open_masters} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
    }

    # Ties beside the group, one for each run of pins
    foreach {pins tie_master tie_pin} [list $low sg13g2_tielo L_LO $high sg13g2_tiehi L_HI] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set tie_name "${tie_master}_${name}_[expr {$first / $spare_tie_fanout}]"
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
            spare_place $tie $box_dbu $x $y $reach
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${tie_name}_net"]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            incr spare::ties
        }
    }
}

# ---------------------------------------------------------------------------
# Groups at a pitch
# ---------------------------------------------------------------------------
# BOX in um is cut into cells of about PITCH um, and each gets a group at
# its centre, so that any point of the box lies within one pitch of a
# group (half a pitch in x plus half a pitch in y).

proc place_spare_groups {prefix box pitch mix} {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows    [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set step_x  [expr {($x1 - $x0) / $columns}]
    set step_y  [expr {($y1 - $y0) / $rows}]
    set number  0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set centre [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
            place_spare_group ${prefix}_$number $centre $mix $box
            incr number
        }
    }
    puts [format "spare groups %-6s %3d in %d x %d, %.1f x %.1f um apart" $prefix $number $columns $rows $step_x $step_y]
    return $number
}

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Repair may not resize, buffer or remove a spare. A dont-touch instance
# takes no new connection either (ODB-0369), so this follows the last
# change to the ties and the supply connection. A dont-touch flop stops the tree builder (ODB-0370),
# so the flops are held by their fixed place and tied clock alone.

proc hold_spare_cells {} {
    global_connect
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr held
    }
    puts "spare cells held as dont-touch: $held"
}

proc report_spare_cells {} {
    puts [format "spare cells: %d placed, %.1f um2, %d tie cells added for them" \
        $spare::placed $spare::area $spare::ties]
}
