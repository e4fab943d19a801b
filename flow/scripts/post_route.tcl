# ============================================================================
# post_route.tcl
# Repair of awasa_xip on extracted parasitics
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/scripts/reroute.tcl
source flow/scripts/shift_hold.tcl
source flow/scripts/macro_diodes.tcl

set stage_dir $flow_dir/repair
file mkdir $stage_dir $report_dir

# Each round is a session of its own, since repair_timing rebuffers from the
# global routes that an earlier round left in the session and stopped on
# them with RSZ-0074.
set round $::env(REPAIR_ROUND)
if {$round == 1} {
    set input_db $flow_dir/drt/${design_top}_drt.odb
} else {
    set input_db $stage_dir/${design_top}_round[expr {$round - 1}].odb
}
read_db $input_db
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
# Extracted timing before the round
# ----------------------------------------------------------------------------
# Nets that a repair makes or changes get placement estimates, every other
# net keeps its extracted parasitics. Rerouted nets that go round a macro
# column come out longer than that estimate, so each round starts from a new
# extraction, and a round with nothing to mend passes its database on.
estimate_parasitics -placement
set spef $stage_dir/${design_top}_round[expr {$round - 1}].spef
extract_routed_parasitics $input_db $spef 0
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/repair_setup_round$round.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/repair_hold_round$round.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_electrical_round$round.rpt
set handle [open $report_dir/repair_electrical_round$round.rpt]
set electrical [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle
set figures [timing_summary]
set summary {}
foreach {key value} $figures {
    lappend summary before_$key $value
}
lappend summary before_electrical $electrical

set output_db $stage_dir/${design_top}_round$round.odb
if {[dict get $figures setup_wns_ns] >= 0 && [dict get $figures hold_wns_ns] >= 0 && !$electrical} {
    lappend summary repaired 0
    write_summary $report_dir/repair_round$round.rpt $summary
    write_db $output_db
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [snapshot]
set sized [size_up_overloaded_buffers $report_dir/repair_electrical_round$round.rpt]
if {$sized} {
    estimate_parasitics -placement
    read_corner_parasitics $spef
}
repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
set pin_buffers [buffer_macro_electrical_pins $report_dir/repair_electrical_left_round$round.rpt]
set driver_buffers [buffer_overloaded_drivers $report_dir/repair_electrical_left_round$round.rpt]
# After the first round, rebuffering from the database's guides crashed in
# getPinGridPositions (run C1, round 3), so later rounds size and swap only.
set setup_moves [expr {$round == 1 ? {} : {-skip_buffering}}]
repair_timing -setup -setup_margin $post_setup_margin {*}$setup_moves
repair_timing -hold -hold_margin $post_hold_margin -setup_margin $post_setup_margin
lappend summary shift_hold_buffers [repair_shift_hold $post_hold_margin $post_setup_margin]
lappend summary macro_diodes_added [place_macro_diodes all]
global_connect
legalize_changed $before
release_macro_diodes
lassign [route_changed $before] cells_changed nets_rerouted
lappend summary repaired 1 buffers_sized $sized pin_buffers $pin_buffers driver_buffers $driver_buffers \
    cells_changed $cells_changed nets_rerouted $nets_rerouted global_overflow $::route_overflow

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
set handle [open $report_dir/repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
lappend summary router_violations $violations {*}[require_macro_diodes]
write_summary $report_dir/repair_round$round.rpt $summary
if {$violations} {
    error "the router left $violations DRC violations in round $round, see $report_dir/repair_drc.rpt"
}
write_db $output_db
