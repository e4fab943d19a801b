# ============================================================================
# meco_route.tcl
# Routes the changed nets among held wiring
# ============================================================================

# A session of its own, read from the patched DEF: the router moves the
# wires of neighbours and clock trunks when it repairs, whatever their wire
# type or dont_touch flag, so every other net is made special here and only
# the changed nets are routed. Their wiring is then taken into the patched
# database. Making nets special in a session read from the database
# crashes the router.
source flow/scripts/meco_lib.tcl
source flow/settings/route.tcl

set stage_dir $route_dir
file mkdir $stage_dir

read_physical_views
read_def $apply_dir/${design_top}_patched.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held and changed nets
# ----------------------------------------------------------------------------
set touched [read_names $apply_dir/touched.txt]

set held 0
set shapes 0
dict for {name steps} [read_steps $apply_dir/held.steps] {
    if {$name in $touched} { error "held net $name is among the changed nets" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "held net $name is not in the DEF" }
    incr shapes [hold_net $net $steps]
    incr held
}
puts "held nets: $held with $shapes shapes"

# Only the changed nets may be left to route.
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getName] ni $touched} { error "net [$net getName] is neither held nor changed" }
    if {[$net getWire] ne "NULL"} { error "changed net [$net getName] still has a wire" }
    lappend routed $net
}
puts "nets to route: [llength $routed]"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal2-$meco_top_layer -clock Metal2-$meco_top_layer
global_route -congestion_iterations $grt_congestion_iterations -verbose

set route_args [list -output_drc $stage_dir/meco_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1 -min_access_points $meco_min_access_points]
detailed_route {*}$route_args

# Antenna violations are mended by layer jumpers and a new route, never by
# diodes, since no cell may be added.
set rounds 0
while {[check_antennas] && $rounds < $meco_antenna_rounds} {
    repair_antennas $antenna_diode -jumper_only
    detailed_route {*}$route_args
    incr rounds
}
set antenna_violations [check_antennas -report_file $stage_dir/meco_antennas.rpt]

# ----------------------------------------------------------------------------
# Checks and routes
# ----------------------------------------------------------------------------
set unrouted [lmap net $routed {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} { error "[llength $unrouted] changed nets have no wire: $unrouted" }

# A violation between held wires alone was in the start database and is no
# fault of the change. Every other one fails the stage.
set handle [open $stage_dir/meco_drc.rpt]
set text [read $handle]
close $handle
set violations 0
set held_violations 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set changed 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[string range $source 4 end] in $touched} { set changed 1 }
    }
    if {$changed} { incr violations } else { incr held_violations }
}
if {$violations + $held_violations != [regexp -all -line {^\s*violation type:} $text]} {
    error "$stage_dir/meco_drc.rpt: a violation without sources"
}
write_def $stage_dir/${design_top}_routed.def
write_summary $stage_dir/meco_route.rpt [list held_nets $held held_shapes $shapes routed_nets [llength $routed] \
    router_violations $violations held_violations $held_violations antenna_violations $antenna_violations \
    antenna_rounds $rounds]
if {$violations} { error "the router left $violations DRC violations on changed nets, see $stage_dir/meco_drc.rpt" }
if {$antenna_violations} { error "$antenna_violations antenna violations are left, see $stage_dir/meco_antennas.rpt" }
