# ============================================================================
# macro_diodes.tcl
# A protection diode beside each SRAM input and each gate that an SRAM drives
# ============================================================================
# The SRAM abstracts give each input pin the gate area behind it, but not
# the metal of the macro's own wire from the pin to that gate, nor where
# the macro's output drivers join their pins. check_antennas therefore
# passes nets that break the antenna rule in the GDS, where the macro's
# wires and gates count: the ratio of metal area, summed up the layers, to
# gate area, in which a driver or diode counts only from the metal that
# joins it. A sg13g2_antennanp beside each SRAM input pin, and beside each
# standard-cell input that an SRAM output drives, joins the gate's net on
# the lowest layers next to it, so every new route is protected and not
# only the nets of one layout's faults.
#
# A diode lies beside its pin when its own pin is within macro_diode_reach
# of it (Manhattan distance between the pins' centres). Any edit that moves
# an SRAM pin or an SRAM's load to a new net, such as a buffer at a macro
# pin, calls place_macro_diodes again before legalization, and the stages
# that write a database stop on check_macro_diodes.

set macro_diode_reach  20.0
set macro_diode_prefix macro_diode_

# Pins that need a diode: every SRAM input on a net, and every
# standard-cell input, diodes aside, on a net that an SRAM output drives.
proc macro_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $::antenna_diode} continue
                    if {[$load isInputSignal]} { lappend targets $load }
                }
            }
        }
    }
    return $targets
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

# Distance in microns from the pin to the nearest diode on its net, or -1
# where the net has none.
proc macro_diode_distance {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [iterm_xy $iterm] x y
    set nearest -1
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $::antenna_diode} continue
        lassign [iterm_xy $other] dx dy
        set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sites for new SRAM pin diodes: each row's sites in padded widths, with
# the placement blockages taken out, and either the diodes already placed
# (obstacles cells: a new diode may push other cells aside) or every placed
# cell (obstacles all: only free sites). Diodes placed in these sites are
# held, so the legalizer moves the other cells round them.
proc diode_site_map {obstacles} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox] 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
        if {$obstacles eq "cells" && [$master getName] ne $::antenna_diode} continue
        lappend boxes [$inst getBBox] 1
    }
    set rows {}
    set by_row {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set by_row [$box yMin] [llength $rows]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] {} [$row getOrient]]
    }
    foreach {b padded} $boxes {
        set pad [expr {$padded ? round($::cell_padding) : 0}]
        set index -1
        foreach row $rows {
            incr index
            lassign $row y0 y1 x0 x1 site taken
            if {[$b yMax] <= $y0 || [$b yMin] >= $y1 || [$b xMax] <= $x0 || [$b xMin] >= $x1} continue
            set first [expr {([$b xMin] - $x0) / $site - $pad}]
            set last  [expr {([$b xMax] - $x0 + $site - 1) / $site + $pad}]
            for {set i $first} {$i < $last} {incr i} { dict set taken $i 1 }
            lset rows $index 5 $taken
        }
    }
    return $rows
}

# Nearest free place in rows outside the macro's pin edge: the rows within
# four row heights of the halo, and sites within 8 um of straight off the
# pin. Returns {row_index x y distance} or an empty list.
proc diode_site {rows macro_box halo pin_x pin_y width height padding} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set south [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
    set best {}
    set index -1
    foreach row $rows {
        incr index
        lassign $row y0 y1 x0 x1 site taken orient
        if {$south} {
            set gap [expr {[$macro_box yMin] - [$halo yMin] - $y1}]
        } else {
            set gap [expr {$y0 - [$macro_box yMax] - [$halo yMax]}]
        }
        if {$gap < 0 || $gap > 4 * $height} continue
        set sites  [expr {$width / $site}]
        set centre [expr {round(double($pin_x - $x0 - $width / 2) / $site)}]
        set reach  [expr {round(8.0 * $dbu / $site)}]
        for {set step 0} {$step <= $reach} {incr step} {
            foreach first [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$first - $padding < 0 || $x0 + ($first + $sites + $padding) * $site > $x1} continue
                set free 1
                for {set i [expr {$first - $padding}]} {$i < $first + $sites + $padding} {incr i} {
                    if {[dict exists $taken $i]} { set free 0; break }
                }
                if {!$free} continue
                set x [expr {$x0 + $first * $site}]
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
                if {![llength $best] || $distance < [lindex $best 3]} {
                    set best [list $index $x $y0 $distance $first $orient]
                }
            }
        }
    }
    return $best
}

# Diodes that serve no target pin: left on a net that a repair split from
# its pin, or put there by the antenna repair.
proc idle_macro_diodes {} {
    set serving {}
    foreach iterm [macro_diode_targets] {
        foreach diode [macro_diodes_in_reach $iterm] { dict set serving [$diode getName] 1 }
    }
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_diode || [dict exists $serving [$inst getName]]} continue
        if {![string match $::macro_diode_prefix* [$inst getName]]} continue
        lappend idle $inst
    }
    return $idle
}

proc macro_diodes_in_reach {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [iterm_xy $iterm] x y
    set found {}
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $::antenna_diode} continue
        lassign [iterm_xy $other] dx dy
        if {double(abs($dx - $x) + abs($dy - $y)) / $dbu <= $::macro_diode_reach} { lappend found [$other getInst] }
    }
    return $found
}

