# ============================================================================
# spares.tcl
# Places the spare cell clusters after global placement
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/scan.tcl
source flow/settings/scan_stitch.tcl
source flow/settings/spares.tcl

set stage_dir $flow_dir/place
file mkdir $stage_dir $report_dir

read_db $flow_dir/place/${design_top}_gpl.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Logic and registers
# ----------------------------------------------------------------------------
# Logic is every placed standard cell but taps. A register's clock port is
# found through buffers and clock gates, as the chain stitcher finds it.
proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::buffer_pattern $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set logic {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2) / double($dbu)}]
    set y [expr {($y + [$master getHeight] / 2) / double($dbu)}]
    lappend logic [list $x $y]
    if {[regexp $scan_flop_pattern [$master getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port in [dict keys $chain_clocks]} {
            lappend registers [list $inst $x $y $port]
        }
    }
}
puts "logic cells: [llength $logic], chain registers: [llength $registers]"

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# The logic of each grid square is gathered, and a square with enough of it
# gets a cluster at its centroid.
proc grid_clusters {cells x0 y0 x1 y1 pitch min_cells} {
    set squares [dict create]
    foreach cell $cells {
        lassign $cell x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set key [expr {int(($x - $x0) / $pitch)}],[expr {int(($y - $y0) / $pitch)}]
        dict lappend squares $key $cell
    }
    set sites {}
    foreach key [lsort [dict keys $squares]] {
        set members [dict get $squares $key]
        if {[llength $members] < $min_cells} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $members {
            lassign $cell x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend sites [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    return $sites
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros widened by the clearance. A site closer to a macro is moved out to
# the nearest clear point, because the channels between the SRAMs and their
# mouths are the most crowded routing of the block.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $spare_macro_clearance}] \
                            [expr {[$box yMin] / double($dbu) - $spare_macro_clearance}] \
                            [expr {[$box xMax] / double($dbu) + $spare_macro_clearance}] \
                            [expr {[$box yMax] / double($dbu) + $spare_macro_clearance}]]
}

# The mouths of the channels between two stacked macros are kept clear for
# the same reason: the spine's wires turn into the channel there.
set macro_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
foreach lower $macro_edges {
    foreach upper $macro_edges {
        lassign $lower lx0 ly0 lx1 ly1
        lassign $upper ux0 uy0 ux1 uy1
        set gap [expr {$uy0 - $ly1}]
        if {$gap <= 0 || $gap > $spare_channel_width} continue
        set x0 [expr {max($lx0, $ux0)}]
        set x1 [expr {min($lx1, $ux1)}]
        if {$x1 <= $x0} continue
        foreach edge [list $x0 $x1] {
            lappend keep_outs [list [expr {$edge - $spare_mouth_depth}] [expr {$ly1 - $spare_macro_clearance}] \
                                    [expr {$edge + $spare_mouth_depth}] [expr {$uy0 + $spare_macro_clearance}]]
        }
    }
}

proc in_keep_out {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc clear_of_macros {site} {
    lassign $site x y
    if {![in_keep_out $x $y]} { return $site }
    set candidates {}
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        lappend candidates [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]
    }
    set best ""
    set best_distance 1e12
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {$cx < $::core_x0 || $cx > $::core_x1 || $cy < $::core_y0 || $cy > $::core_y1} continue
        if {[in_keep_out $cx $cy]} continue
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    if {$best eq ""} { error [format "no clear place for a spare cluster near (%.1f, %.1f)" $x $y] }
    return [concat $best [lrange $site 2 end]]
}

# Around control logic, every square of the closer grid that holds one of
# the unit's registers gets a cluster. A general cluster closer than half
# its pitch to one of those is left out.
set control_sites {}
set control_squares [dict create]
foreach {unit patterns} $spare_control_units {
    set anchors {}
    foreach record $registers {
        lassign $record inst x y
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend anchors [list $x $y]
                break
            }
        }
    }
    if {[llength $anchors] == 0} { error "control unit $unit: no register matches its patterns" }
    set squares {}
    foreach anchor $anchors {
        lassign $anchor x y
        set key [expr {int(($x - $core_x0) / $spare_control_pitch)}],[expr {int(($y - $core_y0) / $spare_control_pitch)}]
        if {![dict exists $control_squares $key]} {
            dict set control_squares $key $unit
            lappend squares $key
        }
    }
    set unit_sites 0
    foreach key $squares {
        lassign [split $key ,] i j
        set x0 [expr {$core_x0 + $i * $spare_control_pitch}]
        set y0 [expr {$core_y0 + $j * $spare_control_pitch}]
        foreach site [grid_clusters $logic $x0 $y0 [expr {$x0 + $spare_control_pitch}] \
                          [expr {$y0 + $spare_control_pitch}] $spare_control_pitch $spare_control_min_cells] {
            lappend control_sites [clear_of_macros [concat $site $unit]]
            incr unit_sites
        }
    }
    puts [format "control unit %-8s %4d registers, %3d clusters" $unit [llength $anchors] $unit_sites]
}

