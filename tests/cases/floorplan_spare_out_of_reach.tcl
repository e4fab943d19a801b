# ============================================================================
# floorplan_spare_out_of_reach.tcl
# Bad spare case: a logic cell moved out of every cluster's reach
# ============================================================================

source flow/settings/spares.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Cluster centres
set sites [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend sites $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set centres {}
dict for {cluster points} $sites {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lappend centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Point of the core farthest from every cluster, on a 20 um grid, away from
# the macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc over_macro {x y} {
    set margin [expr {20 * $::dbu}]
    foreach box $::macro_boxes {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 1 }
    }
    return 0
}
set step [expr {20 * $dbu}]
set best_distance 0.0
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
        if {[over_macro $x $y]} continue
        set nearest 1e15
        foreach {centre_x centre_y} $centres {
            set nearest [expr {min($nearest, hypot($centre_x - $x, $centre_y - $y))}]
        }
        if {$nearest > $best_distance} {
            set best_distance $nearest
            set best [list $x $y]
        }
    }
}
if {$best_distance / $dbu <= $spare_reach + 10} {
    puts [format "no core point lies beyond the reach, the farthest %.1f um" [expr {$best_distance / $dbu}]]
    exit 1
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]
        && ![regexp $spare_reach_skip [$master getName]]} break
}
$inst setLocation {*}$best
puts [format "%s moved to (%.1f, %.1f), %.1f um from the nearest cluster" [$inst getName] \
    [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] [expr {$best_distance / $dbu}]]
write_db $::env(CASE_DB)
