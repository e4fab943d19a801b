# ============================================================================
# eco_checks_banned_cell.tcl
# Bad ECO case: a hold buffer swapped for a delay gate
# ============================================================================

read_db $::env(CENSUS_DB)
set gate [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        $inst swapMaster $gate
        puts "[$inst getName] is now a delay gate"
        break
    }
}
source tests/eco_census.tcl
