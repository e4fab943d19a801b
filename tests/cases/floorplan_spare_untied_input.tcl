# ============================================================================
# floorplan_spare_untied_input.tcl
# Bad spare case: a spare NAND input moved off its tie
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_3_nand2_0]
set pin  [$inst findITerm A]
set tie  [$pin getNet]

# The input joins a functional net, as an unlisted metal change would leave it.
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm rst_n] getNet]
$tie setDoNotTouch 1
$inst setDoNotTouch 1
write_db $::env(CASE_DB)
