# ============================================================================
# spare_clocks.tcl
# Clock and chain of each spare flop
# ============================================================================

namespace eval spare_clocks {

    # Clock port and clock gates on the way from a clock pin's net, through
    # buffers and inverters of the tree
    proc trace_clock {net} {
        set gates {}
        for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::clock_gate_cell} {
                lappend gates [$inst getName]
                set net [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                set net [[lindex [lmap iterm [$inst getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : [continue]}
                }] 0] getNet]
            } else {
                break
            }
        }
        return [list "" $gates]
    }

    # Chain of a scan flop, found by walking back along SCD through flops and
    # buffers to the chain's scan_in buffer
    proc chain_of {inst} {
        for {set depth 0} {$depth < 5000} {incr depth} {
            set net [[$inst findITerm SCD] getNet]
            while {1} {
                if {$net eq "NULL"} { return "" }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} { return "" }
                set inst [$driver getInst]
                if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> index]} { return $index }
                if {[$inst findITerm SCD] ne "NULL"} break
                set inputs [lmap iterm [$inst getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : [continue]}
                }]
                if {[llength $inputs] != 1} { return "" }
                set net [[lindex $inputs 0] getNet]
            }
        }
        return ""
    }

    # Faults of every spare flop: a clock gate on its clock path, a clock
    # other than its chain's, or no chain
    proc faults {chain_clocks} {
        set clock_of_chain [dict create]
        foreach {clock indices} $chain_clocks {
            foreach index $indices { dict set clock_of_chain $index $clock }
        }
        set faults {}
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^spare_\d+_dff_\d+$} [$inst getName]]} continue
            incr count
            set name [$inst getName]
            lassign [trace_clock [[$inst findITerm CLK] getNet]] port gates
            set chain [chain_of $inst]
            if {[llength $gates]} {
                lappend faults "spare flop $name is behind the clock gate [lindex $gates 0]"
            }
            if {$chain eq "" || ![dict exists $clock_of_chain $chain]} {
                lappend faults "spare flop $name is on no scan chain"
            } elseif {$port ne [dict get $clock_of_chain $chain]} {
                lappend faults "spare flop $name is clocked from '$port', its chain $chain from [dict get $clock_of_chain $chain]"
            }
        }
        if {$count == 0} { lappend faults "no spare flop in the database" }
        return $faults
    }
}
