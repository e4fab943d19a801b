# ============================================================================
# gate_diodes.tcl
# Free sites for the diodes of gates that an SRAM drives, on a routed design
# ============================================================================
# place_macro_diodes (flow/scripts/macro_diodes.tcl) puts the diode of a
# gate that an SRAM output drives on the gate, for the legalizer to move.
# On a routed design the rows round a new buffer at an SRAM pin are full,
# and the legalizer put the diode of the ECO's first such buffer 20.3 um
# from its input. Each diode that place_macro_diodes put on a gate since
# the snapshot goes instead to the nearest free site within reach of the
# gate, and is held there for the caller's legalization, which
# release_macro_diodes ends.

# Nearest site, in rows within three row heights of y and within 10 um of
# x, whose padded width is free. Returns {x y orient} or an empty list.
proc free_site_near {rows x y width height padding} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set best {}
    foreach row $rows {
        lassign $row y0 y1 x0 x1 site taken orient
        if {abs(($y0 + $y1) / 2 - $y) > 3 * $height} continue
        set sites  [expr {$width / $site}]
        set centre [expr {round(double($x - $x0 - $width / 2) / $site)}]
        set reach  [expr {round(10.0 * $dbu / $site)}]
        for {set step 0} {$step <= $reach} {incr step} {
            foreach first [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$first - $padding < 0 || $x0 + ($first + $sites + $padding) * $site > $x1} continue
                set free 1
                for {set i [expr {$first - $padding}]} {$i < $first + $sites + $padding} {incr i} {
                    if {[dict exists $taken $i]} { set free 0; break }
                }
                if {!$free} continue
                set sx [expr {$x0 + $first * $site}]
                set distance [expr {abs($sx + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
                if {![llength $best] || $distance < [lindex $best 3]} {
                    set best [list $sx $y0 $orient $distance]
                }
            }
        }
    }
    return [lrange $best 0 2]
}

# cells: the snapshot's dict of cell names. Returns the number held.
proc hold_gate_diodes {cells} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set padding [expr {round($::cell_padding)}]
    set new {}
    foreach inst [$block getInsts] {
        if {![string match $::macro_diode_prefix* [$inst getName]] || [dict exists $cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        # A diode made for an SRAM pin is left to place_macro_diodes.
        set for_gate 1
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { set for_gate 0 }
        }
        if {$for_gate} {
            lappend new $inst [$inst getLocation]
            $inst setPlacementStatus UNPLACED
        }
    }
    if {![llength $new]} { return 0 }
    set rows [diode_site_map all]
    set held 0
    foreach {inst location} $new {
        lassign $location x y
        set found [free_site_near $rows [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] \
            [$master getWidth] [$master getHeight] $padding]
        if {![llength $found]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            continue
        }
        lassign $found sx sy orient
        $inst setOrient $orient
        $inst setLocation $sx $sy
        $inst setPlacementStatus FIRM
        # The site and its padding are taken for the next diode.
        set index -1
        foreach row $rows {
            incr index
            lassign $row y0 y1 x0 x1 site taken
            if {$y0 != $sy} continue
            if {$sx < $x0 || $sx >= $x1} continue
            set first [expr {($sx - $x0) / $site}]
            for {set i [expr {$first - $padding}]} {$i < $first + [$master getWidth] / $site + $padding} {incr i} {
                dict set taken $i 1
            }
            lset rows $index 5 $taken
        }
        incr held
    }
    puts "gate diodes held in free sites: $held of [expr {[llength $new] / 2}]"
    return $held
}
