# ============================================================================
# post_route.tcl
# Repair of awasa_xip on extracted parasitics
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/scripts/reroute.tcl

set stage_dir $flow_dir/repair
file mkdir $stage_dir $report_dir

read_db $flow_dir/drt/${design_top}_drt.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_routing_settings
set_global_route_adjustments
set_dont_use $dont_use_cells
set_placement_padding -global -left $cell_padding -right $cell_padding

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Nets that a repair makes or changes get placement estimates, every other
# net keeps its extracted parasitics. Rerouted nets that go round a macro
# column come out longer than that estimate, so each round is extracted
# again and repaired until nothing misses or the rounds run out.
proc electrical_violations {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
    close $handle
    return $count
}

estimate_parasitics -placement
set summary {}
set round 0
while {1} {
    set spef $stage_dir/${design_top}_round$round.spef
    if {$round == 0} {
        extract_routed_parasitics $flow_dir/drt/${design_top}_drt.odb $spef 0
    } else {
        extract_routed_parasitics $stage_dir/${design_top}_round$round.odb $spef
    }
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/repair_setup_round$round.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/repair_hold_round$round.rpt
    set electrical [electrical_violations $report_dir/repair_electrical_round$round.rpt]
    set figures [timing_summary]
    foreach {key value} $figures {
        lappend summary round${round}_$key $value
    }
    lappend summary round${round}_electrical $electrical
    if {$round > 0 && [dict get $figures setup_wns_ns] >= 0 && [dict get $figures hold_wns_ns] >= 0 && !$electrical} break
    if {$round == $post_repair_rounds} break

    set before [snapshot]
    set sized [size_up_overloaded_buffers $report_dir/repair_electrical_round$round.rpt]
    if {$sized} {
        estimate_parasitics -placement
        read_corner_parasitics $spef
    }
    incr round
    repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
    set pin_buffers [buffer_macro_electrical_pins $report_dir/repair_electrical_left.rpt]
    repair_timing -setup -setup_margin $post_setup_margin
    repair_timing -hold -hold_margin $post_hold_margin -setup_margin $post_setup_margin
    legalize_changed
    lassign [route_changed $before] cells_changed nets_rerouted
    lappend summary round${round}_cells_changed $cells_changed round${round}_nets_rerouted $nets_rerouted \
        round${round}_pin_buffers $pin_buffers round${round}_buffers_sized $sized

    set handle [open $report_dir/repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$violations} {
        write_summary $report_dir/repair_timing.rpt $summary
        error "the router left $violations DRC violations in round $round, see $report_dir/repair_drc.rpt"
    }
}
lappend summary repair_rounds $round

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_summary $report_dir/repair_timing.rpt $summary
write_db $stage_dir/${design_top}_repaired.odb
