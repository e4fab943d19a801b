# ============================================================================
# floorplan_spare_no_dont_touch.tcl
# Bad spare case: a spare gate without dont_touch, a spare flop with it
# ============================================================================

read_db $::env(CHECK_DB)
[[ord::get_db_block] findInst spare_7_xor2_0] setDoNotTouch 0
[[ord::get_db_block] findInst spare_7_dff_0] setDoNotTouch 1
write_db $::env(CASE_DB)
