# ============================================================================
# check_floorplan.tcl
# Holds a placed awasa_xip to its floorplan and scan targets
# ============================================================================

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/scan_stitch.tcl
source flow/settings/spares.tcl
source flow/scripts/spare_clocks.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL: no database to check (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fail {text} {
    incr ::faults
    puts "FAIL: $text"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is off the target %.1f%% by more than %.1f points" \
        $utilization $utilization_target $utilization_tolerance]
} else {
    puts [format "utilization: %.2f%% (target %.1f%%)" $utilization $utilization_target]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The expected places follow the plan's rule from the core edges: the tag
# macro centred above its routing floor, pins north, and above it two columns
# of two back-to-back pairs flush with the west (even) and east (odd) edges.
# Ways 2 and 3 form the lower pair, and the even way takes the upper, R0, slot.
proc master_height {name} {
    return [um [[[ord::get_db] findMaster $name] getHeight]]
}
proc master_width {name} {
    return [um [[[ord::get_db] findMaster $name] getWidth]]
}
set data_width  [master_width $data_macro]
set data_height [master_height $data_macro]
set tag_width   [master_width $tag_macro]
set tag_height  [master_height $tag_macro]

set tag_y        [expr {$core_bottom + $tag_floor}]
set column_y     [expr {$tag_y + $tag_height + $tag_channel}]
set pair_pitch   [expr {2 * $data_height + $pair_channel + $pair_gap}]
set expected [dict create]
dict set expected u_lookup.u_tag.u_macro \
    [list $tag_macro [expr {($core_left + $core_right - $tag_width) / 2.0}] $tag_y MX]
foreach way {0 1 2 3} {
    set pair_y [expr {$column_y + ($way < 2 ? $pair_pitch : 0.0)}]
    set y [expr {$way % 2 ? $pair_y : $pair_y + $data_height + $pair_channel}]
    set orientation [expr {$way % 2 ? "MX" : "R0"}]
    dict set expected u_lookup.u_data_w${way}_even.u_macro [list $data_macro $core_left $y $orientation]
    dict set expected u_lookup.u_data_w${way}_odd.u_macro \
        [list $data_macro [expr {$core_right - $data_width}] $y $orientation]
}

set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend found $name
    if {![dict exists $expected $name]} {
        fail "macro $name is not in the floorplan"
        continue
    }
    lassign [dict get $expected $name] master x y orientation
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} {
        fail "macro $name is a [[$inst getMaster] getName], expected $master"
    }
    if {abs([um [$box xMin]] - $x) > $macro_tolerance || abs([um [$box yMin]] - $y) > $macro_tolerance} {
        fail [format "macro %s is at (%.2f, %.2f), expected (%.2f, %.2f)" $name [um [$box xMin]] [um [$box yMin]] $x $y]
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name has orientation [$inst getOrient], expected $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
}
foreach name [dict keys $expected] {
    if {$name ni $found} {
        fail "macro $name is missing"
    }
}
puts "macros: [llength $found] checked"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each back-to-back gap between the pairs of a column must be covered by a
# hard placement blockage.
set gap_bottom [expr {$column_y + 2 * $data_height + $pair_channel}]
set gap_top    [expr {$gap_bottom + $pair_gap}]
foreach {side x_from} [list west $core_left east [expr {$core_right - $data_width}]] {
    set x_to [expr {$x_from + $data_width}]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[um [$box xMin]] <= $x_from + $macro_tolerance && [um [$box xMax]] >= $x_to - $macro_tolerance
                && [um [$box yMin]] <= $gap_bottom + $macro_tolerance && [um [$box yMax]] >= $gap_top - $macro_tolerance} {
            set covered 1
        }
    }
    if {!$covered} {
        fail [format "the %s back-to-back gap (y %.2f to %.2f) has no hard placement blockage" $side $gap_bottom $gap_top]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Supply pins are the TopMetal1 stripes.
set ports 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set sides {}
    foreach {side pattern from to} $pin_groups {
        if {[regexp $pattern $name]} { lappend sides [list $side $from $to] }
    }
    if {[llength $sides] != 1} {
        fail "port $name falls in [llength $sides] pin groups"
        continue
    }
    lassign [lindex $sides 0] side from to
    set pins [$term getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $pin_layer_vertical} {
                fail "port $name is on $layer, expected $pin_layer_vertical"
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set on_side [expr {$side eq "north" ? [um [$box yMax]] == $die_top : [um [$box yMin]] == $die_bottom}]
            if {!$on_side || $x < $from * $die_right || $x > $to * $die_right} {
                fail [format "port %s at x %.2f is not on the %s side between %.0f and %.0f um" \
                    $name $x $side [expr {$from * $die_right}] [expr {$to * $die_right}]]
            }
        }
    }
    incr ports
}
puts "pins: $ports ports checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# TopMetal2 belongs to the chip grid: no track, wire, supply shape or pin of
# the block may use it.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
if {[$block findTrackGrid $top_metal2] ne "NULL"} {
    fail "TopMetal2 has routing tracks"
}
set supply_shapes 0
set signal_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            if {$top_metal2 in $layers} { incr supply_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                           $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            if {[$decoder getLayer] eq $top_metal2} { incr signal_shapes }
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[$via getTopLayer] eq $top_metal2} { incr signal_shapes }
        }
    }
}
if {$supply_shapes} { fail "$supply_shapes supply shapes use TopMetal2" }
if {$signal_shapes} { fail "$signal_shapes signal wire shapes use TopMetal2" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from scan_in[i] through the SCD pins of its flops to
# scan_out[i], through buffers, inverters and lockup latches. Chains 0 to 7
# must differ in length by one flop at most.
proc scan_flop {inst} {
    return [regexp $::scan_flop_pattern [[$inst getMaster] getName]]
}
proc passes_through {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd\d|dllrq)_\d+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# From a net on a chain, search every buffer and inverter branch for the next
# SCD pin or the chain's scan_out net. Functional loads on the same nets are
# passed over, so repair buffers that also feed logic do not break a chain.
proc next_on_chain {net end} {
    set front [list $net]
    set seen  [list $net]
    while {[llength $front]} {
        set front_next {}
        foreach current $front {
            if {[$end getNet] eq $current} { return [list end $current] }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                    set q [$inst findITerm Q]
                    set q_net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
                    if {$q_net eq "NULL" && [$inst findITerm Q_N] ne "NULL"} { set q_net [[$inst findITerm Q_N] getNet] }
                    return [list flop $q_net]
                }
                if {[passes_through $inst]} {
                    set out [output_net $inst]
                    if {$out ne "NULL" && $out ni $seen} {
                        lappend seen $out
                        lappend front_next $out
                    }
                }
            }
        }
        set front $front_next
    }
    return [list none NULL]
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    lappend flops $inst
    set scd [[$inst findITerm SCD] getNet]
    if {$scd eq "NULL"} continue
    set driver [$scd getFirstOutput]
    if {[$scd getBTerms] ne "" || ($driver ne "NULL" && ![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]])} {
        incr stitched
    }
}

