# ============================================================================
# gated_clock_trees.tcl
# Register clock trees below the clock gates
# ============================================================================

namespace eval gated_trees {
    variable macro_boxes {}
    variable buffers {}
    variable nets {}
    variable taps {}
    variable gates_moved 0
    variable gates_part 0
    variable gate_clones 0
    variable gates_kept 0
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Items are {x y payload}. They are split into the given number of groups of
# nearly equal size by halving along the longer side of their bounding box,
# each half taking its share of the groups.
proc gated_trees::split {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $items]) * $first_groups / $groups))}]
    return [concat [split [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
                   [split [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc gated_trees::groups_for {items} {
    return [expr {int(ceil(double([llength $items]) / $::cts_max_fanout))}]
}

# Regions that the macros bound: the spine, and each channel of a macro
# column between two of its macros. A net within one region keeps off the
# routes over the macros, which Metal5 alone carries across a column.
proc gated_trees::region {x y} {
    variable macro_boxes
    set column ""
    set band 0
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2} {
            set column $x1
            if {$y2 <= $y} { incr band }
        }
    }
    return "$column:$band"
}

# Half perimeter of the items' bounding box, in um
proc gated_trees::span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Count-based halving gives every cluster its share of the items but bounds
# no cluster's span, so a cluster over the bound is halved again.
proc gated_trees::split_bounded {items groups bound} {
    set clusters {}
    foreach part [split $items $groups] {
        if {[llength $part] > 1 && [span $part] > $bound} {
            lappend clusters {*}[split_bounded $part 2 $bound]
        } else {
            lappend clusters $part
        }
    }
    return $clusters
}

# Clusters at the fanout limit and within the span bound, in each region
proc gated_trees::cluster {items bound} {
    set by_region [dict create]
    foreach item $items {
        dict lappend by_region [region {*}[lrange $item 0 1]] $item
    }
    set clusters {}
    dict for {key members} $by_region {
        lappend clusters {*}[split_bounded $members [groups_for $members] $bound]
    }
    return $clusters
}

proc gated_trees::centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc gated_trees::pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# A point inside a macro goes to the nearest edge of that macro
proc gated_trees::outside_macros {x y} {
    variable macro_boxes
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clearance [expr {int(5 * $dbu)}]
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x1 - $clearance}] $y] [list [expr {$x2 + $clearance}] $y] \
                        [list $x [expr {$y1 - $clearance}]] [list $x [expr {$y2 + $clearance}]]]
        set moves [lsort -integer -index 0 [lmap move $moves {
            list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
        }]]
        return [lrange [lindex $moves 0] 1 2]
    }
    return [list $x $y]
}

# Each clock gate and clone goes to the centre of its registers, and the
# enable nets are repaired for the new places. Where an enable then keeps
# less than the margin at the slow corner before the tree, the gate and its
# clones go half way back to the gate's placed location, and so on. A gate
# that keeps the margin only there takes back the registers of its clones.
# The list returned holds the gates and their nets and registers.
proc gated_trees::place_gates {gates} {
    variable gates_moved
    variable gates_part
    variable gates_kept
    variable gate_clones
    set placed {}
    set open {}
    foreach {gate net group} $gates {
        lassign $gate original inst
        if {![dict exists $placed $original]} {
            dict set placed $original [$original getLocation]
        }
        dict lappend open $original $inst [outside_macros {*}[centre $group]]
    }
    foreach share $::gate_move_shares {
        dict for {original moves} $open {
            lassign [dict get $placed $original] x0 y0
            foreach {inst target} $moves {
                lassign $target x y
                $inst setLocation [expr {round($x0 + $share * ($x - $x0))}] [expr {round($y0 + $share * ($y - $y0))}]
            }
        }
        estimate_parasitics -placement
        repair_design
        estimate_parasitics -placement
        set failed {}
        dict for {original moves} $open {
            set worst Inf
            foreach {inst target} $moves {
                set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
                if {$slack ne "INF" && $slack < $worst} { set worst $slack }
            }
            if {$worst < $::gate_move_slack} {
                dict set failed $original $moves
                puts [format "register subtrees: %s enable slack %.3f ns at %.0f%% of its move" \
                          [$original getName] $worst [expr {100 * $share}]]
            } elseif {$share == 1.0} {
                incr gates_moved [expr {[llength $moves] / 2}]
            } else {
                incr gates_part [expr {[llength $moves] / 2}]
            }
        }
        set open $failed
    }

    set kept {}
    set back {}
    foreach {gate net group} $gates {
        lassign $gate original inst
        if {![dict exists $open $original]} {
            lappend kept $gate $net $group
        } elseif {$inst eq $original} {
            $original setLocation {*}[dict get $placed $original]
            dict set back $original [list $net $group]
            incr gates_kept
        } else {
            foreach item $group {
                set load [lindex $item 2]
                $load disconnect
                $load connect [lindex [dict get $back $original] 0]
            }
            dict lappend back $original $group
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr gate_clones -1
        }
    }
    dict for {original entry} $back {
        set net [lindex $entry 0]
        lappend kept [list $original $original] $net [concat {*}[lrange $entry 1 end]]
    }
    estimate_parasitics -placement
    repair_design
    return $kept
}

