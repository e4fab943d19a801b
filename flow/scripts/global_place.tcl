# ============================================================================
# global_place.tcl
# Global placement of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl

set stage_dir $flow_dir/place
file mkdir $stage_dir $report_dir

read_db $flow_dir/pdn/${design_top}_pdn.odb
read_timing_views
read_constraints
set_parasitic_estimates
set_routing_settings
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
check_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer next to the pin.
buffer_ports

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_args [list -density $place_density -pad_left $cell_padding -pad_right $cell_padding]
if {$timing_driven} { lappend placement_args -timing_driven }
if {$routability_driven} { lappend placement_args -routability_driven }
global_placement {*}$placement_args
estimate_parasitics -placement
global_connect

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_macros
check_supplies
write_summary $report_dir/global_place.rpt [concat [design_summary] [timing_summary]]
write_db $stage_dir/${design_top}_gpl.odb
