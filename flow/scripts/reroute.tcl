# ============================================================================
# reroute.tcl
# Procedures for edits on a routed database
# ============================================================================

set pin_buffer_count 0

# Every net's pins, and every cell's master and place, before an edit.
proc snapshot {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort $pins]
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [list $nets $cells]
}

# Wires of every net whose pins changed, or that reaches a cell that was
# resized or moved, are removed, so that incremental global route and the
# detailed router make them again.
proc destroy_changed_wires {before} {
    lassign $before nets cells
    set block [ord::get_db_block]
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
            dict set changed_cells $name 1
        }
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1; break }
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "cells changed: [dict size $changed_cells], nets unrouted: $destroyed"
    return [list [dict size $changed_cells] $destroyed]
}

# Locked neighbours break the padding check of legalization, so every cell
# may move, and each one that does has its nets routed again. The SRAM pin
# diodes that stood before the edit (flow/scripts/macro_diodes.tcl) are
# the exception: they are held FIRM while the legalizer runs, since it
# pushed 38 of them up to 32 um from their pins for new repair buffers
# otherwise, and the caller releases them afterwards.
proc legalize_changed {before} {
    set cells [lindex $before 1]
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::macro_diode_prefix* [$inst getName]] || ![dict exists $cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    puts "macro pin diodes held in legalization: $held"
    detailed_placement
    check_placement -verbose
}

# Incremental global route stopped inside repair_timing with GRT-0703, so
# the guides are made again for every net, and the detailed router routes
# the nets that have no wires. Those nets run among fixed wires and may
# leave a little global overflow where new cells crowd a channel mouth (run
# R12, round 1: 2 at the east column's mouth between the two lowest
# macros), which the detailed router resolves; any DRC violation that it
# leaves still stops the round.
set repair_overflow_limit 10

proc route_changed {before} {
    set counts [destroy_changed_wires $before]
    tee -variable log [list global_route -verbose -allow_congestion -congestion_iterations $::grt_congestion_iterations \
        -congestion_report_file $::report_dir/repair_congestion.rpt]
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
        error "global route printed no final congestion report"
    }
    if {$overflow > $::repair_overflow_limit} {
        error "global route overflow $overflow"
    }
    puts "global route overflow: $overflow"
    set ::route_overflow $overflow
    detailed_route -output_drc $::report_dir/repair_drc.rpt -output_maze $::stage_dir/maze.log \
        -droute_end_iter $::drt_end_iteration -drc_report_iter_step 1 -verbose 1
    return $counts
}

# Reports print instance names without the escapes that the database keeps
# before bus brackets.
proc find_reported_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$inst eq "NULL"} {
        error "a report names $name, which is not in the design"
    }
    return $inst
}

# A buffer next to a macro pin, on the channel side of the macro: before an
# input pin, or after an output pin with every load moved behind it.
proc buffer_macro_pin {pin prefix} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set offset [expr {$y - [$box yMin] < [$box yMax] - $y ? -5.0 : 5.0}]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $offset}]]
    incr ::pin_buffer_count
    set names [list -buffer_name ${prefix}_buffer_$::pin_buffer_count -net_name ${prefix}_net_$::pin_buffer_count]
    if {[$iterm getIoType] eq "OUTPUT"} {
        insert_buffer -buffer_cell $::pin_buffer_cell -net [get_nets -of_objects $pin] -location $location {*}$names
    } else {
        insert_buffer -buffer_cell $::pin_buffer_cell -load_pins $pin -location $location {*}$names
    }
}

# Slew and capacitance misses that repair leaves at macro pins are on nets
# that a macro pair shares along its pin channel, or on a long output net.
# Each such pin gets its own buffer. Returns the number of buffers added.
proc buffer_macro_electrical_pins {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)$} $line -> inst_name pin_name]} continue
        set inst [find_reported_inst $inst_name]
        if {[[$inst getMaster] isBlock]} { dict set pins $inst_name/$pin_name 1 }
    }
    close $handle
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "electrical report names $name, which is not in the design" }
        buffer_macro_pin $pin electrical_pin
    }
    return [dict size $pins]
}

# repair_design leaves a few buffers on loads beyond their limit. Each one
# that a violator report names is replaced by a strong one, in the database
# alone, so the caller reads the parasitics again. Returns the number.
proc size_up_overloaded_buffers {report} {
    set handle [open $report]
    set names {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)$} $line -> inst_name pin_name]} continue
        set inst [find_reported_inst $inst_name]
        if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]
            || ![[$inst findITerm $pin_name] isOutputSignal]} continue

        # Only a weaker buffer is swapped: a clock tree buffer over its fanout
        # limit was turned from sg13g2_buf_16 into the strong buffer in run
        # D3, which slowed a top-tree branch past the port skew limit.
        regexp {_(\d+)$} $::slew_fix_buffer -> strong_size
        if {$size < $strong_size} { dict set names [$inst getName] 1 }
    }
    close $handle
    set strong [[ord::get_db] findMaster $::slew_fix_buffer]
    foreach name [dict keys $names] {
        [[ord::get_db_block] findInst $name] swapMaster $strong
    }
    return [dict size $names]
}

# A logic cell whose net is routed round a macro column can leave a slew
# miss that repair_design does not see, since it buffers on the placement
# estimate of the straight route. In run R5, an sg13g2_a22oi_1 in one east
# channel drove a 442 um route to the next channel over two macros, 0.19 pF
# extracted, with a slew of 2.77 ns against 2.51 ns at the slow corner. Each
# standard-cell driver of a net that the report names, other than a buffer,
# a hold cell or a clock cell, gets a strong buffer beside its output that
# drives all its loads. Returns the number of buffers added.
proc buffer_overloaded_drivers {report} {
    set handle [open $report]
    set drivers {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)$} $line -> inst_name pin_name]} continue
        set iterm [[find_reported_inst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_buf_\d+$|gcp|^sg13g2_dlygate} $master]} continue
        if {[regexp {^hold\d+$} [$inst getName]]} continue
        dict set drivers "[$inst getName]/[[$driver getMTerm] getName]" $driver
    }
    close $handle
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    dict for {name driver} $drivers {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} { error "electrical report names the driver $name, which is not in the design" }
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} continue
        lassign [$driver getAvgXY] found x y
        incr ::pin_buffer_count
        insert_buffer -buffer_cell $::slew_fix_buffer -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name drive_buffer_$::pin_buffer_count -net_name drive_net_$::pin_buffer_count
        puts "overloaded driver: $name buffered with $::slew_fix_buffer"
        incr added
    }
    return $added
}

# Antenna faults at macro pins are mended by a buffer next to the pin, since
# a diode of the repair leaves the cumulative ratio of the wire into the
# macro unchanged. Returns the number of buffers added.
proc buffer_macro_antenna_pins {report} {
    set handle [open $report]
    set pins {}
    set pin ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
            set pin [expr {$master in $::macro_masters ? $name : ""}]
        }
        if {$pin ne "" && [string match *VIOLATED* $line]} { dict set pins $pin 1 }
    }
    close $handle
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "antenna report names $name, which is not in the design" }
        buffer_macro_pin $pin antenna_pin
    }
    return [dict size $pins]
}
