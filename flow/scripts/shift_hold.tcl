# ============================================================================
# shift_hold.tcl
# Hold repair of awasa_xip in the scan shift mode
# ============================================================================

namespace eval shift_hold {
    variable sdc constraints/awasa_xip_shift.sdc
    variable exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
}

# ----------------------------------------------------------------------------
# Constraints of the session
# ----------------------------------------------------------------------------
# The session's constraints as write_sdc gives them, without its date line
proc shift_hold::written_text {} {
    set path [file join $::report_dir shift_hold_written.sdc]
    write_sdc $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    file delete $path
    return [regsub -all -line {^# \w{3} \w{3} .*$} $text ""]
}

# The same, one command a line
proc shift_hold::written_commands {} {
    set commands {}
    set command ""
    foreach line [split [string map [list "\\\n" " "] [written_text]] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        append command $line
        if {[info complete $command]} {
            lappend commands $command
            set command ""
        }
    }
    return $commands
}

proc shift_hold::read_mode {path} {
    tee -variable log [list read_sdc $path]
    if {[regexp -nocase {warning|error} $log]} {
        error "$path: every object in the SDC must match"
    }
}

# Path exceptions, case analysis, disabled arcs and uncertainties between
# clocks of the session
proc shift_hold::mode_commands {} {
    variable exception_commands
    set found {}
    foreach command [written_commands] {
        set name [lindex [split $command] 0]
        if {$name in [concat $exception_commands set_case_analysis set_disable_timing]
                || ($name eq "set_clock_uncertainty" && [regexp -- {_from } $command])} {
            lappend found $command
        }
    }
    return $found
}

# An exception is unset by its points and its setup or hold side.
proc shift_hold::unset_exception {name args} {
    set keep {}
    set side {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend keep $word [lindex $args [incr index]]
        } elseif {$word in {-setup -hold}} {
            set side $word
        }
    }
    if {$name eq "set_max_delay"} { set side -setup }
    if {$name eq "set_min_delay"} { set side -hold }
    unset_path_exceptions {*}$side {*}$keep
}

proc shift_hold::unset_case {value pins} {
    unset_case_analysis $pins
}

# An uncertainty between clocks is unset by its clocks and its side.
proc shift_hold::unset_uncertainty {args} {
    set keep {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[regexp {^-(rise_|fall_)?(from|to)$} $word]} {
            lappend keep $word [lindex $args [incr index]]
        } elseif {$word in {-setup -hold}} {
            lappend keep $word
        }
    }
    unset_clock_uncertainty {*}$keep
}

# read_sdc adds to the session's constraints and never removes one, so the
# exceptions, case analysis, disabled arcs and uncertainties between clocks
# of the mode before are unset first. Clocks, port budgets, derates, drivers and loads are set by both
# SDCs and are replaced as the next one is read.
proc shift_hold::clear_mode {} {
    variable exception_commands
    foreach command [mode_commands] {
        set name [lindex [split $command] 0]
        if {$name in $exception_commands} {
            uplevel #0 [list ::shift_hold::unset_exception $name] [string range $command [string length $name] end]
        } elseif {$name eq "set_case_analysis"} {
            uplevel #0 ::shift_hold::unset_case [string range $command [string length $name] end]
        } elseif {$name eq "set_clock_uncertainty"} {
            uplevel #0 ::shift_hold::unset_uncertainty [string range $command [string length $name] end]
        } else {
            uplevel #0 unset_disable_timing [string range $command [string length $name] end]
        }
    }
    set left [mode_commands]
    if {[llength $left]} {
        puts [join $left \n]
        error "[llength $left] exceptions, case values or disabled arcs survive the change of mode"
    }
}

# Both directions between the clocks must be timed for hold in shift.
proc shift_hold::crossing_hold {} {
    set slacks {}
    foreach {from to} {clk phy_clk phy_clk clk} {
        set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                       -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} { error "shift: no hold path from $from to $to is timed" }
        lappend slacks ${from}_to_${to} [format %.3f [get_property [lindex $paths 0] slack]]
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The flow repairs hold with the functional SDC, in which the crossings
# between clk and phy_clk are false for hold. In shift both clock pins take
# one test clock and those paths are timed, so they get a repair of their
# own. The functional constraints are read back from their written copy,
# not from the functional SDC, because the port budgets would otherwise be
# measured again on parasitics that the stage may not have had when it read
# them. The count of inserted cells is returned.
proc repair_shift_hold {hold_margin setup_margin args} {
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    set func_text [shift_hold::written_text]
    set func_path [file join $::report_dir shift_hold_func.sdc]
    # write_sdc marks every port delay -add_delay, which would keep the
    # larger of the shift and functional budgets, so the mark is dropped.
    set handle [open $func_path w]
    puts -nonewline $handle [string map {" -add_delay " " "} $func_text]
    close $handle

    shift_hold::clear_mode
    set ::clock_tree_built 1
    shift_hold::read_mode $::shift_hold::sdc
    puts "shift hold before repair: [shift_hold::crossing_hold]"

    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$args
    puts "shift hold after repair: [shift_hold::crossing_hold]"

    shift_hold::clear_mode
    shift_hold::read_mode $func_path
    set read_text [shift_hold::written_text]
    if {$read_text ne $func_text} {
        set handle [open $func_path.read w]
        puts -nonewline $handle $read_text
        close $handle
        error "the functional constraints differ after the shift hold repair: $func_path against $func_path.read"
    }
    file delete $func_path
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "shift hold buffers: $added"
    return $added
}
