# ============================================================================
# write_netlist.tcl
# Gate-level netlist for the reset simulation
# ============================================================================

read_db $::env(CHECK_DB)

# Physical-only cells: fill, decap, taps and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {![llength $signals] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP CORE_SPACER}
                || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESET_NETLIST)
