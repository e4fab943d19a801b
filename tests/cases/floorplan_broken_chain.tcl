# ============================================================================
# floorplan_broken_chain.tcl
# Bad scan case: chain 0 stitched through one flop only
# ============================================================================

source flow/settings/scan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} break
}
set scd [$inst findITerm SCD]
$scd disconnect
$scd connect [[$block findBTerm {scan_in[0]}] getNet]
write_db $::env(CASE_DB)