if {!$stitched} {
    puts "NOTE: scan chains are not stitched yet, [llength $flops] scan flops with SCD tied"
} else {
    set lengths {}
    set on_chain 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        set end  [$block findBTerm "scan_out\[$chain\]"]
        if {$term eq "NULL" || $end eq "NULL" || [$term getNet] eq "NULL"} {
            fail "scan chain $chain has no scan_in or scan_out port"
            continue
        }
        set net [$term getNet]
        set length 0
        set reached 0
        set visited {}
        while {$net ne "NULL"} {
            lassign [next_on_chain $net $end] kind net
            if {$kind eq "end"} { set reached 1; break }
            if {$kind ne "flop" || $net in $visited} break
            lappend visited $net
            incr length
        }
        if {!$reached} {
            fail "scan chain $chain does not reach scan_out\[$chain\] (broken after $length flops)"
        }
        lappend lengths $length
        incr on_chain $length
    }
    if {[llength $lengths] == $scan_chain_count} {
        set core_chains [lrange $lengths 0 7]
        if {[tcl::mathfunc::max {*}$core_chains] - [tcl::mathfunc::min {*}$core_chains] > 1} {
            fail "scan chains 0 to 7 are unbalanced: $core_chains flops"
        }
        if {$on_chain != [llength $flops]} {
            fail "$on_chain of [llength $flops] scan flops are on a chain"
        }
        puts "scan chains: $lengths flops"
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares that a metal change has used are named in SPARES_USED, one a line.
# They are counted with the others, but their pins may carry logic.
set used {}
if {[info exists ::env(SPARES_USED)]} {
    if {[catch {open $::env(SPARES_USED)} handle]} {
        fail "cannot read the used spares: $handle"
    } else {
        foreach line [split [read $handle] \n] {
            set name [string trim $line]
            if {$name eq ""} continue
            if {![regexp {^spare_\d+_[a-z0-9]+_\d+$} $name] || [$block findInst $name] eq "NULL"} {
                fail "used spare '$name' is not a spare cell of the database"
                continue
            }
            lappend used $name
        }
        close $handle
    }
}

# Census by cluster and type
set mix [dict create]
foreach {type master count pins} $spare_cells {
    dict set mix $type [list $master $count $pins [regexp $scan_flop_pattern $master]]
}
set spares {}
set spare_ties {}
set census [dict create]
set sites [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_tie_(low|high)_\d+$} $name -> cluster]} {
        lappend spare_ties $inst
    } elseif {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> cluster type] && [dict exists $mix $type]} {
        lappend spares [list $inst $cluster $type]
        dict incr census $cluster,$type
    } else {
        continue
    }
    set box [$inst getBBox]
    dict lappend sites $cluster [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# Only the clusters around control logic hold a flop, so a cluster holds
# either the whole mix or the mix without its flop.
set totals {}
foreach {type master count pins} $spare_cells {
    set total 0
    set flop [regexp $scan_flop_pattern $master]
    foreach cluster [dict keys $sites] {
        set found [expr {[dict exists $census $cluster,$type] ? [dict get $census $cluster,$type] : 0}]
        if {$found != $count && !($flop && $found == 0)} {
            fail "spare cluster $cluster has $found $type, the mix has $count"
        }
        incr total $found
    }
    if {$flop && $total == 0} {
        fail "no spare cluster holds a $type"
    }
    lappend totals "$type $total"
}

# Ties, outputs and dont_touch. An input is tied when its net is a tie net of
# its own cluster at the level that the mix gives, driven by that net's tie.
proc tie_level {net cluster} {
    if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)_(\\d+)\$" [$net getName] -> level index]} {
        return ""
    }
    set driver [$net getFirstOutput]
    lassign [dict get $::spare_tie_cells $level] master
    if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${cluster}_tie_${level}_$index"
            || [[[$driver getInst] getMaster] getName] ne $master} {
        return ""
    }
    return $level
}

