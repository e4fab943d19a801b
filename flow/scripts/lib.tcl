# ============================================================================
# lib.tcl
# Procedures used by several OpenROAD stages
# ============================================================================

source flow/settings/common.tcl

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# Slow and fast corners, macros included, so that every repair sees both.
proc read_timing_views {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# The platform's table, then layer RC fitted to the routed design's
# extraction, which the timing views' corners must exist for.
proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    source flow/settings/layer_rc.tcl
}

# The flow reads the functional SDC with test_mode and scan_en left free, so
# that shift paths get their hold repair along with the functional ones.
# Every warning while the SDC is read is an error, so that a constraint whose
# object matches nothing stops the stage.
proc read_constraints {} {
    set ::flow_test_free 1
    tee -variable log [list read_sdc $::flow_sdc]
    set warnings [regexp -all -inline -line -nocase {^.*(warning|error).*$} $log]
    if {[llength $warnings]} {
        puts [join $warnings \n]
        error "$::flow_sdc: [llength $warnings] warnings, every object in the SDC must match"
    }
}

# check_setup lists unconstrained endpoints, unclocked registers, missing port
# delays, loops and clock problems. Any of them stops the stage.
proc check_constraints {} {
    tee -variable log [list check_setup -verbose]
    set lines [regexp -all -inline -line {^\S.*$} $log]
    if {[llength $lines]} {
        error "check_setup reports [llength $lines] lines"
    }
    puts "check_setup: clean"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every macro is fixed, lies in the core, stays on the manufacturing grid and
# overlaps no other macro, halos excluded.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros [macro_instances]
    if {![llength $macros]} { lappend faults "no macro in the design" }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at ($x, $y)"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "illegal macro placement: [llength $faults] faults"
    }
    puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance is on its net, and each supply net is
# one connected grid down to the macros' pins. Once the cells are legal, the
# grid must also reach every cell.
proc check_supplies {{cells_placed 0}} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr faults
                if {$faults <= 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$faults} { error "$faults supply pins are unconnected" }
    foreach net {VDD VSS} {
        set mode [expr {$cells_placed ? {} : {-floorplanning}}]
        check_power_grid -net $net {*}$mode -error_file $::report_dir/power_grid_$net.rpt
    }
    puts "supplies: connected"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, in ns, for a stage's
# summary.
proc timing_summary {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list \
        setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
        setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
        hold_wns_ns  [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
        hold_tns_ns  [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]]
}

proc design_summary {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    return [list cells $cells cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
        core_area_um2 [format %.0f $core_area] \
        utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
}

proc write_summary {path values} {
    set handle [open $path w]
    foreach {key value} $values {
        puts $handle [format "%-16s %s" $key $value]
    }
    close $handle
    puts [join [lmap {key value} $values {string cat $key " " $value}] \n]
}

# ----------------------------------------------------------------------------
# Routing estimate
# ----------------------------------------------------------------------------
proc set_routing_settings {} {
    source flow/settings/route.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Global-route capacity held back by layer, and over each macro. Over the
# macros the supply stripes and their vias to the SRAM pins take more of
# Metal5 and TopMetal1 than the global router's blockage count shows, and
# detailed routing left most of its shorts there (run R2), so those layers
# keep half their capacity over each macro.
proc set_global_route_adjustments {} {
    foreach {layer adjustment} $::grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        foreach layer {Metal5 TopMetal1} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $::macro_layer_adjustment
        }
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction rewrites the routed wires in a way that the detailed router no
# longer reads (DRT-1010), so it runs on a written copy in a session of its
# own, and the session that asked reads the SPEF.
proc extract_routed_parasitics {db spef {write 1}} {
    if {$write} { write_db $db }
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/scripts/extract.tcl \
        >@ stdout 2>@ stderr
    read_corner_parasitics $spef
}

# Sign-off scales the extracted capacitance at each corner by its SPEF's
# capacitance unit, and so does the flow.
proc read_corner_parasitics {spef} {
    foreach {corner scale} $::extraction_corner_scale {
        set corner_spef [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $corner_spef
        if {[catch {exec grep -q -x "\\*C_UNIT $scale PF" $corner_spef}]} {
            error "$corner_spef: the capacitance unit was not set"
        }
        read_spef -corner $corner $corner_spef
    }
}
