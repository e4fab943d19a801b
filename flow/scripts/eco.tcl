# ============================================================================
# eco.tcl
# Kit-update repairs on the frozen awasa_xip database
# ============================================================================

source flow/scripts/eco_lib.tcl
source flow/settings/route.tcl
source flow/scripts/shift_hold.tcl
source flow/scripts/macro_diodes.tcl
source flow/scripts/gate_diodes.tcl

set stage_dir $round_dir/repair
file mkdir $stage_dir $eco_report_dir

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# The repairs take their cells from the updated Liberty, which lacks the
# banned ones. The cell lists that the ECO names itself are checked here.
set cell_lists [list fill_cells $fill_cells antenna_diode $antenna_diode slew_fix_buffer $slew_fix_buffer \
    eco_macro_pin_buffer $eco_macro_pin_buffer tie_low_cell [lindex $tie_low_cell 0] \
    tie_high_cell [lindex $tie_high_cell 0]]
foreach {list cells} $cell_lists {
    foreach cell $cells {
        if {$cell in $banned_cells} { error "$list holds the banned cell $cell" }
    }
}

# ----------------------------------------------------------------------------
# Incremental route and banned cells
# ----------------------------------------------------------------------------
# Fill and the banned cells are taken out before the timing views are read,
# because database edits under extracted parasitics leave the estimator in a
# state that stops the repairs (EST-0104). Each banned cell leaves its net,
# and hold repair below puts in what the path then needs. The nets that keep
# its loads have partial parasitics until the next round extracts them.
remove_fillers
set_routing_settings
set_global_route_adjustments

set before [eco_snapshot]
global_route -start_incremental
set banned [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $banned_cells ? $inst : [continue]}
}]
foreach inst $banned {
    bypass_cell $inst
}
set summary [list banned_cells_removed [llength $banned]]

# ----------------------------------------------------------------------------
# Updated timing views
# ----------------------------------------------------------------------------
read_eco_timing_views flow $::env(ECO_START_SPEF)
foreach cell $banned_cells {
    if {[llength [get_lib_cells -quiet */$cell]]} { error "the updated Liberty still holds $cell" }
}
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

foreach {key value} [eco_timing_summary] {
    lappend summary start_$key $value
}
lappend summary start_electrical [eco_timing_reports start]

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $eco_max_utilization
lassign [repair_extracted_electrical $eco_report_dir/eco_electrical_left.rpt $eco_macro_pin_buffer $slew_fix_buffer \
             $eco_macro_slew_guards $eco_macro_load_guard] \
    pin_buffers sized_buffers
lappend summary macro_pin_buffers $pin_buffers buffers_sized_for_routes $sized_buffers
lappend summary buffers_sized_for_load [guard_buffer_loads {*}$eco_buffer_load_guard]
lappend summary clock_buffers_sized [repair_clock_slew $eco_clock_slew_scene $eco_clock_slew_limit]
lassign [buffer_weak_drivers slow $eco_setup_margin $eco_weak_driver_delay $eco_weak_driver_paths $eco_weak_driver_buffer] \
    drive_buffers drivers_sized
lappend summary weak_drivers_buffered $drive_buffers weak_buffers_sized $drivers_sized
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization -skip_buffer_removal \
    -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_utilization $eco_max_utilization -skip_buffer_removal -skip_pin_swap
set report_dir $eco_report_dir
lappend summary shift_hold_buffers [repair_shift_hold $eco_hold_margin $eco_setup_margin \
    -max_utilization $eco_max_utilization -skip_buffer_removal -skip_pin_swap]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spare flops stay free of dont_touch here, since repair_design stops
# (RSZ-3006) on a scan enable net that it buffers when one of its loads is
# dont_touch. A spare flop that a repair resized gets its master from the
# start database back instead, so that the metal-only ECO finds every spare as
# the base placed it. Its D input is tied, so only its scan path sees the
# change. Spare gates and ties are dont_touch from the base, and a change to
# one stops the stage.
set frozen_cells [lindex $before 0]
set spares_restored 0
dict for {name record} $frozen_cells {
    if {![regexp {^spare_\d+_} $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare cell $name was removed" }
    set master [lindex $record 0]
    if {[[$inst getMaster] getName] eq $master} continue
    if {[$inst isDoNotTouch]} { error "spare cell $name was resized to [[$inst getMaster] getName]" }
    puts "spare cell $name: [[$inst getMaster] getName] set back to $master"
    replace_cell [sta::find_instance $name] $master
    incr spares_restored
}
lappend summary spare_cells_restored $spares_restored

# A buffer that a repair put at an SRAM pin, or between an SRAM output and
# its load, gets its diode (flow/scripts/macro_diodes.tcl).
lappend summary macro_diodes_added [place_macro_diodes all] gate_diodes_held [hold_gate_diodes [lindex $before 0]]

# ----------------------------------------------------------------------------
# Legalization and routes
# ----------------------------------------------------------------------------
# Only new and resized cells may move. Every other cell is locked while the
# legalizer runs and gets its own status back afterwards.
set locked [lock_unchanged $before]
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
release_macro_diodes

# A repair buffer that the legalizer moved can end beyond reach of the idle
# diode that it was given before. Such a pin gets a new diode in a free
# site; one with no free site is legalized with every other cell held.
set placed [lindex [eco_snapshot] 0]
set late_diodes [place_macro_diodes all]
if {$late_diodes} {
    hold_gate_diodes $placed
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    release_macro_diodes
}
lappend summary late_macro_diodes $late_diodes
check_placement -verbose
global_connect

lassign [destroy_changed_wires $before] changes nets_rerouted
route_incremental_end $eco_report_dir/eco_congestion.rpt
foreach {key value} $changes {
    lappend summary cells_$key $value
}
lappend summary nets_rerouted $nets_rerouted

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} { error "banned cell [$inst getName] is left" }
}
check_macros
check_supplies 1
write_db $stage_dir/${design_top}_eco_repair.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Changed nets carry placement estimates here, and the round's own
# extraction follows the detailed route.
foreach {key value} [eco_timing_summary] {
    lappend summary $key $value
}
lappend summary electrical [eco_timing_reports repair]
write_summary $eco_report_dir/eco_repair.rpt [concat [design_summary] $summary]
