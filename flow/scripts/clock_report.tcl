# ============================================================================
# clock_report.tcl
# Clock network figures of a stage database at one corner
# ============================================================================

source flow/scripts/lib.tcl
source flow/scripts/clock_roles.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CLOCK_DB CLOCK_PART CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
if {![file isfile $database]} { fail "no database $database" }

switch -- $corner {
    typical {
        set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $macro_masters {
            lappend libs $platform_dir/lib/${master}_typ_1p20V_25C.lib
        }
        set scale 1.00
    }
    slow    { set libs $slow_libs; set scale [dict get $extraction_corner_scale slow] }
    fast    { set libs $fast_libs; set scale [dict get $extraction_corner_scale fast] }
    default { fail "unknown corner $corner, give typical, slow or fast" }
}
foreach lib $libs {
    if {![file isfile $lib]} { fail "no Liberty view $lib (make macro_views writes the SRAM views)" }
}

set activity ""
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    set activity $::env(ACTIVITY)
    if {![file isfile $activity]} { fail "no activity file $activity" }
}

# A global route database is timed on its routes, and its overflow is the
# last three-dimensional congestion total in the stage's log, or else the
# stage summary's figure.
set routed [string match *_grt.odb [file tail $database]]
set overflow ""
if {$routed} {
    set stage_log [file join [file dirname $database] grt.log]
    set summary [file join [file dirname [file dirname $database]] reports global_route.rpt]
    if {[file isfile $stage_log]} {
        set handle [open $stage_log]
        set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} [read $handle]]
        close $handle
        if {[llength $totals]} { set overflow "[lindex $totals end] ($stage_log)" }
    }
    if {$overflow eq "" && [file isfile $summary]} {
        set handle [open $summary]
        if {[regexp -line {^overflow\s+(\d+)\s*$} [read $handle] -> count]} { set overflow "$count ($summary)" }
        close $handle
    }
    if {$overflow eq ""} { fail "no global route overflow in $stage_log or $summary" }
}

# ----------------------------------------------------------------------------
# Views, constraints and parasitics
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}
read_db $database

set ::clock_tree_built 1
read_constraints

source $platform_dir/setRC.tcl
set ::extraction_corner_scale [list $corner $scale]
source flow/settings/layer_rc.tcl

set block [ord::get_db_block]
set scene [sta::find_scene $corner]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    set spef [file join $spef_dir [dict get {typical typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef]
    if {![file isfile $spef]} { fail "no extracted parasitics $spef" }
    tee -quiet -variable spef_log [list read_spef $spef]
    if {[regexp -nocase {error} $spef_log]} { fail "$spef: [string trim $spef_log]" }
    set parasitics "extracted ($spef)"
} elseif {$routed} {
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} { set guided 1; break }
    }
    if {!$guided} { fail "$database holds no global route guides" }
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set lines  {}
set tables {}
proc figure {key value} {
    lappend ::lines [format "%-26s %s" $key $value]
}
figure database $database
figure corner $corner
figure parasitics $parasitics
if {$routed} { figure global_route_overflow $overflow }

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Register, clock gate and SRAM clock pins: every clock net load that is not
# a clock buffer.
set worst_slew -1.0
set worst_pin ""
set clock_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set vertex [lindex [[get_pins $name] vertices] 0]
        incr clock_pins
        foreach edge {rise fall} {
            set slew [sta::time_sta_ui [$vertex slew $edge max]]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $name
            }
        }
    }
}
if {!$clock_pins} { fail "no register, clock gate or SRAM clock pin on a clock net" }

# Register clock pins alone, as the sign-off's clock slew check counts them
set register_slew -1.0
set register_pin ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $::clock_gate_cell} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0]
    foreach edge {rise fall} {
        set slew [sta::time_sta_ui [$vertex slew $edge max]]
        if {$slew > $register_slew} {
            set register_slew $slew
            set register_pin "[$inst getName]/CLK"
        }
    }
}
if {$register_pin eq ""} { fail "no register clock pin" }
figure clock_pins $clock_pins
figure clock_pin_slew_ns [format "%.3f  %s" $worst_slew [string map {\\ {}} $worst_pin]]
figure register_clock_pin_slew_ns [format "%.3f  %s" $register_slew [string map {\\ {}} $register_pin]]

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# Arrivals midway between early and late, SRAM clock pins left out, as in
# the clock tree stage's summary
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock $clock_ports {
    if {![dict exists $latencies $clock]} { fail "no register clock arrival of $clock" }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        if {![dict exists $corners $corner]} { fail "no $corner arrival at [sta::get_full_name $pin]" }
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    figure ${clock}_registers [llength $times]
    figure ${clock}_insertion_min_ns  [format %.3f $earliest]
    figure ${clock}_insertion_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    figure ${clock}_insertion_max_ns  [format %.3f $latest]
    figure ${clock}_skew_ns           [format %.3f [expr {$latest - $earliest}]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side key} {max setup_wns_ns min hold_wns_ns} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "no $key at the $corner corner" }
    figure $key [format %.3f $slack]
}

if {$corner ne "typical"} {
    set handle [open $::env(CLOCK_PART) w]
    puts $handle [join $lines \n]
    puts $handle ""
    close $handle
    puts [join $lines \n]
    exit 0
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# A sign-off run's activity file sets every pin it names. Pins of the clock
# network take the activity of the port or clock gate at the root of their
# tree, since a new tree has other buffer names.
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
}

