# ============================================================================
# floorplan_broken_chain.tcl
# Bad scan case: chain 0 cut after its first flop
# ============================================================================

source flow/settings/scan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_in [[$block findBTerm {scan_in[0]}] getNet]

# On a stitched database the SCD pin after the first flop of chain 0 is
# disconnected. On an unstitched one a single flop is put on chain 0.
proc first_scd_flop {net} {
    set front [list $net]
    while {[llength $front]} {
        set front_next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front_next [$out getNet] }
                    }
                }
            }
        }
        set front $front_next
    }
    return NULL
}
set first [first_scd_flop $chain_in]
if {$first ne "NULL"} {
    set second [first_scd_flop [[$first findITerm Q] getNet]]
    [$second findITerm SCD] disconnect
} else {
    foreach inst [$block getInsts] {
        if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} break
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $chain_in
}
write_db $::env(CASE_DB)
