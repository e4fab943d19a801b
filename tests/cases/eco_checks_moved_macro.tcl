# ============================================================================
# eco_checks_moved_macro.tcl
# Bad ECO case: the tag macro 10 um east
# ============================================================================

read_db $::env(CENSUS_DB)
set inst [[ord::get_db_block] findInst u_lookup.u_tag.u_macro]
if {$inst eq "NULL"} {
    puts "no tag macro u_lookup.u_tag.u_macro"
    exit 1
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
source tests/eco_census.tcl
