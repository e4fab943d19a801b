# ============================================================================
# pdn.tcl
# Power grid of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/pdn.tcl

set stage_dir $flow_dir/pdn
file mkdir $stage_dir $report_dir

read_db $flow_dir/scan/${design_top}_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and TopMetal1
# ----------------------------------------------------------------------------
# Metal1 rails join the TopMetal1 stripes, the block's supply pins, through
# stacked vias. TopMetal2 belongs to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# ----------------------------------------------------------------------------
# Metal5 and SRAM supplies
# ----------------------------------------------------------------------------
# pdngen leaves the rails unconnected when Metal5 stripes share their grid,
# so the Metal5 stripes are built in a second pass on top of the first. They
# run midway between two rails, clear of the rails' via stacks, and cross the
# SRAMs' upright Metal4 supply pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
set metal5_offset [expr {$core_bottom + $row_height / 2.0}]

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -existing
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer Metal5 -width $metal5_width -pitch $metal5_pitch -spacing $metal5_spacing -offset $metal5_offset
add_pdn_connect -grid upper -layers {Metal5 TopMetal1}
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_supplies
write_db $stage_dir/${design_top}_pdn.odb