# A buffer at a point, driving the given input pins from a new net
proc gated_trees::add_buffer {name master x y loads} {
    variable buffers
    variable nets
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lappend buffers $inst
    lappend nets $net
    return $inst
}

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------
# Leaves at the fanout limit, middle buffers over them, and a driver beside
# the root cell. Every subtree has the same depth, so that the top tree
# alone balances them.
proc gated_trees::subtree {id root root_net sinks} {
    variable taps
    set leaves {}
    set index 0
    foreach cluster [cluster $sinks [expr {$::gated_leaf_span - $::gated_span_allowance}]] {
        lassign [centre $cluster] x y
        set leaf [add_buffer clktree_${id}_leaf_$index $::gated_leaf_buffer $x $y \
                      [lmap item $cluster {lindex $item 2}]]
        lappend leaves [list $x $y [$leaf findITerm A]]
        incr index
    }

    # Where the regions give more middle buffers than the fanout limit, the
    # regions are merged, and then the bound is given up.
    set clusters [cluster $leaves [expr {$::gated_middle_span - $::gated_span_allowance}]]
    if {[llength $clusters] > $::cts_max_fanout} {
        set clusters [split_bounded $leaves [groups_for $leaves] [expr {$::gated_middle_span - $::gated_span_allowance}]]
    }
    if {[llength $clusters] > $::cts_max_fanout} {
        set clusters [split $leaves [groups_for $leaves]]
    }
    set middles {}
    set index 0
    foreach cluster $clusters {
        lassign [centre $cluster] x y
        set middle [add_buffer clktree_${id}_mid_$index $::gated_leaf_buffer $x $y \
                        [lmap item $cluster {lindex $item 2}]]
        lappend middles [list $x $y [$middle findITerm A]]
        incr index
    }

    # A clock gate is placed before its subtree is built, and its driver
    # stands toward the centre of the middle buffers, as far as the gate's
    # own output may reach. A stand-in goes to that centre, with its driver.
    lassign [centre $middles] cx cy
    if {[[$root getMaster] getName] eq $::clock_gate_cell} {
        lassign [$root getLocation] x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
        set share [expr {$distance > $::gate_output_reach ? $::gate_output_reach / $distance : 1.0}]
        lassign [outside_macros [expr {round($x + $share * ($cx - $x))}] [expr {round($y + $share * ($cy - $y))}]] x y
    } else {
        lassign [outside_macros $cx $cy] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
    }
    set driver [add_buffer clktree_${id}_drv $::gated_leaf_buffer $x $y \
                    [lmap item $middles {lindex $item 2}]]
    [$driver findITerm A] connect $root_net

    # The tree builder takes a clock gate for a sink only where registers
    # share its clock net, so each root is fed through a tap buffer, which
    # the builder always takes for a sink, until the top tree is built.
    set clock_pin [$root findITerm [expr {[$root findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set clock_net [$clock_pin getNet]
    set tap [add_buffer clktree_${id}_tap $::gated_leaf_buffer $x $y [list $clock_pin]]
    [$tap findITerm A] connect $clock_net
    lappend taps $tap
    return [list [llength $leaves] [llength $middles]]
}

# A gate whose registers spread beyond the driver bound is cloned, a clone
# for each group of its registers within the bound, all on its enables.
# Sign-off's equivalence proves clock gates as enables, so clones pass it.
proc gated_trees::clone_gate {gate groups} {
    variable gate_clones
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set roots [list $gate $output [lindex $groups 0]]
    set index 1
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$index]
        lassign [$gate getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach iterm [$gate getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_split$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach item $group {
            set load [lindex $item 2]
            $load disconnect
            $load connect $net
        }
        lappend roots $clone $net $group
        incr index
        incr gate_clones
    }
    return $roots
}

# A subtree below every clock gate, and below stand-in buffers for the
# registers that no gate serves. A stand-in takes the place of a gate's
# delay, so that the ungated registers arrive with the gated ones.
proc gated_trees::build {} {
    variable macro_boxes
    set block [ord::get_db_block]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set roots {}
    set id 0
    set leaves 0
    set middles 0
    set gates {}
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne $::clock_gate_cell} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lappend sinks [concat [pin_location $iterm] [list $iterm]]
        }
        if {![llength $sinks]} continue
        set groups [split_bounded $sinks 1 [expr {$::gated_driver_span - $::gated_span_allowance}]]
        foreach {root net group} [clone_gate $gate $groups] {
            lappend gates [list $gate $root] $net $group
        }
    }
    foreach {gate net group} [place_gates $gates] {
        lassign [subtree $id [lindex $gate 1] $net $group] leaf_count middle_count
        lappend roots [$net getName]
        incr leaves $leaf_count
        incr middles $middle_count
        incr id
    }
    set gates $id

    set group_size [expr {$::cts_max_fanout * $::cts_max_fanout}]
    foreach clock $::clock_ports {
        set port_net [[$block findBTerm $clock] getNet]
        set sinks {}
        foreach iterm [$port_net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isSequential]} continue
            lappend sinks [concat [pin_location $iterm] [list $iterm]]
        }
        if {![llength $sinks]} continue
        set index 0
        foreach group [split_bounded $sinks [expr {int(ceil(double([llength $sinks]) / $group_size))}] \
                           [expr {$::gated_driver_span - $::gated_span_allowance}]] {
            lassign [centre $group] x y
            set stand_in [add_buffer clkroot_${clock}_$index $::stand_in_buffer $x $y {}]
            [$stand_in findITerm A] connect $port_net
            set output [[$stand_in findITerm X] getNet]
            lassign [subtree $id $stand_in $output $group] leaf_count middle_count
            lappend roots [$output getName]
            incr leaves $leaf_count
            incr middles $middle_count
            incr index
            incr id
        }
    }
    variable gates_moved
    variable gates_kept
    variable gate_clones
    puts "register subtrees: $gates gates ($gate_clones of them clones), [expr {$id - $gates}] stand-ins, $leaves leaves, $middles middle buffers"
    variable gates_part
    puts "register subtrees: $gates_moved gates moved to their registers, $gates_part part of the way, $gates_kept kept for their enables"
    return $roots
}

