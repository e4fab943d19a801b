# ============================================================================
# check_hold_buffers.tcl
# Hold buffer area against the standard-cell area
# ============================================================================

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL: no database to check (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fail {text} {
    incr ::faults
    puts "FAIL: $text"
}

# The specification's limit: hold buffers under 8% of the cell area.
set hold_area_limit_pct 8.0

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# repair_timing -hold names each cell that it inserts hold<N>, and inserts
# only buffers and the four-stage delay gates. The delay gates are kept out
# of synthesis and setup repair, so any of them counts as a hold cell too.
set hold_name   {(^|/)hold\d+$}
set hold_master {^sg13g2_(buf_\d+|dlygate4sd\d_1)$}
set delay_gate  {^sg13g2_dlygate4sd\d_1$}

set cell_area     0.0
set hold_area     0.0
set hold_count    0
set delay_gates   0
set clock_buffers 0
set masters       [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]

    set name  [$inst getName]
    set type  [$master getName]
    set named [regexp $hold_name $name]
    set delay [regexp $delay_gate $type]
    if {[string match clkbuf_* $name]} { incr clock_buffers }
    if {$named && ![regexp $hold_master $type]} {
        fail "hold cell $name is a $type, which hold repair does not insert"
        continue
    }
    if {!$named && !$delay} continue
    incr hold_count
    if {$delay} { incr delay_gates }
    dict incr masters $type
    set hold_area [expr {$hold_area + $area}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Every database given here has been through the clock tree stage and its
# hold repair. A count of zero means that the name rule no longer matches
# the flow, so it fails rather than pass on nothing.
if {!$clock_buffers} {
    fail "no clock tree buffer (clkbuf_*), so the database was not hold-repaired"
}
if {!$hold_count} {
    fail "no hold cell found by the rule \"$hold_name\""
}
if {$cell_area <= 0.0} {
    fail "no standard cell in the database"
    set hold_pct 0.0
} else {
    set hold_pct [expr {100.0 * $hold_area / $cell_area}]
}

puts [format "%-18s %d" hold_cells $hold_count]
dict for {type count} $masters {
    puts [format "  %-22s %d" $type $count]
}
puts [format "%-18s %d" delay_gates $delay_gates]
puts [format "%-18s %.1f" hold_area_um2 $hold_area]
puts [format "%-18s %.1f" cell_area_um2 $cell_area]
puts [format "%-18s %.3f (limit %.1f)" hold_area_pct $hold_pct $hold_area_limit_pct]

if {$hold_pct >= $hold_area_limit_pct} {
    fail [format "hold cells take %.3f%% of the standard-cell area, the limit is %.1f%%" $hold_pct $hold_area_limit_pct]
}
if {$faults} {
    puts "check_hold_buffers: $faults faults in $::env(CHECK_DB)"
    exit 1
}
puts "check_hold_buffers: pass, $::env(CHECK_DB)"
