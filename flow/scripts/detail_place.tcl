# ============================================================================
# detail_place.tcl
# Repair, detailed placement and setup repair of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl

set stage_dir $flow_dir/place
file mkdir $stage_dir $report_dir

read_db $flow_dir/place/${design_top}_stitched.odb
read_timing_views
read_constraints
set_parasitic_estimates
set_routing_settings
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design
report_floating_nets

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair at both corners
# ----------------------------------------------------------------------------
# Hold is repaired once the clock trees exist.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_macros
check_supplies 1
check_constraints
write_db $stage_dir/${design_top}_dpl.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/detail_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/detail_place_hold.rpt
set summary [concat [design_summary] [timing_summary]]

# Global routing on the placed design gives the congestion estimate, and its
# guides are not kept. The overflow is the sum over the congested tiles.
file delete $report_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
    set handle [open $report_dir/congestion.rpt]
    foreach {match tiles} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
        incr overflow $tiles
    }
    close $handle
}
lappend summary overflow $overflow

# Timing on the global routes, which detour round congestion and read worse
# than the placement estimate that the repairs used.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/detail_place_setup_groute.rpt
foreach {key value} [timing_summary] {
    lappend summary groute_$key $value
}
write_summary $report_dir/detail_place.rpt $summary

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/awasa_xip_place.png
