# ============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location after global placement
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/scan.tcl
source flow/settings/scan_stitch.tcl

set stage_dir $flow_dir/place
file mkdir $stage_dir $report_dir

read_db $flow_dir/place/${design_top}_spares.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Input port behind a net, through buffers and clock gates. An inverter or
# any other cell on the way returns nothing, because a chain without lockup
# latches needs every flop on the rising edge of its clock port.
proc source_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} { return $port }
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
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Start points of a D cone: input ports, and flops by their clock port.
# Tie cells start nothing. A macro or a cone too large to follow counts as
# foreign.
proc cone_sources {net} {
    set sources {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        if {[dict size $seen] > 2000} { return [list foreign] }
        set port [input_port $net]
        if {$port ne ""} { lappend sources port:$port }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sources foreign
        } elseif {[dict exists $::flop_clock [$inst getName]]} {
            lappend sources clock:[dict get $::flop_clock [$inst getName]]
        } elseif {![regexp {^sg13g2_tie} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
            }
        }
    }
    return [lsort -unique $sources]
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------
# Every scan flop must have SCE on the scan enable (through the port
# buffer) and SCD on a tie cell, as the scan swap stage leaves them.
set flops {}
set flop_clock [dict create]
set faults {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lappend flops $inst

    set port [source_port [[$inst findITerm CLK] getNet]]
    if {$port ni [dict keys $chain_clocks]} {
        lappend faults "$name is not clocked on the rising edge of a chain clock ($port)"
    }
    dict set flop_clock $name $port

    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL" || [source_port $sce] ne $scan_enable_port} {
        lappend faults "$name has SCE off $scan_enable_port"
    }

    set scd [[$inst findITerm SCD] getNet]
    set tie_driver [expr {$scd eq "NULL" ? "NULL" : [$scd getFirstOutput]}]
    if {$tie_driver eq "NULL" || [[[$tie_driver getInst] getMaster] getName] ne [lindex $tie_low_cell 0]} {
        lappend faults "$name has SCD off a tie cell"
    }
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] scan flops are not ready for stitching"
}
puts "scan flops: [llength $flops]"

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# A first stage takes its D from an input port or from a flop of another
# clock. The next stage of a stage is the only flop with D on its Q, and
# the walk from each first stage gives every stage but the last.
proc next_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::flop_clock [$load getName]] && $load ne $inst} {
            lappend loads [$load getName]
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set first_stages {}
set synchronizer_flops 0
foreach inst $flops {
    set name [$inst getName]
    if {![regexp $synchronizer_pattern $name]} continue
    incr synchronizer_flops
    set clock [dict get $flop_clock $name]
    foreach source [cone_sources [[$inst findITerm D] getNet]] {
        if {$source ne "clock:$clock"} {
            lappend first_stages $name
            break
        }
    }
}

set stage_links {}
foreach first $first_stages {
    set name $first
    for {set depth 0} {$depth < 8} {incr depth} {
        if {![regexp $synchronizer_pattern $name]} break
        set next [next_stage [$block findInst $name]]
        if {$next eq ""} break
        lappend stage_links [list $depth $name $next]
        set name $next
    }
}
set fed_stages [lmap link $stage_links {lindex $link 1}]
puts "synchronizers: $synchronizer_flops flops, [llength $first_stages] first stages, [llength $stage_links] links"
if {![llength $first_stages]} {
    error "no synchronizer first stage found"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The flops of a clock are split in halves across the longer side of their
# bounding box until there is one region a chain. Region sizes are fixed
# up front, so that chains differ by one flop at most.
proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bounding_box {records} {
    set xs [lmap record $records {lindex $record 1}]
    set ys [lmap record $records {lindex $record 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_regions {records sizes} {
    if {[llength $sizes] == 1} { return [list $records] }
    lassign [bounding_box $records] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $records]
    set half [expr {[llength $sizes] / 2}]
    set count [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
    return [concat [split_regions [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
                   [split_regions [lrange $sorted $count end] [lrange $sizes $half end]]]
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------
# A region is cut into strips and walked back and forth along them, from
# the strip and the end nearest its scan_in pin. For an even spread of n
# flops, sqrt(n * width / (3 * length)) strips give the shortest walk. The
# regions that take in the SRAM pin channels are far from even, so upright
# and level strips are tried in every count up to twice that, and the
# shortest path from scan_in to scan_out is kept.
proc serpentine {records cut strips port} {
    set walk [expr {3 - $cut}]
    lassign [bounding_box $records] x0 y0 x1 y1
    set low  [lindex [list {} $x0 $y0] $cut]
    set span [expr {max([lindex [list {} $x1 $y1] $cut] - $low, 1)}]
    set walk_low  [lindex [list {} $x0 $y0] $walk]
    set walk_high [lindex [list {} $x1 $y1] $walk]
    set cut_port  [lindex $port [expr {$cut - 1}]]
    set walk_port [lindex $port [expr {$walk - 1}]]
    set reverse [expr {abs($cut_port - $low - $span) < abs($cut_port - $low)}]
    set rising  [expr {abs($walk_port - $walk_low) < abs($walk_port - $walk_high)}]

    set bands [lrepeat $strips {}]
    foreach record $records {
        set band [expr {min($strips - 1, int(double([lindex $record $cut] - $low) * $strips / $span))}]
        if {$reverse} { set band [expr {$strips - 1 - $band}] }
        lset bands $band [concat [lindex $bands $band] [list $record]]
    }
    set order {}
    for {set band 0} {$band < $strips} {incr band} {
        set direction [expr {($band % 2 == 0) == $rising ? "-increasing" : "-decreasing"}]
        set order [concat $order [lsort -integer -index $walk $direction [lindex $bands $band]]]
    }
    return $order
}

proc path_length {places} {
    set length 0
    foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc shortest_serpentine {records port_in port_out} {
    lassign [bounding_box $records] x0 y0 x1 y1
    set sides [list {} [expr {max($x1 - $x0, 1)}] [expr {max($y1 - $y0, 1)}]]
    set best {}
    foreach cut {1 2} {
        set length [lindex $sides [expr {3 - $cut}]]
        set width  [lindex $sides $cut]
        set even [expr {sqrt([llength $records] * double($width) / (3.0 * $length))}]
        for {set strips 1} {$strips <= max(2, 2 * round($even))} {incr strips} {
            set order [serpentine $records $cut $strips $port_in]
            set places [concat [list $port_in] [lmap record $order {lrange $record 1 2}] [list $port_out]]
            set length_dbu [path_length $places]
            if {$best eq "" || $length_dbu < [lindex $best 0]} {
                set best [list $length_dbu $order]
            }
        }
    }
    return [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each synchronizer stage goes right ahead of its next stage, from the last
# link back to the first, so that every stage but the last feeds its next
# stage alone. Should a next stage lie on another chain, a stage at the end
# of its chain swaps with the flop before it.
proc order_stages {names} {
    foreach link [lsort -integer -decreasing -index 0 $::stage_links] {
        lassign $link depth stage next
        set at [lsearch -exact $names $stage]
        if {$at < 0 || [lsearch -exact $names $next] < 0} continue
        set names [lreplace $names $at $at]
        set names [linsert $names [lsearch -exact $names $next] $stage]
    }
    if {[lindex $names end] in $::fed_stages} {
        set names [lreplace $names end-1 end [lindex $names end] [lindex $names end-1]]
    }
    return $names
}

proc port_location {name} {
    lassign [[$::block findBTerm $name] getFirstPinLocation] found x y
    if {!$found} { error "port $name has no pin" }
    return [list $x $y]
}

set chains [dict create]
foreach {clock indices} $chain_clocks {
    set records {}
    foreach inst $flops {
        if {[dict get $flop_clock [$inst getName]] ne $clock} continue
        lappend records [concat [list $inst] [flop_location $inst]]
    }
    set count [llength $indices]
    if {[llength $records] < $count} {
        error "[llength $records] flops on $clock for $count chains"
    }
    set sizes {}
    for {set k 0} {$k < $count} {incr k} {
        lappend sizes [expr {[llength $records] / $count + ($k < [llength $records] % $count)}]
    }
    foreach index $indices region [split_regions $records $sizes] {
        set order [shortest_serpentine $region [port_location "$scan_in_port\[$index\]"] \
            [port_location "$scan_out_port\[$index\]"]]
        set names [lmap record $order {[lindex $record 0] getName}]
        dict set chains $index [order_stages $names]
    }
}

set faults {}
dict for {index names} $chains {
    if {[lindex $names end] in $fed_stages} {
        lappend faults "chain $index ends on the synchronizer stage [lindex $names end]"
    }
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] chains end on a synchronizer stage"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each scan_in and scan_out gets a buffer at its pin, as buffer_ports gives
# the other ports. Most chains end on a functional flop, whose other loads
# would otherwise share the port's load, which a timing model of the block
# cannot show (run V1). Each scan_out loses the RTL's tie.
lassign $port_buffer_cell buffer_master buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_master]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_at_port {inst port} {
    lassign [port_location $port] x y
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A tie cell whose net has lost its last load goes, with the net.
proc free_tie {net} {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} { return 0 }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} { return 0 }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 1
}

set ties_removed 0
dict for {index names} $chains {
    set in_port  [$block findBTerm "$scan_in_port\[$index\]"]
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "chain $index has no $scan_in_port or $scan_out_port port"
    }
    set in_net [$in_port getNet]
    if {[llength [$in_net getITerms]]} {
        error "[$in_port getName] is already read"
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    [$in_buffer findITerm $buffer_input] connect $in_net
    set scan_net [odb::dbNet_create $block scan_in_buffered_$index]
    [$in_buffer findITerm $buffer_output] connect $scan_net
    place_at_port $in_buffer [$in_port getName]

    set out_net [$out_port getNet]
    set tie [$out_net getFirstOutput]
    if {$tie eq "NULL" || ![regexp {^sg13g2_tie} [[[$tie getInst] getMaster] getName]]
            || [llength [$out_net getITerms]] != 1} {
        error "[$out_port getName] is not on a tie cell alone"
    }
    odb::dbInst_destroy [$tie getInst]
    incr ties_removed

    # Stitch Q to SCD, from the port through every flop of the chain
    foreach name $names {
        set scd [[$block findInst $name] findITerm SCD]
        set tie_net [$scd getNet]
        $scd disconnect
        incr ties_removed [free_tie $tie_net]
        $scd connect $scan_net
        set q [[$block findInst $name] findITerm Q]
        set scan_net [$q getNet]
        if {$scan_net eq "NULL"} {
            set scan_net [odb::dbNet_create $block ${name}_scan_q]
            $q connect $scan_net
        }
    }

    if {[llength [$scan_net getBTerms]]} {
        error "the last flop of chain $index already drives a port"
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$out_buffer findITerm $buffer_input] connect $scan_net
    [$out_buffer findITerm $buffer_output] connect $out_net
    place_at_port $out_buffer [$out_port getName]
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Cells overlap until detailed placement, which checks legality. Here every
# cell must be placed inside the core, and no scan flop may be left tied.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend faults "$name is not placed" }
    # Global placement may leave a cell over the core edge by less than its
    # width, which legalization mends, so the cell's centre is checked.
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
}
set on_chain 0
dict for {index names} $chains { incr on_chain [llength $names] }
if {$on_chain != [llength $flops] || [llength [lsort -unique [concat {*}[dict values $chains]]]] != $on_chain} {
    lappend faults "$on_chain chain places for [llength $flops] scan flops"
}
foreach inst $flops {
    set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        lappend faults "[$inst getName] keeps SCD tied"
    }
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "stitching left [llength $faults] faults"
}
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
# The chain report gives each chain's length and ends. The wire length of
# its hops from scan_in to scan_out, and its longest hop between flops, show
# how compact it is. The order file lists every flop.
set report [open $report_dir/scan_chains.rpt w]
set order  [open $report_dir/scan_chains_order.txt w]
puts $report [format "%-6s %-8s %-7s %-8s %-8s %-48s %s" chain clock length path_mm hop_um first last]
dict for {index names} $chains {
    set places {}
    set position 0
    foreach name $names {
        set here [flop_location [$block findInst $name]]
        lappend places $here
        puts $order [format "%d %d %s %.2f %.2f" $index $position $name \
            {*}[lmap value $here {expr {double($value) / $dbu}}]]
        incr position
    }
    set longest 0
    foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
        set longest [expr {max($longest, [path_length [list $from $to]])}]
    }
    set path [path_length [concat [list [port_location "$scan_in_port\[$index\]"]] $places \
        [list [port_location "$scan_out_port\[$index\]"]]]]
    puts $report [format "%-6d %-8s %-7d %-8.2f %-8.1f %-48s %s" $index [dict get $flop_clock [lindex $names 0]] \
        [llength $names] [expr {double($path) / $dbu / 1000.0}] [expr {double($longest) / $dbu}] \
        [lindex $names 0] [lindex $names end]]
}
puts $report "\nscan flops $on_chain, synchronizer first stages [llength $first_stages], tie cells removed $ties_removed"
close $report
close $order
set report [open $report_dir/scan_chains.rpt]
puts [read $report]
close $report

write_db $stage_dir/${design_top}_stitched.odb