# Each tap leaves once the top tree is built, and its root takes its place
proc gated_trees::remove_taps {} {
    variable taps
    variable buffers
    variable nets
    foreach tap $taps {
        set input [[$tap findITerm A] getNet]
        set output [[$tap findITerm X] getNet]
        set loads [lmap iterm [$output getITerms] {
            expr {[$iterm getInst] eq $tap ? [continue] : $iterm}
        }]
        set index [lsearch -exact $buffers $tap]
        set buffers [lreplace $buffers $index $index]
        set index [lsearch -exact $nets $output]
        set nets [lreplace $nets $index $index]
        odb::dbInst_destroy $tap
        foreach load $loads {
            $load disconnect
            $load connect $input
        }
        odb::dbNet_destroy $output
    }
    puts "register subtrees: [llength $taps] taps removed"
    set taps {}
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Worst slew on the loads of a net, over the corners (the slow corner's)
proc gated_trees::load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Each subtree buffer is sized up, one size at a time, while its loads see
# a slew over the limit at the slow corner. A larger leaf loads its middle
# buffer more, so the rounds go on until no buffer changes.
# Drivers carry the longest nets of a subtree, whose routes stray furthest
# from the placement estimate, so they are sized up at a lower limit. A
# driver is split, and the stage fails, only over the common limit, since
# a lone driver load 850 um away reads 103 ps even at the largest size.
proc gated_trees::slew_limit {inst} {
    if {[regexp {^clktree_\d+_drv(_\d+)?$} [$inst getName]]} { return $::gated_driver_slew_limit }
    return $::gated_slew_limit
}

proc gated_trees::size {} {
    for {set pass 0} {$pass < 3} {incr pass} {
        size_up
        if {![split_drivers]} break
    }
}

# A driver that misses the limit at the largest size is split in two beside
# its root, each half taking the middle buffers on one side, so the subtree
# keeps its depth and the root's net stays short.
proc gated_trees::split_drivers {} {
    variable buffers
    set largest [lindex $::gated_buffer_sizes end]
    set split 0
    foreach inst $buffers {
        if {![regexp {^(clktree_\d+_drv)(_\d+)?$} [$inst getName] -> base]} continue
        if {[[$inst getMaster] getName] ne $largest} continue
        set net [[$inst findITerm X] getNet]
        if {[load_slew $net] <= $::gated_slew_limit} continue
        set loads [lmap iterm [$net getITerms] {
            expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? [concat [pin_location $iterm] [list $iterm]] : [continue]}
        }]
        if {[llength $loads] < 2} continue
        set index 1
        while {[[ord::get_db_block] findInst ${base}_$index] ne "NULL"} { incr index }
        lassign [$inst getLocation] x y
        set half [lindex [split $loads 2] 1]
        set twin [add_buffer ${base}_$index $::gated_leaf_buffer $x $y [lmap item $half {lindex $item 2}]]
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        $inst swapMaster [[ord::get_db] findMaster $::gated_leaf_buffer]
        incr split
    }
    if {$split} { puts "register subtrees: $split drivers split in two" }
    return $split
}

proc gated_trees::size_up {} {
    variable buffers
    set sizes $::gated_buffer_sizes
    set resized 0
    for {set round 0} {$round < 3 * [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach inst $buffers {
            set next [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1}]
            if {$next >= [llength $sizes]} continue
            if {[load_slew [[$inst findITerm X] getNet]] <= [slew_limit $inst]} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
            incr changed
        }
        incr resized $changed
        if {!$changed} break
    }
    set counts [dict create]
    foreach inst $buffers { dict incr counts [[$inst getMaster] getName] }
    puts "register subtrees: $resized size steps, buffers by size: $counts"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Leaf and middle nets over their span bound, and subtree buffers over the
# slew limit at the largest size, each named. The longest nets of each role
# go to the report.
proc gated_trees::check {report} {
    variable buffers
    set largest [lindex $::gated_buffer_sizes end]
    set failures {}
    set rows {}
    foreach inst $buffers {
        if {![regexp {_(leaf|mid|drv)(_\d+)?$} [$inst getName] -> role]} continue
        set net [[$inst findITerm X] getNet]
        set pins [lmap iterm [$net getITerms] {concat [pin_location $iterm] [list $iterm]}]
        set length [span $pins]
        set slew [load_slew $net]
        lappend rows [list $role [$net getName] [[$inst getMaster] getName] [expr {[llength $pins] - 1}] $length $slew]
        set bound [dict get [list leaf $::gated_leaf_span mid $::gated_middle_span drv $::gated_driver_span] $role]
        if {$length > $bound} {
            lappend failures [format "%s: span %.0f um over the %s bound of %.0f um" [$net getName] $length $role $bound]
        }
        if {[[$inst getMaster] getName] eq $largest && $slew > $::gated_slew_limit} {
            lappend failures [format "%s: slew %.3f ns at the slow corner as %s, over %.3f ns" \
                                  [$net getName] $slew $largest $::gated_slew_limit]
        }
    }
    set handle [open $report w]
    foreach role {leaf mid drv} {
        set longest [lsort -real -decreasing -index 4 [lsearch -all -inline -index 0 $rows $role]]
        puts $handle "$role nets: [llength $longest], longest:"
        foreach row [lrange $longest 0 4] {
            lassign $row role name master loads length slew
            puts $handle [format "  %-28s %-14s %2d loads  %6.0f um  %.3f ns" $name $master $loads $length $slew]
        }
    }
    foreach failure $failures { puts $handle "FAIL: $failure" }
    close $handle
    return $failures
}
