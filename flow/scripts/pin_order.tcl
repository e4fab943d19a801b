# ============================================================================
# pin_order.tcl
# Pin order table of a level's final database
# ============================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# A signal pin lies on the edge that its shape touches. The supply pins are
# the TopMetal1 stripes over the core, one row for each stripe.
proc edge_of {box die} {
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return core
}

set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set side [expr {$supply ? "core" : [edge_of $box $die]}]
            if {!$supply && $side eq "core"} {
                error "pin $name does not reach the die edge"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set along [expr {$side in {north south core} ? $x : $y}]
            lappend rows [list [lsearch {north east south west core} $side] $along $name $direction $side \
                [[$box getTechLayer] getName] $x $y]
        }
    }
    if {!$shapes} {
        error "pin $name has no shape"
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Edges in the order north, east, south, west, each from its west or south
# end, then the supply stripes from the west.
set rows [lsort -index 1 -real $rows]
set rows [lsort -index 0 -integer $rows]
set handle [open $::env(VIEWS_PINS) w]
puts $handle "order,pin,direction,side,layer,x_um,y_um"
set order 0
foreach row $rows {
    lassign $row - - name direction side layer x y
    puts $handle [format "%d,%s,%s,%s,%s,%.3f,%.3f" [incr order] $name $direction $side $layer $x $y]
}
close $handle
puts "pin order: $order shapes of [llength [$block getBTerms]] pins"