set sites {}
foreach site [grid_clusters $logic $core_x0 $core_y0 $core_x1 $core_y1 $spare_pitch $spare_min_cells] {
    lassign $site x y
    set near 0
    foreach control $control_sites {
        if {hypot([lindex $control 0] - $x, [lindex $control 1] - $y) < $spare_pitch / 2.0} {
            set near 1
            break
        }
    }
    if {!$near} { lappend sites [clear_of_macros [concat $site general]] }
}
# Control clusters come first, so that they hold the lowest numbers.
set sites [concat $control_sites $sites]

# A logic cell still farther than the cover radius from every site gets a
# cluster at the centroid of the uncovered cells near it. The radius stays
# under the reach, as legalization moves the cluster cells.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# Global placement leaves some cells over a macro or in the gap between a
# back-to-back pair, and legalization moves them out beside it, so these
# seed no cluster.
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10 && $x < $x1 + 10 && $y > $y0 - 10 && $y < $y1 + 10} { return 1 }
    }
    return 0
}

set nearest {}
foreach cell $logic {
    lassign $cell x y
    set best 1e12
    foreach site $sites {
        set best [expr {min($best, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
    }
    lappend nearest [expr {[over_macro $x $y] ? 0.0 : $best}]
}
set cover_count 0
while {1} {
    set seed -1
    set seed_index 0
    foreach cell $logic distance $nearest {
        if {$distance > $spare_cover} {
            set seed $cell
            break
        }
        incr seed_index
    }
    if {$seed eq -1} break
    lassign $seed seed_x seed_y
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach cell $logic distance $nearest {
        lassign $cell x y
        if {$distance > $spare_cover && hypot($x - $seed_x, $y - $seed_y) <= $spare_cover / 2.0} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr members
        }
    }
    set site [clear_of_macros [list [expr {$sum_x / $members}] [expr {$sum_y / $members}] cover]]
    lappend sites $site
    incr cover_count
    set nearest [lmap cell $logic distance $nearest {
        lassign $cell x y
        expr {min($distance, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}
    }]

    # A site moved clear of a macro may leave its seed between the cover
    # radius and the reach, which is accepted.
    set seed_distance [lindex $nearest $seed_index]
    if {$seed_distance > $spare_reach} {
        error [format "logic at (%.1f, %.1f) stays %.1f um from every spare cluster" $seed_x $seed_y $seed_distance]
    }
    lset nearest $seed_index 0.0
}
puts "cluster sites: [expr {[llength $sites] - [llength $control_sites] - $cover_count}] general,\
    [llength $control_sites] around control logic, $cover_count to cover outlying logic"

# ----------------------------------------------------------------------------
# Cluster clock
# ----------------------------------------------------------------------------
proc nearest_clock {x y} {
    set ranked [lsort -real -index 0 [lmap record $::registers {
        lassign $record inst rx ry port
        list [expr {hypot($rx - $x, $ry - $y)}] $port
    }]]
    set votes [dict create]
    foreach entry [lrange $ranked 0 [expr {$::spare_clock_neighbours - 1}]] {
        dict incr votes [lindex $entry 1]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc nearest_scan_enable {x y} {
    set best ""
    set best_distance 1e12
    foreach record $::registers {
        lassign $record inst rx ry
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$inst findITerm SCE] getNet]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Cells stand in three rows around the site and are legalized with the rest
# in detailed placement.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

proc new_tie {cluster level count} {
    lassign [dict get $::spare_tie_cells $level] master_name pin
    set inst [odb::dbInst_create $::block [master_of $master_name] spare_${cluster}_tie_${level}_$count]
    set net [odb::dbNet_create $::block spare_${cluster}_${level}_$count]
    [$inst findITerm $pin] connect $net
    return [list $inst $net]
}

# Tie nets of the current cluster, filled up to the fanout limit in order
proc tie_net {level} {
    global ties tie_loads tie_count cluster placed
    if {![dict exists $ties $level] || [dict get $tie_loads $level] >= $::spare_tie_fanout} {
        lassign [new_tie $cluster $level $tie_count] inst net
        incr tie_count
        dict set ties $level $net
        dict set tie_loads $level 0
        lappend placed $inst
    }
    dict incr tie_loads $level
    return [dict get $ties $level]
}

set report [open $report_dir/spares.rpt w]
puts $report [format "%-8s %-8s %9s %9s %-8s %s" cluster unit x_um y_um clock cells]
set cluster 0
set counts [dict create]
foreach site $sites {
    lassign $site x y unit
    set clock [nearest_clock $x $y]
    set placed {}

    set ties [dict create]
    set tie_loads [dict create]
    set tie_count 0

    foreach {type master_name count pins} $spare_cells {
        if {$type eq "dff" && $unit ni $spare_flop_units} continue
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [master_of $master_name] spare_${cluster}_${type}_$k]
            foreach {pin level} $pins {
                [$inst findITerm $pin] connect [tie_net $level]
            }
            if {$type eq "dff"} {
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                [$inst findITerm SCE] connect [nearest_scan_enable $x $y]

                # SCD gets a tie of its own, which the chain stitcher removes
                set scan_tie [odb::dbInst_create $block [master_of [lindex $tie_low_cell 0]] spare_${cluster}_${type}_${k}_scan_tie]
                set scan_net [odb::dbNet_create $block spare_${cluster}_${type}_${k}_scan_tied]
                [$scan_tie findITerm [lindex $tie_low_cell 1]] connect $scan_net
                [$inst findITerm SCD] connect $scan_net
                lappend placed $scan_tie
            }
            lappend placed $inst
            dict incr counts $type
        }
    }

    # Three rows, centred on the site
    set widths [lmap inst $placed {[$inst getMaster] getWidth}]
    set row_width [expr {[tcl::mathop::+ {*}$widths] / 3 + $site_width * 4}]
    set left [expr {round($x * $dbu - $row_width / 2)}]
    set cursor_x $left
    set row 0
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $left + $row_width} {
            set cursor_x $left
            incr row
        }
        set place_x [expr {max([$core xMin], min($cursor_x, [$core xMax] - $width))}]
        set place_y [expr {max([$core yMin], min(round($y * $dbu) + ($row - 1) * $row_height, [$core yMax] - $row_height))}]
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        incr cursor_x $width
    }
    puts $report [format "%-8d %-8s %9.1f %9.1f %-8s %d" $cluster $unit $x $y $clock [llength $placed]]
    incr cluster
}
close $report

# Gates, ties and tie nets are dont_touch, so that no repair sizes, moves or
# buffers them. Flops stay free, since the clock tree builder stops on a
# dont_touch sink. Supplies are joined first, as global_connect skips a
# dont_touch cell.
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_scan_tie $name]
        || [regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && ![string match *_scan_tied [$net getName]]} { $net setDoNotTouch 1 }
}

dict for {type count} $counts { puts "spare $type: $count" }
puts "spare clusters: $cluster"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $stage_dir/${design_top}_spares.odb