# Gives each target pin that has no diode within reach one: first an idle
# diode of this flow within reach, moved to the pin's net, else a new one.
# With hold set to cells or all (see diode_site_map), a new SRAM pin diode
# goes to the nearest such site in the rows off the pin edge and is held
# FIRM for the caller's legalization, and release_macro_diodes frees it
# afterwards; where no site is found, or with hold none, it is put straight
# off the pin for the legalizer to move. A gate's diode is put on the gate.
# The caller legalizes. Returns the number of diodes added and moved.
proc place_macro_diodes {{hold none}} {
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::antenna_diode]
    if {$master eq "NULL"} { error "no master $::antenna_diode" }
    set width  [$master getWidth]
    set height [$master getHeight]
    set padding [expr {round($::cell_padding)}]
    if {$hold ni {none cells all}} { error "place_macro_diodes: hold is none, cells or all, not $hold" }
    if {$hold ne "none"} { set rows [diode_site_map $hold] }
    set idle [idle_macro_diodes]

    # New names follow the highest number in use.
    set next 0
    foreach inst [$block getInsts] {
        if {[regexp "^$::macro_diode_prefix\(\\d+\)\$" [$inst getName] -> number] && $number >= $next} {
            set next [expr {$number + 1}]
        }
    }
    set added 0
    set held 0
    set moved 0
    foreach iterm [macro_diode_targets] {
        set distance [macro_diode_distance $iterm]
        if {$distance >= 0 && $distance <= $::macro_diode_reach} continue
        lassign [iterm_xy $iterm] pin_x pin_y

        # An idle diode within reach changes nets.
        set nearest {}
        set index -1
        foreach diode $idle {
            incr index
            lassign [iterm_xy [$diode findITerm A]] dx dy
            set d [expr {double(abs($dx - $pin_x) + abs($dy - $pin_y)) / $dbu}]
            if {$d <= $::macro_diode_reach && (![llength $nearest] || $d < [lindex $nearest 1])} {
                set nearest [list $index $d]
            }
        }
        if {[llength $nearest]} {
            set diode [lindex $idle [lindex $nearest 0]]
            set idle [lreplace $idle [lindex $nearest 0] [lindex $nearest 0]]
            [$diode findITerm A] disconnect
            [$diode findITerm A] connect [$iterm getNet]
            incr moved
            continue
        }

        set x [expr {$pin_x - $width / 2}]
        set y [expr {$pin_y - $height / 2}]
        set status PLACED
        set orient R0
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box  [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo eq "NULL"} { error "macro [$inst getName] has no halo" }
            if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
                set y [expr {[$box yMin] - [$halo yMin] - $height}]
            } else {
                set y [expr {[$box yMax] + [$halo yMax]}]
            }
            if {$hold ne "none"} {
                set found [diode_site $rows $box $halo $pin_x $pin_y $width $height $padding]
                if {[llength $found]} {
                    lassign $found index x y distance first orient
                    set row [lindex $rows $index]
                    set taken [lindex $row 5]
                    set sites [expr {$width / [lindex $row 4]}]
                    for {set i [expr {$first - $padding}]} {$i < $first + $sites + $padding} {incr i} {
                        dict set taken $i 1
                    }
                    lset rows $index 5 $taken
                    set status FIRM
                    incr held
                }
            }
        }
        set diode [odb::dbInst_create $block $master $::macro_diode_prefix$next]
        if {$diode eq "NULL"} { error "diode $::macro_diode_prefix$next was not made" }
        incr next
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus $status
        [$diode findITerm A] connect [$iterm getNet]
        incr added
    }
    puts "macro pin diodes: $added added, $held of them held in free sites off their pins, $moved idle ones moved to a pin's net"
    return [expr {$added + $moved}]
}

# Frees the diodes that place_macro_diodes held, once legalized.
proc release_macro_diodes {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getName] eq $::antenna_diode} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Every target pin with no diode within reach, and the farthest diode. The
# caller stops on a missing one.
proc check_macro_diodes {} {
    set missing {}
    set targets 0
    set farthest 0.0
    foreach iterm [macro_diode_targets] {
        incr targets
        set distance [macro_diode_distance $iterm]
        if {$distance < 0 || $distance > $::macro_diode_reach} {
            lappend missing "[pin_name $iterm] ([expr {$distance < 0 ? {no diode} : [format {%.1f um} $distance]}])"
        } elseif {$distance > $farthest} {
            set farthest $distance
        }
    }
    puts [format "macro pin diodes: %d pins, %d without a diode within %.1f um, farthest %.1f um" \
        $targets [llength $missing] $::macro_diode_reach $farthest]
    foreach line [lrange $missing 0 19] { puts "  no diode beside $line" }
    return [list $targets [llength $missing] $farthest]
}

# Stops the stage where a target pin has no diode within reach.
proc require_macro_diodes {} {
    lassign [check_macro_diodes] targets missing farthest
    if {$missing} {
        error "$missing of $targets SRAM pins and SRAM-driven gates have no diode within $::macro_diode_reach um"
    }
    return [list macro_diode_pins $targets macro_diode_farthest_um [format %.1f $farthest]]
}
