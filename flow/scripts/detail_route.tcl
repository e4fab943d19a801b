# ============================================================================
# detail_route.tcl
# Detailed route and antenna repair of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/route.tcl

set stage_dir $flow_dir/drt
file mkdir $stage_dir $report_dir

read_db $flow_dir/grt/${design_top}_grt.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_routing_settings

if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router takes the layers from the global routes' settings, the kit's
# rules from the technology LEF, and the thread count from the session.
set route_args [list -output_drc $report_dir/drt_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args

# Each antenna repair places diodes, and the router then mends the nets
# that they touch.
set rounds 0
while {[check_antennas] && $rounds < $drt_antenna_iterations} {
    repair_antennas $antenna_diode
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
set antenna_violations [check_antennas -report_file $report_dir/drt_antennas.rpt]

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
    error "$unrouted nets have no wires"
}
write_db $stage_dir/${design_top}_drt.odb

# The router's own count after its last iteration. Its report is written on
# every run, so a missing one means the count is unknown.
if {![file exists $report_dir/drt_drc.rpt]} {
    error "the router wrote no DRC report"
}
set handle [open $report_dir/drt_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
}
write_summary $report_dir/detail_route.rpt [list router_violations $violations antenna_violations $antenna_violations \
    antenna_rounds $rounds antenna_diodes $diodes]
if {$violations} {
    error "the router left $violations DRC violations, see $report_dir/drt_drc.rpt"
}
