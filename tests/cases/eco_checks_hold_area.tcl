# ============================================================================
# eco_checks_hold_area.tcl
# Bad ECO case: hold buffers past 8% of the cell area
# ============================================================================

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Standard-cell area and the highest hold number in use
set cell_area 0.0
set last 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number > $last} { set last $number }
}

# Unconnected buffers, named as hold repair names its cells, until they take
# 9% of the new cell area
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.09 * $cell_area / (0.91 * $area)))}]
for {set index 1} {$index <= $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {$last + $index}]
}
puts "added $count buffers of [format %.1f $area] um2"
source tests/eco_census.tcl
