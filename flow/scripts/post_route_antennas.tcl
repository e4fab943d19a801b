# ============================================================================
# post_route_antennas.tcl
# Antenna rounds and final checks after repair of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/scripts/reroute.tcl
source flow/scripts/macro_diodes.tcl
source flow/scripts/gate_diodes.tcl

set stage_dir $flow_dir/repair
file mkdir $stage_dir $report_dir

read_db $stage_dir/${design_top}_round$post_repair_rounds.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_routing_settings
set_global_route_adjustments
set_dont_use $dont_use_cells
set_placement_padding -global -left $cell_padding -right $cell_padding

set block [ord::get_db_block]
set summary {}

# ----------------------------------------------------------------------------
# SRAM output load guard
# ----------------------------------------------------------------------------
# The sign-off counts an SRAM output pin's own capacitance in its load, and
# the timer's capacitance check leaves it out, so a pin can pass the repair
# rounds within a femtofarad of the 64 fF limit and fail the sign-off. Each
# SRAM output whose extracted load at the slow corner, pin included, is over
# the guard gets a buffer at the pin that drives all its loads, as on the
# ECO level, and the buffer's input its diode.
set macro_output_load_limit 0.064
set macro_output_load_guard 0.0608

proc macro_output_loads {} {
    set scene [sta::find_scene slow]
    set loads {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        lappend loads [list [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}] $pin]
    }
    return [lsort -real -decreasing -index 0 $loads]
}

extract_routed_parasitics $stage_dir/${design_top}_round$post_repair_rounds.odb $stage_dir/${design_top}_guard.spef 0
set before [snapshot]
set guarded 0
foreach entry [macro_output_loads] {
    lassign $entry load pin
    if {$load <= $macro_output_load_guard * 1e-12} break
    puts [format "SRAM output load guard: %s %.2f fF, buffered" [get_full_name $pin] [expr {$load * 1e15}]]
    buffer_macro_pin $pin load_guard_pin
    incr guarded
}
set macro_diodes_added 0
if {$guarded} {
    incr macro_diodes_added [place_macro_diodes all]
    hold_gate_diodes [lindex $before 1]
    global_connect
    legalize_changed $before
    release_macro_diodes
    route_changed $before
}
lappend summary macro_output_load_buffers $guarded

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set rounds 0
set pin_buffers 0
while {[check_antennas -report_file $report_dir/repair_antennas.rpt] && $rounds < $post_antenna_rounds} {
    set before [snapshot]
    incr pin_buffers [buffer_macro_antenna_pins $report_dir/repair_antennas.rpt]
    incr macro_diodes_added [place_macro_diodes all]
    hold_gate_diodes [lindex $before 1]
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    legalize_changed $before
    release_macro_diodes
    route_changed $before
    incr rounds
}
set antenna_violations [check_antennas -report_file $report_dir/repair_antennas.rpt]
lappend summary antenna_rounds $rounds antenna_pin_buffers $pin_buffers antenna_violations $antenna_violations \
    macro_diodes_added $macro_diodes_added {*}[require_macro_diodes]

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
global_connect
check_macros
check_supplies 1
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
    error "$unrouted nets have no wires"
}

# Nets whose extracted parasitics reach only some of their pins. The
# detailed router can end two paths of a net at one point with no junction,
# and the extractor then reads the net as two pieces although its shapes
# touch (run R12: spare_90_low_2, partial parasitics at sign-off).
proc partial_nets {} {
    tee -variable text -quiet [list report_parasitic_annotation -report_unannotated]
    set nets {}
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set partial 1
        } elseif {[regexp {^Found } $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {![llength $pin]} { set pin [get_ports -quiet $driver] }
            if {![llength $pin]} { error "annotation report names $driver, which is not in the design" }
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Checkpoint and extracted timing after repair
# ----------------------------------------------------------------------------
# A net that extraction reads in pieces is routed again, at most twice.
set open_rounds 0
set reopened {}
while 1 {
    extract_routed_parasitics $stage_dir/${design_top}_repair.odb $stage_dir/${design_top}_repair.spef
    set open_nets [partial_nets]
    if {![llength $open_nets] || $open_rounds >= 2} break
    foreach name $open_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [regsub -all {([][])} $name {\\\1}]] }
        if {$net eq "NULL"} { error "net $name is not in the database" }
        odb::dbWire_destroy [$net getWire]
        lappend reopened [$net getName]
    }
    puts "nets read in pieces, routed again: [join $open_nets { }]"
    global_route -verbose -allow_congestion -congestion_iterations $grt_congestion_iterations \
        -congestion_report_file $report_dir/open_nets_congestion.rpt
    detailed_route -output_drc $report_dir/repair_drc.rpt -output_maze $stage_dir/maze.log \
        -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1
    incr open_rounds
}
if {[llength $open_nets]} {
    error "extraction reads [llength $open_nets] nets in pieces after $open_rounds new routes: [join $open_nets { }]"
}
lappend summary open_nets_rerouted [llength $reopened] open_route_rounds $open_rounds

# SRAM outputs against their limit, pin included, on the final extraction
lassign [lindex [macro_output_loads] 0] worst_load worst_pin
lappend summary macro_output_worst_load_ff [format %.2f [expr {$worst_load * 1e15}]]
if {$worst_load > $macro_output_load_limit * 1e-12} {
    error [format "SRAM output %s has %.2f fF at the slow corner, pin included, against %.0f fF" \
        [get_full_name $worst_pin] [expr {$worst_load * 1e15}] [expr {$macro_output_load_limit * 1e3}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_electrical.rpt
set handle [open $report_dir/repair_electrical.rpt]
set electrical_violations [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle

set handle [open $report_dir/repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
write_summary $report_dir/repair.rpt [concat [design_summary] [timing_summary] $summary \
    [list electrical_violations $electrical_violations router_violations $violations]]
if {$violations} {
    error "the router left $violations DRC violations, see $report_dir/repair_drc.rpt"
}
