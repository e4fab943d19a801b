# ============================================================================
# eco_route.tcl
# Detailed route and antenna repair of the ECO
# ============================================================================

source flow/scripts/eco_lib.tcl
source flow/settings/route.tcl

set stage_dir $round_dir/route
file mkdir $stage_dir $eco_report_dir

read_db $round_dir/repair/${design_top}_eco_repair.odb
set_routing_settings
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Nets whose wires the repair stage removed are routed from their guides,
# and the router mends the rest where they meet.
set route_args [list -output_drc $eco_report_dir/eco_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again, so diodes and
# detailed routes take turns.
set rounds 0
while {[check_antennas] && $rounds < $eco_antenna_rounds} {
    repair_antennas $antenna_diode
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
set antenna_violations [check_antennas -report_file $eco_report_dir/eco_route_antennas.rpt]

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
write_db $stage_dir/${design_top}_eco_route.odb

if {![file exists $eco_report_dir/eco_drc.rpt]} {
    error "the router wrote no DRC report"
}
set handle [open $eco_report_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
}
write_summary $eco_report_dir/eco_route.rpt [list router_violations $violations antenna_violations $antenna_violations \
    antenna_rounds $rounds antenna_diodes $diodes]
if {$violations} {
    error "the router left $violations DRC violations, see $eco_report_dir/eco_drc.rpt"
}
