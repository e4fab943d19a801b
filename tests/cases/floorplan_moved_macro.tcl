# ============================================================================
# floorplan_moved_macro.tcl
# Bad floorplan case: one data macro moved 20 um
# ============================================================================

read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst u_lookup.u_data_w1_odd.u_macro]
lassign [$inst getLocation] x y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 20 * $dbu}] $y
$inst setPlacementStatus FIRM
write_db $::env(CASE_DB)
