# ============================================================================
# eco_checks_spare_changed.tcl
# Bad ECO case: spares resized, moved, flipped, removed and rewired
# ============================================================================

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

# Each spare is freed of dont_touch, with its nets, before it is changed.
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "no spare $name"
        exit 1
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    return $inst
}

[spare spare_1_nand2_0] swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]

set inst [spare spare_2_inv_0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y

set inst [spare spare_3_xor2_0]
$inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]

odb::dbInst_destroy [spare spare_4_mux2_0]

set pin [[spare spare_5_a21oi_0] findITerm B1]
$pin disconnect
$pin connect [[$block findBTerm rst_n] getNet]

# A new net on a spare flop's SCD, as a hold buffer in the chain leaves it,
# is allowed.
set pin [[spare spare_6_dff_0] findITerm SCD]
$pin disconnect
$pin connect [odb::dbNet_create $block spare_case_chain_net]
source tests/eco_census.tcl
