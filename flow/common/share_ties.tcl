# ===========================================================================
# share_ties.tcl    Shared tie cells for nearby tied pins
# ===========================================================================

# Synthesis and repair_tie_fanout leave one tie cell for every tied pin,
# mostly the reset pins of flops without a reset. Here the pins of each
# constant are binned in squares of SPAN um and taken in runs of at most
# FANOUT along x; each run keeps one of its tie cells, placed at the run's
# centre, and the other cells are removed. Nets that reach a port are left
# alone. Run on placed cells, ahead of detailed placement.
proc share_tie_cells {fanout span} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bin   [expr {int($span * $dbu)}]
    set before 0
    set after  0
    set longest 0

    foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set loads {}
        set ties  {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
            lappend ties $inst
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list [expr {$x / $bin}] [expr {$y / $bin}] $x $y $iterm]
            }
        }
        incr before [llength $ties]

        # Runs of loads
        set groups {}
        set current {}
        set current_key {}
        foreach load [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $loads]]] {
            set key [lrange $load 0 1]
            if {$key ne $current_key || [llength $current] >= $fanout} {
                if {[llength $current] > 0} {
                    lappend groups $current
                }
                set current {}
                set current_key $key
            }
            lappend current $load
        }
        if {[llength $current] > 0} {
            lappend groups $current
        }
        if {[llength $groups] > [llength $ties]} {
            error "share_tie_cells: $master_name has [llength $ties] cells for [llength $groups] groups"
        }

        # One tie cell a run
        set spare $ties
        foreach group $groups {
            set tie   [lindex $spare 0]
            set spare [lrange $spare 1 end]
            set net   [[$tie findITerm $pin_name] getNet]
            set xs {}
            set ys {}
            foreach load $group {
                lassign $load - - x y iterm
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
                lappend xs $x
                lappend ys $y
            }
            set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            foreach x $xs y $ys {
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$distance > $longest} {
                    set longest $distance
                }
            }
            $tie setLocation $center_x $center_y
            $tie setPlacementStatus PLACED
            incr after
        }

        # Unused tie cells and their nets
        foreach tie $spare {
            set net [[$tie findITerm $pin_name] getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getITerms]] > 1} {
                    error "share_tie_cells: [$tie getName] still drives [$net getName]"
                }
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            } else {
                odb::dbInst_destroy $tie
            }
        }
    }
    puts [format "tie cells shared: %d before, %d after, longest pin distance %.1f um (fanout %d, span %.0f um)" \
        $before $after [expr {double($longest) / $dbu}] $fanout $span]
}
