# ============================================================================
# eco_census.tcl
# Cells, macros and pins of a database, one line each
# ============================================================================

# A case script may spoil the database it has read and then source this
# file, which writes the census of the database in the session.
if {![info exists ::env(CENSUS_OUT)]} {
    puts "FAIL: no census file named (CENSUS_OUT)"
    exit 1
}
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(CENSUS_DB)] || ![file exists $::env(CENSUS_DB)]} {
        puts "FAIL: no database to take the census of (CENSUS_DB)"
        exit 1
    }
    read_db $::env(CENSUS_DB)
}

set block [ord::get_db_block]
set handle [open $::env(CENSUS_OUT) w]
puts $handle "dbu\t[[ord::get_db_tech] getDbUnitsPerMicron]"
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $handle [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

# Cells: name, master, kind, origin, orientation, status, size
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [$master isFiller] ? "fill" : "cell"}]
    puts $handle [join [list inst [$inst getName] [$master getName] $kind {*}[$inst getOrigin] \
        [$inst getOrient] [$inst getPlacementStatus] [$master getWidth] [$master getHeight]] \t]
}

# Spare cells: name, then each pin with its net
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]]} continue
    set fields [list spare [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend fields [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $handle [join $fields \t]
}

# Pins: port, layer and box of each shape
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle [join [list pin [$term getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
}
puts $handle "end"
close $handle
puts "census: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports in $::env(CENSUS_OUT)"
