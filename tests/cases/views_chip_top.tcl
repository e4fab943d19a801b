# ============================================================================
# views_chip_top.tcl
# Small chip top around the block's abstract
# ============================================================================

# The block sits in the south of the die, and each chosen pin of its north
# edge is routed to the die's north edge, CHIP_RUN_UM further up. Net
# long_input_diode gets the chip's own diode beside the block pin, and net
# long_output ends at a buffer's input by the die edge.
set margin 50.0

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
read_lef $::env(CHIP_TECH_LEF)
read_lef $::env(CHIP_CELL_LEF)
set library [read_lef $::env(CHIP_ABSTRACT)]
set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
if {[llength $masters] != 1 || [[lindex $masters 0] getType] ne "BLOCK"} {
    error "$::env(CHIP_ABSTRACT) does not hold one block"
}
set macro [lindex $masters 0]

set handle [open $::env(CHIP_WORK)/chip_top.v w]
puts $handle "module chip_top ();"
puts $handle "    [$macro getName] block ();"
puts $handle "    sg13g2_antennanp diode ();"
puts $handle "    sg13g2_buf_1 receiver ();"
puts $handle "endmodule"
close $handle
read_verilog $::env(CHIP_WORK)/chip_top.v
link_design chip_top
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set width  [expr {[$macro getWidth] / double($microns)}]
set height [expr {[$macro getHeight] / double($microns)}]
set run    $::env(CHIP_RUN_UM)
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + $run + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x $die_y] \
    -core_area [list 10 10 [expr {$die_x - 10}] [expr {$die_y - 10}]]
source $::env(CHIP_PLATFORM_DIR)/make_tracks.tcl

set instance [$block findInst block]
$instance setOrient R0
$instance setLocation [expr {round($margin * $microns)}] [expr {round($margin * $microns)}]
$instance setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Nets into the block
# ----------------------------------------------------------------------------
set handle [open $::env(CHIP_PINS)]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set chip_nets {}
foreach row $rows {
    lassign [split $row \t] name pin expected
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
        error "the abstract has no pin $pin"
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMax]

    switch $name {
        long_output {
            [[$block findInst receiver] findITerm A] connect $net
            [$block findInst receiver] setLocation $x [expr {round(($die_y - $margin) * $microns)}]
            [$block findInst receiver] setPlacementStatus PLACED
        }
        default {
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType INPUT
            place_pin -pin_name $name -layer Metal4 -pin_size {0.2 1.0} \
                -location [list [expr {$x / double($microns)}] [expr {$die_y - 0.5}]]
        }
    }
    if {$name eq "long_input_diode"} {
        [[$block findInst diode] findITerm A] connect $net
        [$block findInst diode] setLocation $x [expr {$y + round(5 * $microns)}]
        [$block findInst diode] setPlacementStatus PLACED
    }
    lappend chip_nets $name $pin $expected
}
detailed_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -droute_end_iter 10 -verbose 0
