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
# may move, and each one that does has its nets routed again.
proc legalize_changed {} {
    detailed_placement
    check_placement -verbose
}

# Incremental global route stopped inside repair_timing with GRT-0703, so
# the guides are made again for every net, and the detailed router routes
# the nets that have no wires.
proc route_changed {before} {
    set counts [destroy_changed_wires $before]
    tee -variable log [list global_route -verbose -congestion_iterations $::grt_congestion_iterations \
        -congestion_report_file $::report_dir/repair_congestion.rpt]
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
        error "global route printed no final congestion report"
    }
    if {$overflow} {
        error "global route overflow $overflow"
    }
    detailed_route -output_drc $::report_dir/repair_drc.rpt -output_maze $::stage_dir/maze.log \
        -droute_end_iter $::drt_end_iteration -drc_report_iter_step 1 -verbose 1
    return $counts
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
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "antenna report names $name, which is not in the design" }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr ::pin_buffer_count
        insert_buffer -buffer_cell $::pin_buffer_cell -load_pins $pin \
            -buffer_name antenna_pin_buffer_$::pin_buffer_count -net_name antenna_pin_net_$::pin_buffer_count \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 5.0}]]
        incr added
    }
    return $added
}
