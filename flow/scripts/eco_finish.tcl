# ============================================================================
# eco_finish.tcl
# Fill and final views of the ECO
# ============================================================================

source flow/scripts/eco_lib.tcl
source flow/settings/route.tcl
source flow/scripts/macro_diodes.tcl

set stage_dir $round_dir/final
file mkdir $stage_dir $eco_report_dir

read_db $round_dir/route/${design_top}_eco_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells, as in the frozen level
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned_cells} { error "banned cell [$inst getName] in the final layout" }
    if {[string match sg13g2_decap_* $master]} { error "decap cell [$inst getName] in the final layout" }
}
check_macros
check_supplies 1
set antenna_violations [check_antennas -report_file $eco_report_dir/eco_final_antennas.rpt]
set macro_diodes [require_macro_diodes]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Database and DEF are written before any extraction, which drops the
# router's patches.
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
write_verilog -include_pwr_gnd $stage_dir/${design_top}_power.v

set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { incr fill_count }
}
write_summary $eco_report_dir/eco_finish.rpt [concat [design_summary] \
    $macro_diodes [list fill_cells $fill_count antenna_violations $antenna_violations]]
