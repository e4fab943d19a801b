# ============================================================================
# meco_wires_rerouted.tcl
# Bad wiring case: one untouched net routed again
# ============================================================================

# The net nearest the configuration error flop among those with wiring on
# Metal5 loses its wire and is routed again by the metal-only route stage,
# which stays below Metal5, so its new wiring must differ.
source flow/scripts/meco_lib.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
lassign [[$block findInst cfg_error_reg] getLocation] anchor_x anchor_y

set decoder [odb::dbWireDecoder]
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL" || [llength [$net getITerms]] < 3} continue
    set high 0
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH && [$decoder getLayer] eq $metal5} {
            set high 1
            break
        }
    }
    if {!$high} continue
    set length 1e12
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set length [expr {min($length, hypot($x - $anchor_x, $y - $anchor_y))}]
    }
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
}
if {$best eq ""} { error "no signal net with Metal5 wiring" }
set net [lindex $best 1]
odb::dbWire_destroy [$net getWire]

file mkdir $apply_dir
foreach {file text} [list $apply_dir/touched.txt [$net getName] $meco_dir/rerouted_net.txt [$net getName]] {
    set handle [open $file w]
    puts $handle $text
    close $handle
}
write_db $apply_dir/${design_top}_patched.odb
write_def $apply_dir/${design_top}_patched.def
puts "rerouted net: [$net getName]"
