# ============================================================================
# eco_checks_many_changes.tcl
# Bad ECO case: 7% of the standard cells moved
# ============================================================================

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Every fourteenth standard cell moves one site east.
set index 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[incr index] % 14} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    incr moved
}
puts "moved $moved cells"
source tests/eco_census.tcl
