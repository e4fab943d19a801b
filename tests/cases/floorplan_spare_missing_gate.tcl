# ============================================================================
# floorplan_spare_missing_gate.tcl
# Bad spare case: one NOR gate of cluster 5 removed, the other resized
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_5_nor2_1]

# The gate and its tie nets are dont_touch, which blocks the removal.
set nets {}
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
foreach net $nets {
    $net setDoNotTouch 1
}

set other [$block findInst spare_5_nor2_0]
$other setDoNotTouch 0
$other swapMaster [[ord::get_db] findMaster sg13g2_nor2_2]
$other setDoNotTouch 1
write_db $::env(CASE_DB)