foreach record $spares {
    lassign $record inst cluster type
    lassign [dict get $mix $type] master count levels flop
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
        fail "spare $name is a [[$inst getMaster] getName], the mix has $master"
    }
    if {$flop && [$inst isDoNotTouch]} {
        fail "spare flop $name is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
        fail "spare gate $name is not dont_touch"
    }
    if {$flop} {
        lassign [spare_clocks::trace_clock [[$inst findITerm SCE] getNet]] port gates
        if {$port ne $scan_enable_port || [llength $gates]} {
            fail "spare flop $name does not take SCE from $scan_enable_port"
        }
    }
    if {$name in $used} continue

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
            fail "spare gate $name drives net [$net getName] from $pin"
        }
        if {![$iterm isInputSignal] || ($flop && ![dict exists $levels $pin])} continue
        if {![dict exists $levels $pin]} {
            fail "spare gate $name input $pin has no tie level in the mix"
        } elseif {[tie_level $net $cluster] ne [dict get $levels $pin]} {
            fail "spare $name pin $pin is not on a [dict get $levels $pin] tie of cluster $cluster\
                ([expr {$net eq "NULL" ? "unconnected" : "net [$net getName]"}])"
        }
    }
}
foreach inst $spare_ties {
    if {![$inst isDoNotTouch]} {
        fail "spare tie [$inst getName] is not dont_touch"
    }
}
set tie_nets 0
set most_loads 0
foreach net [$block getNets] {
    if {![regexp {^spare_\d+_(low|high)_\d+$} [$net getName]]} continue
    incr tie_nets
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set most_loads [expr {max($most_loads, $loads)}]
    if {$loads > $spare_tie_fanout} {
        fail "spare tie net [$net getName] has $loads loads, the limit is $spare_tie_fanout"
    }
    if {![$net isDoNotTouch]} {
        fail "spare tie net [$net getName] is not dont_touch"
    }
}

# Clock of each spare flop, as the clock tree stage judges it
foreach fault [spare_clocks::faults $chain_clocks] {
    fail $fault
}

# Reach. A distance is taken in a straight line between centres, as the
# spare stage measures it when it places the clusters. Buffers and antenna
# diodes are left out, since the repairs after placement stand them along
# long wires in the channels, and a metal change rewires logic.
set centres {}
dict for {cluster points} $sites {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
# Before legalization a cell may stand over a macro or in the gap of a
# back-to-back pair, as the spare stage also allows.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10 && $x < $x1 + 10 && $y > $y0 - 10 && $y < $y1 + 10} { return 1 }
    }
    return 0
}

set farthest 0.0
set farthest_cell ""
set beyond 0
if {![llength $centres]} {
    fail "no spare cell in the database"
} else {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[regexp $spare_reach_skip [$master getName]]} continue
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[over_macro $x $y]} continue
        set nearest 1e12
        foreach {centre_x centre_y} $centres {
            set squared [expr {($centre_x - $x) ** 2 + ($centre_y - $y) ** 2}]
            if {$squared < $nearest} { set nearest $squared }
        }
        set distance [expr {sqrt($nearest)}]
        if {$distance > $spare_reach} { incr beyond }
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_cell [$inst getName]
        }
    }
    if {$beyond} {
        fail [format "%d logic cells lie farther than %.0f um from a spare cluster, the farthest %s at %.1f um" \
            $beyond $spare_reach $farthest_cell $farthest]
    }
}
puts [format "spares: %d clusters, %s, %d tie nets of at most %d loads, %d used, largest distance %.1f um (reach %.0f um)" \
    [dict size $sites] [join $totals {, }] $tie_nets $most_loads [llength $used] $farthest $spare_reach]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
    puts "check_floorplan: $faults faults in $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: clean, $::env(CHECK_DB)"
