# ============================================================================
# floorplan_spare_wiring.tcl
# Bad spare case: tie net and tie rules broken, an output driven
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The inverter input of cluster 2 joins the first low tie net, which the mix
# fills to eight loads. The net that it leaves and that net's tie keep no
# dont_touch.
set inverter [$block findInst spare_2_inv_0]
set input    [$inverter findITerm A]
set left     [$input getNet]
set full     [$block findNet spare_2_low_0]
$inverter setDoNotTouch 0
$left setDoNotTouch 0
$full setDoNotTouch 0
$input disconnect
$input connect $full
[[$left getFirstOutput] getInst] setDoNotTouch 0

# The NAND output of the same cluster gets a net of its own.
set nand [$block findInst spare_2_nand2_0]
$nand setDoNotTouch 0
[$nand findITerm Y] connect [odb::dbNet_create $block spare_case_output]
$nand setDoNotTouch 1
$inverter setDoNotTouch 1
$full setDoNotTouch 1
write_db $::env(CASE_DB)
