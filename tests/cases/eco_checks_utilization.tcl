# ============================================================================
# eco_checks_utilization.tcl
# Bad ECO case: utilization past the floorplan's tolerance
# ============================================================================

source flow/settings/floorplan.tcl
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Unconnected buffers up to half a point past the upper bound
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set wanted [expr {($utilization_target + $utilization_tolerance + 0.5) / 100.0 * $core_area - $used}]
set count [expr {int(ceil($wanted / $area))}]
for {set index 1} {$index <= $count} {incr index} {
    odb::dbInst_create $block $master spare_$index
}
puts "added $count buffers of [format %.1f $area] um2"
source tests/eco_census.tcl
