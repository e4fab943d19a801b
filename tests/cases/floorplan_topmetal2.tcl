# ============================================================================
# floorplan_topmetal2.tcl
# Bad floorplan case: a signal wire and a supply strap on TopMetal2
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set net [[$block findBTerm cfg_valid] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {1000 * $dbu}] [expr {1400 * $dbu}]
$encoder addPoint [expr {1100 * $dbu}] [expr {1400 * $dbu}]
$encoder end

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer [expr {1000 * $dbu}] [expr {100 * $dbu}] [expr {1010 * $dbu}] [expr {1400 * $dbu}] STRIPE
write_db $::env(CASE_DB)
