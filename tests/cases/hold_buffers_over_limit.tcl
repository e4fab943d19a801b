# ============================================================================
# hold_buffers_over_limit.tcl
# Bad hold case: delay gates past 8% of the cell area
# ============================================================================

read_db $::env(CHECK_DB)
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

# Unconnected delay gates, named as hold repair names its cells, until they
# take 9% of the new cell area.
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.09 * $cell_area / (0.91 * $area)))}]
for {set index 1} {$index <= $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {$last + $index}]
}
puts "added $count delay gates of [format %.1f $area] um2"
write_db $::env(CASE_DB)