proc tree_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            return "[$inst getName].[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
set clock_cells [dict create]
set pin_cap  0.0
set wire_cap 0.0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set sta_net [get_nets [$net getName]]
    set pin_cap  [expr {$pin_cap + [$sta_net pin_capacitance $scene max]}]
    set wire_cap [expr {$wire_cap + [$sta_net wire_capacitance $scene max]}]
    if {$activity ne ""} {
        set source [string map {\\ {}} [tree_source $net]]
        # A clone of a clock gate shares its enable, so it takes the gate's
        # activity when the activity file is older than the clone.
        if {![info exists ::so::activity($source)]} {
            regsub {_split\d+(\.GCLK)$} $source {\1} source
        }
        if {![info exists ::so::activity($source)]} {
            fail "no workload activity for the clock source $source"
        }
        lassign $::so::activity($source) density duty
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$activity ne ""} { sta::set_power_pin_activity $pin $density $duty }
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" &&
            ([regexp {^sg13g2_buf_\d+$} $master] || $master eq $clock_gate_cell)} {
            dict set clock_cells [$inst getName] $master
        }
    }
}
if {![dict size $clock_cells]} { fail "no clock buffer or clock gate in $database" }

set by_master [dict create]
set by_role   [dict create]
set clock_mw  0.0
dict for {name master} $clock_cells {
    dict incr by_master $master
    set key "[role $name $master] $master"
    set power [expr {[lindex [sta::instance_power [get_cells $name] $scene] 3] * 1e3}]
    if {![dict exists $by_role $key]} { dict set by_role $key {0 0.0} }
    lassign [dict get $by_role $key] count sum
    dict set by_role $key [list [incr count] [expr {$sum + $power}]]
    set clock_mw [expr {$clock_mw + $power}]
}

figure activity [expr {$activity eq {} ? {none (power not estimated)} : $activity}]
figure clock_nets $clock_nets
figure clock_cells [dict size $clock_cells]
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
    figure cells_$master $count
}
figure clock_pin_cap_pf  [format %.2f [expr {$pin_cap * 1e12}]]
figure clock_wire_cap_pf [format %.2f [expr {$wire_cap * 1e12}]]
if {$activity ne ""} {
    set total [lindex [sta::design_power $scene] 3]
    figure clock_power_mw [format %.3f $clock_mw]
    figure power_mw       [format %.3f [expr {$total * 1e3}]]
    lappend tables "" [format "%-30s %6s %9s" role cells mw]
    dict for {key value} [lsort -stride 2 -index 0 $by_role] {
        lappend tables [format "%-30s %6d %9.3f" $key {*}$value]
    }
}

# ----------------------------------------------------------------------------
# Subtree nets
# ----------------------------------------------------------------------------
# The estimate's Steiner length is its wire capacitance over the clock wire
# capacitance per micron, since OpenROAD's long-wire report leaves clock nets
# out. A global route database gives each net's routed length instead.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set per_micron [expr {[est::wire_clk_capacitance $scene] * 1e-6}]
set subtree_nets {subtree_leaf {} subtree_middle {} subtree_driver {}}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set box ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box left bottom right top
            set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
        }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver eq ""} continue
    set role [role [$driver getName] [[$driver getMaster] getName]]
    if {![dict exists $subtree_nets $role]} continue
    lassign $box left bottom right top
    set half_perimeter [expr {double($right - $left + $top - $bottom) / $dbu}]
    set sta_net [get_nets [$net getName]]
    set wire [$sta_net wire_capacitance $scene max]
    dict lappend subtree_nets $role [list [expr {$wire / $per_micron}] [$net getName] [[$driver getMaster] getName] \
        $sinks $half_perimeter [expr {$wire * 1e15}] [expr {[$sta_net pin_capacitance $scene max] * 1e15}]]
}

# The router's length report goes to a file, since its log line stops after
# 1,000 nets.
if {$routed} {
    set names [lmap entry [concat {*}[dict values $subtree_nets]] {lindex $entry 1}]
    set length_file $::env(CLOCK_PART).lengths
    report_wire_length -net $names -global_route -file $length_file
    set handle [open $length_file]
    set routed_lengths [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^grt:\s+(\S+)\s+([\d.]+)\s} $line -> name length]} { dict set routed_lengths $name $length }
    }
    close $handle
    file delete $length_file
    dict for {role nets} $subtree_nets {
        set measured {}
        foreach entry $nets {
            set name [lindex $entry 1]
            if {![dict exists $routed_lengths $name]} { fail "no global route length of $name" }
            lappend measured [lreplace $entry 0 0 [dict get $routed_lengths $name]]
        }
        dict set subtree_nets $role $measured
    }
}

set length_column [expr {$routed ? "route_um" : "steiner_um"}]
dict for {role nets} $subtree_nets {
    if {![llength $nets]} { fail "no $role nets (clktree_* buffers) in $database" }
    set ranked [lsort -real -decreasing -index 0 $nets]
    lassign [lindex $ranked 0] length name
    figure longest_$role "$name [format %.1f $length] um"
    lappend tables "" [format "%-16s %-28s %-14s %5s %9s %10s %8s %7s" \
        $role net driver sinks hpwl_um $length_column wire_ff pin_ff]
    foreach entry [lrange $ranked 0 4] {
        lassign $entry length name master sinks half_perimeter wire pins
        lappend tables [format "%-16s %-28s %-14s %5d %9.1f %10.1f %8.1f %7.1f" \
            $role $name $master $sinks $half_perimeter $length $wire $pins]
    }
}

lappend lines {*}$tables

set handle [open $::env(CLOCK_PART) w]
puts $handle [join $lines \n]
puts $handle ""
close $handle
puts [join $lines \n]
