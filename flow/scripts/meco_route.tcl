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

# Held nets that an earlier session of this stage released, since the router
# met them in a violation with a changed net, are routed with the changed
# nets here. A router session that held a net cannot route it afterwards
# (DRT-0218 on its guides), so each release starts a new session.
set released {}
if {[file exists $stage_dir/released_in.txt]} {
    set released [read_names $stage_dir/released_in.txt]
}
set released_plain [lmap name $released {plain_name $name}]

set held 0
set shapes 0
set held_steps [read_steps $apply_dir/held.steps]
dict for {name steps} $held_steps {
    if {$name in $touched} { error "held net $name is among the changed nets" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "held net $name is not in the DEF" }
    if {[plain_name $name] in $released_plain} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        continue
    }
    incr shapes [hold_net $net $steps]
    incr held
}
puts "held nets: $held with $shapes shapes, released: [llength $released]"
set touched [concat $touched $released]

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
# Violations in the router's report, as changed and held counts and the held
# nets that meet a changed net. The names given are plain.
proc route_violations {path touched} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set violations 0
    set held_violations 0
    set neighbours {}
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
        set changed [llength [lmap name $names {expr {[plain_name $name] in $touched ? 1 : [continue]}}]]
        if {$changed} {
            incr violations
            foreach name $names {
                if {[plain_name $name] ni $touched} { lappend neighbours $name }
            }
        } else {
            incr held_violations
        }
    }
    if {$violations + $held_violations != [regexp -all -line {^\s*violation type:} $text]} {
        error "$path: a violation without sources"
    }
    return [list $violations $held_violations [lsort -unique $neighbours]]
}

set_routing_layers -signal Metal2-$meco_top_layer -clock Metal2-$meco_top_layer
set route_args [list -output_drc $stage_dir/meco_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1 -min_access_points $meco_min_access_points]

global_route -congestion_iterations $grt_congestion_iterations -verbose
detailed_route {*}$route_args

# Antenna violations are mended by layer jumpers and a new route, never by
# diodes, since no cell may be added.
set rounds 0
while {[check_antennas] && $rounds < $meco_antenna_rounds} {
    repair_antennas $antenna_diode -jumper_only
    detailed_route {*}$route_args
    incr rounds
}

# A violation between held wires alone was in the start database and is no
# fault of the change. Held nets in a violation with a changed net are
# released for the next session, within the limits.
lassign [route_violations $stage_dir/meco_drc.rpt [lmap name $touched {plain_name $name}]] \
    violations held_violations neighbours
set release_round [expr {[info exists ::env(MECO_RELEASE_ROUND)] ? $::env(MECO_RELEASE_ROUND) : 0}]

# A held net with wiring above the changed nets' top layer is never
# released, since its new route would change those layers' masks (run R13:
# net27990's Via4 and Metal5 shapes).
proc above_top_layer {steps} {
    set top [[[ord::get_db_tech] findLayer $::meco_top_layer] getRoutingLevel]
    foreach step $steps {
        lassign $step kind name
        if {$kind eq "path"} {
            set layer [[ord::get_db_tech] findLayer $name]
        } elseif {$kind eq "via"} {
            set layer [[find_via $name] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > $top} { return 1 }
    }
    return 0
}
set neighbours [lmap name $neighbours {
    expr {[dict exists $held_steps $name] && [above_top_layer [dict get $held_steps $name]] ? [continue] : $name}
}]
if {$violations && [llength $neighbours] && $release_round < $meco_release_rounds
        && [llength $released] + [llength $neighbours] <= $meco_release_limit} {
    set names [concat $released [lmap name $neighbours {[meco_net $name] getName}]]
    set handle [open $stage_dir/release_request.txt w]
    puts -nonewline $handle [join [lmap name $names {string cat $name \n}] {}]
    close $handle
    puts "release round [expr {$release_round + 1}]: $violations violations on changed nets, releasing [join $neighbours { }]"
    exit 3
}
set antenna_violations [check_antennas -report_file $stage_dir/meco_antennas.rpt]

# ----------------------------------------------------------------------------
# Checks and routes
# ----------------------------------------------------------------------------
set unrouted [lmap net $routed {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} { error "[llength $unrouted] changed nets have no wire: $unrouted" }

# Released neighbours, and every net with a new wire
foreach {file names} [list released.txt $released rerouted.txt $touched] {
    set handle [open $stage_dir/$file w]
    puts -nonewline $handle [join [lmap name $names {string cat $name \n}] {}]
    close $handle
}

write_def $stage_dir/${design_top}_routed.def
write_summary $stage_dir/meco_route.rpt [list held_nets $held held_shapes $shapes \
    routed_nets [llength $routed] released_nets [llength $released] released [join $released ,] \
    release_rounds $release_round router_violations $violations held_violations $held_violations \
    antenna_violations $antenna_violations antenna_rounds $rounds]
if {$violations} { error "the router left $violations DRC violations on changed nets, see $stage_dir/meco_drc.rpt" }
if {$antenna_violations} { error "$antenna_violations antenna violations are left, see $stage_dir/meco_antennas.rpt" }
