# ============================================================================
# eco_lib.tcl
# Procedures shared by the ECO stages
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/eco.tcl

set eco_dir        [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$flow_dir/eco"}]
set kit_dir        $eco_dir/kit
set round_dir      [expr {[info exists ::env(ECO_ROUND_DIR)] ? $::env(ECO_ROUND_DIR) : $eco_dir}]
set eco_report_dir $round_dir/reports

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
proc eco_libraries {corner} {
    foreach {name stdcell macro scale} $::eco_corners {
        if {$name ne $corner} continue
        set libs [list $::kit_dir/lib/sg13g2_stdcell_$stdcell.lib]
        foreach master $::macro_masters {
            lappend libs $::kit_dir/lib/${master}_$macro.lib
        }
        return $libs
    }
    error "no ECO corner $corner"
}

# Each session times one mode at every corner, since the SDC helper refuses
# a port's second input delay even in another mode. The repair mode "flow"
# is the functional SDC with test_mode and scan_en left free, as in the
# frozen flow, so that shift paths get their hold repair too.
#
# Each corner reads its share of one extraction before the SDC, whose port
# budgets count from the extracted clock arrival. Nets that are made or
# changed later get placement estimates with the updated layer RC, the
# platform's and then the flow's own.
proc read_eco_timing_views {mode {spef_base ""}} {
    foreach {corner stdcell macro scale} $::eco_corners {
        foreach lib [eco_libraries $corner] {
            if {![llength [get_libs -quiet [file rootname [file tail $lib]]]]} { read_liberty $lib }
        }
    }
    set_mode $mode
    foreach {corner stdcell macro scale} $::eco_corners {
        define_scene $corner -mode $mode -liberty [eco_libraries $corner]
    }
    source $::kit_dir/setRC.tcl
    foreach file [lsort [glob -nocomplain $::kit_dir/settings/*.tcl]] {
        source $file
    }
    estimate_parasitics -placement
    if {$spef_base ne ""} {
        read_eco_parasitics $spef_base
    }

    # SDC commands go to the mode of the command scene, whatever read_sdc
    # -mode says.
    sta::set_cmd_scene [sta::find_scene slow]
    set ::clock_tree_built 1
    set ::flow_test_free [expr {$mode eq "flow"}]
    set sdc [dict get $::eco_modes [expr {$mode eq "flow" ? "func" : $mode}]]
    tee -variable log [list read_sdc -mode $mode $sdc]
    set warnings [regexp -all -inline -line -nocase {^.*(warning|error).*$} $log]
    if {[llength $warnings]} {
        puts [join $warnings \n]
        error "$sdc: [llength $warnings] warnings, every object in the SDC must match"
    }
}

proc read_eco_parasitics {spef_base} {
    foreach {corner stdcell macro scale} $::eco_corners {
        read_spef -corner $corner $spef_base.$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The updated rules with the cut resistances that sign-off sets, as in the
# frozen flow. The
# technology's own values are put back afterwards, since the IR-drop
# analysis reads the database's. One extraction is written once for each
# corner, its capacitance unit scaled as sign-off scales it.
proc extract_eco_parasitics {spef_base} {
    set tech [ord::get_db_tech]
    set saved {}
    dict for {layer ohms} $::extraction_cut_ohms {
        set cut [$tech findLayer $layer]
        lappend saved $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx/IHP_rcx_patterns.rules
    write_spef $spef_base.spef
    foreach {cut ohms} $saved {
        $cut setResistance $ohms
    }

    set handle [open $spef_base.spef]
    set text [read $handle]
    close $handle
    foreach {corner stdcell macro scale} $::eco_corners {
        set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
        if {$count != 1} { error "$spef_base.spef has no '*C_UNIT 1 PF' line" }
        set handle [open $spef_base.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Master, place and orientation of every cell, and the pins of every net
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap term [$net getBTerms] {$term getName}]]]
}

# The loads of a buffer-like cell move to its input net, and the cell and its
# output net are removed. Where the output net reaches a port, the input net
# is merged into it instead. The edits go through the timer's network, so
# that the timer follows them.
proc bypass_cell {inst} {
    set input  [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {$input in {"" NULL} || $output in {"" NULL}} {
        error "[$inst getName] has an unconnected signal pin"
    }
    set keep $input
    set drop $output
    if {[llength [$output getBTerms]]} {
        if {[llength [$input getBTerms]]} { error "[$inst getName] joins two ports" }
        set keep $output
        set drop $input
    }
    set moved [lmap iterm [$drop getITerms] {
        expr {[$iterm getInst] ne $inst ? [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] : [continue]}
    }]
    set keep_net [sta::find_net [$keep getName]]
    set drop_net [sta::find_net [$drop getName]]
    delete_instance [sta::find_instance [$inst getName]]
    foreach name $moved {
        set pin [sta::find_pin $name]
        disconnect_pin $drop_net $pin
        connect_pin $keep_net $pin
    }
    delete_net $drop_net
}

# repair_design judges slew and capacitance on its own estimates, so it
# leaves the misses that only the extracted routes show. Those are mended
# here from the timer's report. An SRAM input net gets a buffer in each pin
# channel that it reaches, between the two macros' pins there, since the
# shared nets run along a column to all four macros. An SRAM output gets a
# buffer at the pin that drives all its loads, and a weak buffer driving a
# net that misses is replaced by a strong one, hold buffers aside. Given
# guards (scene and slew), an SRAM input net is mended too where it comes
# within its scene's guard at a macro pin. Returns the numbers of
# buffers added and sized.
#
# insert_buffer crashes without -buffer_name, and numbers the names that it
# is given.
proc repair_extracted_electrical {report pin_buffer strong_buffer {guards {}} {output_guard {}}} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set inputs {}
    set outputs {}
    set drivers {}
    if {[llength $guards]} {
        set inputs [guarded_macro_inputs $guards]
    }
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            if {[$iterm isInputSignal]} { dict set inputs $net $pin }
            if {[$iterm isOutputSignal]} { dict set outputs $net $pin }
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {^hold\d+$} [[$driver getInst] getName]]} continue
        if {[regexp {^sg13g2_buf_(1|2|4)$} [[[$driver getInst] getMaster] getName]]} {
            dict set drivers [$driver getInst] 1
        }
    }
    close $handle
    if {[llength $output_guard]} {
        set outputs [dict merge $outputs [guarded_macro_outputs {*}$output_guard]]
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    dict for {net pin} $inputs {
        foreach group [channel_groups [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] {
            lassign $group loads x y
            insert_buffer -buffer_cell $pin_buffer -load_pins $loads -location [list $x $y] \
                -buffer_name eco_pin_buffer -net_name eco_pin_net
            incr added
        }
    }
    dict for {net pin} $outputs {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell $pin_buffer -load_pins $loads \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name eco_pin_buffer -net_name eco_pin_net
        incr added
    }
    foreach inst [dict keys $drivers] {
        replace_cell [sta::find_instance [$inst getName]] $strong_buffer
    }
    return [list $added [dict size $drivers]]
}

# A weak driver on a long route is the ECO's most fragile stage: its delay
# follows the routed capacitance, which the placement estimate of a changed
# net does not see. In trial E4, one sg13g2_a22oi_1 drove a 427 um net that
# the estimate put at 0.101 pF and each reroute gave 0.167 pF, so each round
# repaired to a positive estimate and routed to -0.27 ns. Every stage on a
# path that misses the setup margin at the given scene on the extracted
# routes, whose cell takes longer than the delay limit, is mended here,
# before timing repair: a buffer of one or two drives is sized up, and any
# other cell gets a strong buffer beside its output pin that drives all its
# loads, so that only that buffer sees the route. Hold buffers, clock cells
# and macros are left alone. Returns the numbers of buffers added and sized.
proc buffer_weak_drivers {scene margin delay_limit path_count buffer} {
    tee -variable text -quiet [list report_checks -path_delay max -scenes $scene -group_path_count $path_count \
        -endpoint_path_count 1 -slack_max $margin -fields {cap} -format full]
    set stages {}
    foreach line [split $text \n] {
        # cap, delay, time, edge, output pin and cell
        if {![regexp {^\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line \
                  -> cap delay time name cell]} continue
        if {$delay <= $delay_limit || [dict exists $stages $name]} continue
        dict set stages $name [list $cell $delay]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    set sized 0
    dict for {name stage} $stages {
        lassign $stage cell delay
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set net [$iterm getNet]
        if {[$master isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[regexp {^hold\d+$} [$inst getName]] || [regexp {gcp} [$master getName]]} continue
        if {[llength [$net getBTerms]]} continue
        if {[regexp {^sg13g2_buf_(1|2)$} [$master getName]]} {
            replace_cell [sta::find_instance [$inst getName]] $buffer
            puts [format "weak driver: %s (%s) %.2f ns, sized to %s" $name $cell $delay $buffer]
            incr sized
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $buffer -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_buffer -net_name eco_drive_net
        puts [format "weak driver: %s (%s) %.2f ns, buffered with %s" $name $cell $delay $buffer]
        incr added
    }
    return [list $added $sized]
}

# SRAM input nets whose slew at a macro pin exceeds the guard of a scene,
# each with one such pin. The guards are given as scene and slew. Another
# round's reroute of a neighbour can take such a pin over its limit: in
# trial E4, A_DIN[15] of the east column's upper pair came out at 0.614 ns
# against 0.595 ns at the slow corner.
proc guarded_macro_inputs {guards} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            if {[dict exists $inputs $net]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} continue
            foreach {scene guard} $guards {
                tee -variable text -quiet [list report_slews -scenes $scene $pin]
                foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]] {
                    if {$value > $guard} { dict set inputs $net $pin }
                }
            }
        }
    }
    puts "macro input nets over their slew guard: [dict size $inputs]"
    return $inputs
}

# SRAM output nets whose load at a scene exceeds a guard, in pF, each with
# its pin. In run R9, A_DOUT[17] of the east column's lowest macro came
# out of the second round at 64.05 fF against 64 fF at the slow corner,
# a reroute after the round's repair having added to it.
proc guarded_macro_outputs {scene guard} {
    set outputs {}
    set sta_scene [sta::find_scene $scene]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} continue
            set sta_net [get_nets -of_objects $pin]
            set load [expr {[$sta_net pin_capacitance $sta_scene max] + [$sta_net wire_capacitance $sta_scene max]}]
            if {$load > $guard * 1e-12} { dict set outputs $net $pin }
        }
    }
    puts "macro output nets over their load guard: [dict size $outputs]"
    return $outputs
}

# Buffers of one master whose load at a scene exceeds a guard, in pF, are
# replaced by a stronger master. Hold buffers are left alone. Returns the
# buffers sized.
proc guard_buffer_loads {scene master guard stronger} {
    set sta_scene [sta::find_scene $scene]
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || [regexp {^hold\d+$} [$inst getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        set sta_net [get_nets -of_objects [get_pins "[$inst getName]/X"]]
        set load [expr {[$sta_net pin_capacitance $sta_scene max] + [$sta_net wire_capacitance $sta_scene max]}]
        if {$load <= $guard * 1e-12} continue
        replace_cell [sta::find_instance [$inst getName]] $stronger
        puts [format "buffer load: %s %.1f fF at %s, sized to %s" [$inst getName] [expr {$load * 1e15}] $scene $stronger]
        incr sized
    }
    return $sized
}

# Clock nets whose loads see a slew over the limit at the given scene get a
# stronger driver, one size a round: the tree's buffers were sized for the
# frozen capacitance. Returns the buffers sized.
proc repair_clock_slew {scene limit} {
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set sized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[[$driver getInst] getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} continue
            tee -variable text -quiet [list report_slews -scenes $scene $pin]
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]] {
                if {$value > $worst} { set worst $value }
            }
        }
        if {$worst > $limit} {
            replace_cell [sta::find_instance [[$driver getInst] getName]] [lindex $sizes [expr {$index + 1}]]
            puts [format "clock slew: %s %.3f ns at %s, %s sized to %s" [$net getName] $worst $scene \
                [[$driver getInst] getName] [lindex $sizes [expr {$index + 1}]]]
            incr sized
        }
    }
    return $sized
}

# Macro input pins among the loads, in groups of one pin channel each. A new
# group starts where the next pin lies over 150 um further north, while the
# two pin rows of a channel are 100 um apart. Each group is {pins x y}, with
# its centre in um.
proc channel_groups {loads} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins {}
    foreach load $loads {
        set iterm [sta::sta_to_db_pin $load]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $load [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set groups {}
    set group {}
    set last ""
    foreach pin [lsort -real -index 2 $pins] {
        if {$last ne "" && [lindex $pin 2] - $last > 150.0} {
            lappend groups $group
            set group {}
        }
        lappend group $pin
        set last [lindex $pin 2]
    }
    if {[llength $group]} { lappend groups $group }
    return [lmap group $groups {
        list [lmap pin $group {lindex $pin 0}] \
            [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
    }]
}

# Locks every placed cell that is unchanged since the snapshot, and returns
# each one with its own status.
proc lock_unchanged {before} {
    lassign $before cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
    return $locked
}

# Counts the cells added, removed, resized (a new master) and moved (a new
# place or orientation) since the snapshot, as sign-off's frozen check does.
# The wires of every net whose pins changed, or that reaches a resized or
# moved cell, are removed, so that the routers make them again.
proc destroy_changed_wires {before} {
    lassign $before cells nets
    set block [ord::get_db_block]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    set changed {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set master [[$inst getMaster] getName]
        set place [list {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name]} {
            dict incr counts added
            continue
        }
        if {[lindex [dict get $cells $name] 0] ne $master} {
            dict incr counts resized
            dict set changed $name 1
        }
        if {[lrange [dict get $cells $name] 1 end] ne $place} {
            dict incr counts moved
            dict set changed $name 1
        }
    }
    dict for {name value} $cells {
        if {![dict exists $present $name]} { dict incr counts removed }
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$touched} break
            if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "cells changed: $counts, nets unrouted: $destroyed"
    return [list $counts $destroyed]
}

# The router stops on overflow without -allow_congestion. The overflow is
# read from its final three-dimensional report.
proc route_incremental_end {report} {
    tee -variable log [list global_route -end_incremental -verbose -congestion_report_file $report]
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
        error "global route printed no final congestion report"
    }
    if {$overflow} {
        error "global route overflow $overflow"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst and total slack at each corner, setup and hold, in ns
proc eco_timing_summary {} {
    set values {}
    foreach {corner stdcell macro scale} $::eco_corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend values ${check}_wns_${corner}_ns \
                [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            lappend values ${check}_tns_${corner}_ns \
                [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return $values
}

proc eco_timing_reports {prefix} {
    foreach {corner stdcell macro scale} $::eco_corners {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            > $::eco_report_dir/${prefix}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            > $::eco_report_dir/${prefix}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco_report_dir/${prefix}_electrical.rpt
    set handle [open $::eco_report_dir/${prefix}_electrical.rpt]
    set violations [regexp -all -line {\(VIOLATED\)$} [read $handle]]
    close $handle
    return $violations
}
