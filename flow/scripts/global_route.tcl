# ============================================================================
# global_route.tcl
# Global route, antenna repair and repair on routes of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/scripts/macro_diodes.tcl

set stage_dir $flow_dir/grt
file mkdir $stage_dir $report_dir

read_db $flow_dir/cts/${design_top}_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_routing_settings
set_dont_use $dont_use_cells
set_placement_padding -global -left $cell_padding -right $cell_padding

# ----------------------------------------------------------------------------
# Metal4 over the SRAMs
# ----------------------------------------------------------------------------
# The SRAMs obstruct Metal1 to Metal3 whole, but Metal4 only in upright
# strips with gaps between them, and their VDD! and VSS! pins stand on Metal4
# in the periphery. The global router counts the gaps as capacity and sends
# nets between the two pin channels of a macro column through them, and the
# detailed router then left about 1,500 shorts and spacing faults with the
# supplies and each other over the macros (run R1). A Metal4 obstruction over
# each macro leaves Metal5 across and TopMetal1 upright for those nets.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set macro_obstructions 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $metal4 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr macro_obstructions
}
if {$macro_obstructions != 9} {
    error "expected 9 macros to obstruct on Metal4, found $macro_obstructions"
}

set_global_route_adjustments

# ----------------------------------------------------------------------------
# SRAM pin diodes
# ----------------------------------------------------------------------------
# Before the first route, so that every repair below sees their load
# (flow/scripts/macro_diodes.tcl).
set macro_diodes_added [place_macro_diodes cells]
global_connect
detailed_placement
release_macro_diodes
check_placement -verbose
check_macro_diodes

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops the stage on overflow. The
# congestion report file holds the last two-dimensional iteration, which
# layer assignment may still clear, so the overflow is read from the final
# three-dimensional report of every route, incremental ones too.
proc route_and_check {args} {
    tee -variable log [concat global_route -verbose $args]
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
        error "global route printed no final congestion report"
    }
    if {$overflow} {
        error "global route overflow $overflow"
    }
    return $overflow
}

pin_access
route_and_check -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/grt_setup_initial.rpt
set summary {}
foreach {key value} [timing_summary] {
    lappend summary initial_$key $value
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Only the nets that the repairs and legalization touch are routed again.
if {$grt_repair_timing} {
    repair_design
    global_route -start_incremental
    incr macro_diodes_added [place_macro_diodes cells]
    global_connect
    detailed_placement
    release_macro_diodes
    route_and_check -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $grt_setup_margin
    repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin
    global_route -start_incremental
    incr macro_diodes_added [place_macro_diodes cells]
    global_connect
    detailed_placement
    release_macro_diodes
    route_and_check -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
global_connect

# The diodes load the nets that they protect, so slew and capacitance are
# repaired once more. The second round, on routes again, mends the slew of
# fanout buffers that the first one adds for the diodes' sake. The margin
# covers the detours of the routes that are made again afterwards.
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $grt_slew_margin
    global_route -start_incremental
    incr macro_diodes_added [place_macro_diodes cells]
    global_connect
    detailed_placement
    release_macro_diodes
    route_and_check -end_incremental -congestion_report_file $report_dir/grt_congestion_antennas.rpt
}

# repair_design leaves a slew miss where a weak fanout buffer, which it adds
# for the diodes, drives several SRAM pins. The buffer driving each pin that
# still misses is replaced by a strong one.
estimate_parasitics -global_routing
report_check_types -max_slew -violators > $report_dir/grt_slew_left.rpt
set handle [open $report_dir/grt_slew_left.rpt]
set upsized 0
global_route -start_incremental
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[regexp {^sg13g2_buf_\d+$} [get_property $inst ref_name]]} {
            replace_cell $inst $slew_fix_buffer
            incr upsized
        }
    }
}
close $handle
incr macro_diodes_added [place_macro_diodes cells]
global_connect
detailed_placement
release_macro_diodes
route_and_check -end_incremental -congestion_report_file $report_dir/grt_congestion_antennas.rpt
puts "buffers sized up for slew: $upsized"
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $report_dir/grt_antennas.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_macros
check_supplies 1
check_constraints
set summary [concat $summary [list macro_diodes_added $macro_diodes_added] [require_macro_diodes]]
write_db $stage_dir/${design_top}_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/grt_hold.rpt
report_checks -path_delay max -scenes fast -group_path_count 5 > $report_dir/grt_setup_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/grt_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
set handle [open $report_dir/grt_electrical.rpt]
set electrical_violations [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
}
set fast [sta::find_scene fast]
set slow [sta::find_scene slow]
lappend summary \
    setup_fast_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast max]]] \
    hold_slow_wns_ns  [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow min]]] \
    antenna_diodes    $diodes \
    antenna_violations $antenna_violations \
    electrical_violations $electrical_violations \
    overflow          0
set summary [concat [design_summary] [timing_summary] $summary]
write_summary $report_dir/global_route.rpt $summary

