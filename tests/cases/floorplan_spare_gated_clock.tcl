# ============================================================================
# floorplan_spare_gated_clock.tcl
# Bad spare case: a spare flop behind a clock gate, one off scan enable
# ============================================================================

source flow/settings/common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq $clock_gate_cell && [[$gate getFirstOutput] getNet] ne "NULL"} break
}
set clock [[$block findInst spare_0_dff_0] findITerm CLK]
$clock disconnect
$clock connect [[$gate getFirstOutput] getNet]
puts "spare_0_dff_0 clocked by [$gate getName]"

set enable [[$block findInst spare_1_dff_0] findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm rst_n] getNet]
write_db $::env(CASE_DB)
