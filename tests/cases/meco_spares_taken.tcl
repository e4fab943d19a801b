# ============================================================================
# meco_spares_taken.tcl
# Bad spare case: all but four spare NAND gates already in use, one fewer
# than the patch's five
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set left 4
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_nand2_\d+$} [$inst getName]]} continue
    if {$left > 0} {
        incr left -1
        continue
    }
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect [odb::dbNet_create $block [$inst getName]_taken]
}
write_db $::env(CASE_DB)
