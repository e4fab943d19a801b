# ============================================================================
# meco.tcl
# Applies the gate-level patch onto spare cells
# ============================================================================

source flow/scripts/eco_lib.tcl
source flow/scripts/meco_lib.tcl
source flow/settings/spares.tcl

set stage_dir $apply_dir
file mkdir $stage_dir

read_db $::env(MECO_START_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set before [eco_snapshot]

# Faults are gathered and printed together, and then stop the stage.
set faults {}
proc fault {text} { lappend ::faults $text }
proc stop_on_faults {what} {
    if {![llength $::faults]} return
    foreach text $::faults { puts "FAIL: $text" }
    error "$what: [llength $::faults] faults"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set masters [dict create]
foreach {type master count pins} $spare_cells {
    dict set masters $type $master
}

set patch_file $::env(MECO_PATCH)
set handle [open $patch_file]
set cells {}
set rewires {}
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "rewire"} {
        if {[llength $fields] != 3} { fault "$patch_file:$number: a rewire line names a pin and a net" }
        lappend rewires [lrange $fields 1 2]
        continue
    }
    lassign $fields name type
    if {![dict exists $masters $type]} {
        fault "$patch_file:$number: $name has no spare type '$type'"
        continue
    }
    set master [[ord::get_db] findMaster [dict get $masters $type]]
    set pins [dict create]
    foreach field [lrange $fields 2 end] {
        if {![regexp {^([^=]+)=(.+)$} $field -> pin value]} {
            fault "$patch_file:$number: '$field' is not PIN=VALUE"
            continue
        }
        if {[$master findMTerm $pin] eq "NULL"} {
            fault "$patch_file:$number: $type has no pin $pin"
            continue
        }
        dict set pins $pin $value
    }
    if {[dict exists $cells $name]} { fault "$patch_file:$number: patch cell $name is named twice" }
    dict set cells $name [list $type $pins]
}
close $handle
stop_on_faults "patch $patch_file"

# Every patch net has exactly one driver among the patch cells, and every
# plain name read is driven.
set drivers [dict create]
dict for {name cell} $cells {
    lassign $cell type pins
    set master [[ord::get_db] findMaster [dict get $masters $type]]
    dict for {pin value} $pins {
        if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} continue
        if {![regexp {^[A-Za-z_]\w*$} $value]} {
            fault "$name/$pin drives '$value', which is not a patch net name"
        } elseif {[dict exists $drivers $value]} {
            fault "patch net $value has two drivers"
        } else {
            dict set drivers $value $name/$pin
        }
    }
}
dict for {name cell} $cells {
    lassign $cell type pins
    set master [[ord::get_db] findMaster [dict get $masters $type]]
    dict for {pin value} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} continue
        if {[regexp {^[A-Za-z_]\w*$} $value] && ![dict exists $drivers $value]} {
            fault "$name/$pin reads patch net $value, which no patch cell drives"
        }
    }
}
foreach rewire $rewires {
    if {![dict exists $drivers [lindex $rewire 1]]} {
        fault "rewire [lindex $rewire 0]: [lindex $rewire 1] is not a patch net"
    }
}
stop_on_faults "patch $patch_file"

# ----------------------------------------------------------------------------
# References in the start database
# ----------------------------------------------------------------------------
# Every database pin, port and net that the patch names is found before
# anything is changed, so a rewired pin is read with its old net.
proc database_pin {reference} {
    if {[string index $reference 0] eq ">"} {
        return [output_buffer_input [string range $reference 1 end]]
    }
    set split [string last / $reference]
    set inst_name [string range $reference 0 [expr {$split - 1}]]
    set pin_name [string range $reference [expr {$split + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$split < 1 || $inst eq "NULL"} {
        fault "reference $reference: no instance $inst_name"
        return NULL
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fault "reference $reference: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
        return NULL
    }
    if {[$iterm getNet] eq "NULL"} {
        fault "reference $reference: the pin is on no net"
        return NULL
    }
    return $iterm
}

# Input pin of the buffer that drives an output port
proc output_buffer_input {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        fault "reference >$port: no output port $port"
        return NULL
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::meco_port_buffers [[[$driver getInst] getMaster] getName]]} {
        fault "reference >$port: the port is driven by no buffer"
        return NULL
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
        fault "reference >$port: its buffer's input is on no net"
        return NULL
    }
    return $input
}

# Nets that carry an input port through buffers, past the port's own input
# buffer: the port's net itself stays with that buffer alone. A net that
# only feeds buffers is no leaf and is left out.
proc port_nets {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        fault "reference %$port: no input port $port"
        return {}
    }
    set found {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp $::meco_port_buffers [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                set leaf 1
            }
        }
        if {$leaf && [llength [$net getBTerms]] == 0} { lappend found $net }
    }
    if {![llength $found]} { fault "reference %$port: no buffered net carries the port" }
    return $found
}

set references [dict create]
dict for {name cell} $cells {
    lassign $cell type pins
    dict for {pin value} $pins {
        if {[string index $value 0] eq "@"} {
            set iterm [database_pin [string range $value 1 end]]
            if {$iterm ne "NULL"} { dict set references $value [$iterm getNet] }
        } elseif {[string index $value 0] eq "%"} {
            dict set references $value [port_nets [string range $value 1 end]]
        } elseif {$value ni {0 1} && ![regexp {^[A-Za-z_]\w*$} $value]} {
            fault "$name/$pin: '$value' is no net, reference or tie level"
        }
    }
}
set moved {}
foreach rewire $rewires {
    set iterm [database_pin [lindex $rewire 0]]
    if {$iterm ne "NULL"} { lappend moved [list $iterm [lindex $rewire 1]] }
}
dict for {net driver} $drivers {
    if {[$block findNet $net] ne "NULL"} { fault "patch net $net is already a net of the database" }
}
stop_on_faults "references of $patch_file"

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while its inputs are on its cluster's ties and its output
# drives nothing but, for a flop, its scan chain.
proc tie_level {net} {
    if {$net eq "NULL" || ![regexp {^spare_(\d+)_(low|high)_\d+$} [$net getName] -> cluster level]} { return "" }
    return [list $cluster $level]
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} continue
    if {![dict exists $masters $type]} continue
    if {[[$inst getMaster] getName] ne [dict get $masters $type]} {
        fault "spare [$inst getName] is a [[$inst getMaster] getName], not a [dict get $masters $type]"
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $type eq "dff" && [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        if {[$iterm isInputSignal] && [lindex [tie_level [$iterm getNet]] 0] ne $cluster} { set used 1 }
        if {[$iterm isOutputSignal] && $type ne "dff" && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend free $type $inst }
}
stop_on_faults "spares"

# ----------------------------------------------------------------------------
# Room for a via on spare outputs
# ----------------------------------------------------------------------------
# An open spare output has no route, so the base router may have run Metal2
# right over it, and the held wiring then leaves no room for a via onto the
# pin. A spare gate is taken only where some Via1 landing on its output pin
# keeps the Metal2 spacing to all wiring around it, which is gathered here
# in squares of meco_access_square um.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal2_spacing [$metal2 getSpacing]
# The pad is the narrowest Metal2 landing of a single Via1, and the via's
# cut must lie on the pin.
set pad {}
set cut {}
foreach via [[ord::get_db_tech] getVias] {
    if {[[$via getBottomLayer] getName] ne "Metal1" || [[$via getTopLayer] getName] ne "Metal2"} continue
    set boxes [$via getBoxes]
    if {[llength [lmap box $boxes {expr {[[$box getTechLayer] getName] eq "Via1" ? 1 : [continue]}}]] != 1} continue
    foreach box $boxes {
        set size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        if {[[$box getTechLayer] getName] eq "Via1"} { set cut $size }
        if {[$box getTechLayer] ne $metal2} continue
        if {![llength $pad] || [lindex $size 0] < [lindex $pad 0]
            || ([lindex $size 0] == [lindex $pad 0] && [lindex $size 1] < [lindex $pad 1])} { set pad $size }
    }
}
set square [expr {round($meco_access_square * $dbu)}]

# Only the squares around spare outputs are filled.
set outputs [dict create]
set wanted [dict create]
dict for {type spares} $free {
    if {$type eq "dff"} continue
    foreach inst $spares {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        dict set outputs $inst $output
        set box [$output getBBox]
        for {set i [expr {[$box xMin] / $square - 1}]} {$i <= [$box xMax] / $square + 1} {incr i} {
            for {set j [expr {[$box yMin] / $square - 1}]} {$j <= [$box yMax] / $square + 1} {incr j} {
                dict set wanted $i,$j 1
            }
        }
    }
}

proc add_metal2 {x1 y1 x2 y2} {
    for {set i [expr {$x1 / $::square}]} {$i <= $x2 / $::square} {incr i} {
        for {set j [expr {$y1 / $::square}]} {$j <= $y2 / $::square} {incr j} {
            if {[dict exists $::wanted $i,$j]} { dict lappend ::metal2_rects $i,$j [list $x1 $y1 $x2 $y2] }
        }
    }
}

set via_boxes [dict create]
proc via_metal2 {via} {
    set name [$via getName]
    if {![dict exists $::via_boxes $name]} {
        dict set ::via_boxes $name [lmap box [$via getBoxes] {
            expr {[$box getTechLayer] eq $::metal2 ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
        }]
    }
    return [dict get $::via_boxes $name]
}

# The spares' tie nets are left out: a tie that loses a load is routed
# again, and its vias onto the spare's inputs with it.
set metal2_rects [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [tie_level $net]]} continue
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$layer eq $metal2 && [llength $last]} {
                set half [expr {[$metal2 getWidth] / 2}]
                add_metal2 [expr {min($x, [lindex $last 0]) - $half}] [expr {min($y, [lindex $last 1]) - $half}] \
                    [expr {max($x, [lindex $last 0]) + $half}] [expr {max($y, [lindex $last 1]) + $half}]
            }
            set last [list $x $y]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $last x y
            foreach box [via_metal2 $via] {
                lassign $box x1 y1 x2 y2
                add_metal2 [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            }
            set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
    }
}

# A via centre is tried every 20 nm across the pin and every 50 nm along it.
proc via_room {iterm} {
    set box [$iterm getBBox]
    lassign $::pad width height
    set half_x [expr {$width / 2}]
    set half_y [expr {$height / 2}]
    set near {}
    for {set i [expr {([$box xMin] - $::square) / $::square}]} {$i <= ([$box xMax] + $::square) / $::square} {incr i} {
        for {set j [expr {([$box yMin] - $::square) / $::square}]} {$j <= ([$box yMax] + $::square) / $::square} {incr j} {
            if {[dict exists $::metal2_rects $i,$j]} { lappend near {*}[dict get $::metal2_rects $i,$j] }
        }
    }
    lassign $::cut cut_x cut_y
    set x0 [expr {min([$box xMin] + $cut_x / 2, ([$box xMin] + [$box xMax]) / 2)}]
    set y0 [expr {min([$box yMin] + $cut_y / 2, ([$box yMin] + [$box yMax]) / 2)}]
    for {set x $x0} {$x <= max($x0, [$box xMax] - $cut_x / 2)} {incr x 20} {
        for {set y $y0} {$y <= max($y0, [$box yMax] - $cut_y / 2)} {incr y 50} {
            set clear 1
            foreach rect $near {
                lassign $rect x1 y1 x2 y2
                if {$x1 < $x + $half_x + $::metal2_spacing && $x2 > $x - $half_x - $::metal2_spacing
                    && $y1 < $y + $half_y + $::metal2_spacing && $y2 > $y - $half_y - $::metal2_spacing} {
                    set clear 0
                    break
                }
            }
            if {$clear} { return 1 }
        }
    }
    return 0
}

set covered [dict create]
dict for {type spares} $free {
    if {$type eq "dff"} continue
    set open {}
    foreach inst $spares {
        if {[via_room [dict get $outputs $inst]]} {
            lappend open $inst
        } else {
            dict incr covered $type
        }
    }
    dict set free $type $open
}

set needed [dict create]
dict for {name cell} $cells {
    dict incr needed [lindex $cell 0]
}
dict for {type count} $needed {
    set available [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
    set blocked [expr {[dict exists $covered $type] ? [dict get $covered $type] : 0}]
    if {$count > $available} {
        fault "the patch needs $count spare $type cells, $available are free ($blocked more have no room for a via on their output)"
    }
}
stop_on_faults "spares"

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# The decode cells are the database cells that the patch names. Each patch
# cell takes the free spare of its type nearest to the centroid of the
# decode cells and of the cells it connects to, and the choice is repeated
# with the spares chosen for its neighbours.
set decode {}
dict for {reference net} $references {
    if {[string index $reference 0] eq "@"} {
        lappend decode [[[database_pin [string range $reference 1 end]] getInst] getName]
    }
}
foreach move $moved {
    lappend decode [[[lindex $move 0] getInst] getName]
}
set decode [lsort -unique $decode]
set decode_centre {0 0}
foreach name $decode {
    lassign [centre [$block findInst $name]] x y
    set decode_centre [list [expr {[lindex $decode_centre 0] + $x / [llength $decode]}] \
        [expr {[lindex $decode_centre 1] + $y / [llength $decode]}]]
}

# Neighbours of each patch cell: database cells on its references and rewired
# pins, and patch cells that share a patch net with it
set neighbours [dict create]
dict for {name cell} $cells {
    lassign $cell type pins
    dict set neighbours $name {}
    dict for {pin value} $pins {
        if {[string index $value 0] eq "@"} {
            dict lappend neighbours $name [list inst [[[database_pin [string range $value 1 end]] getInst] getName]]
        } elseif {[dict exists $drivers $value]} {
            set driver [lindex [split [dict get $drivers $value] /] 0]
            if {$driver ne $name} {
                dict lappend neighbours $name [list cell $driver]
                dict lappend neighbours $driver [list cell $name]
            }
            foreach move $moved {
                if {[lindex $move 1] eq $value && $driver eq $name} {
                    dict lappend neighbours $name [list inst [[[lindex $move 0] getInst] getName]]
                }
            }
        }
    }
}

proc target {name chosen} {
    set points [list $::decode_centre]
    foreach neighbour [dict get $::neighbours $name] {
        lassign $neighbour kind other
        if {$kind eq "inst"} {
            lappend points [centre [$::block findInst $other]]
        } elseif {[dict exists $chosen $other]} {
            lappend points [centre [dict get $chosen $other]]
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}

set chosen [dict create]
for {set pass 0} {$pass < $meco_choice_passes} {incr pass} {
    set taken [dict create]
    set next [dict create]
    dict for {name cell} $cells {
        set point [target $name $chosen]
        set best ""
        foreach inst [dict get $free [lindex $cell 0]] {
            if {[dict exists $taken $inst]} continue
            set length [distance $point [centre $inst]]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $inst] }
        }
        dict set taken [lindex $best 1] 1
        dict set next $name [lindex $best 1]
    }
    set chosen $next
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# ODB refuses to connect to or disconnect from a dont_touch net or cell, so
# the flag is cleared on the spares used and on the tie nets that they
# leave, and set again once the edits are done.
set cleared {}
proc clear_dont_touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::cleared $object
    }
}

proc cluster_tie {cluster level} {
    foreach net [$::block getNets] {
        if {[tie_level $net] eq [list $cluster $level] && [loads $net] < $::meco_max_loads} { return $net }
    }
    return NULL
}

# Patch nets: a spare output that is on a net already (a flop's scan chain)
# gives the patch net that net, and every other gets a new net.
set patch_nets [dict create]
dict for {net driver} $drivers {
    lassign [split $driver /] name pin
    set iterm [[dict get $chosen $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set patch_nets $net [$iterm getNet]
    } else {
        set new [odb::dbNet_create $block $net]
        clear_dont_touch [$iterm getInst]
        $iterm connect $new
        dict set patch_nets $net $new
    }
}

set port_choices {}
dict for {name cell} $cells {
    lassign $cell type pins
    set inst [dict get $chosen $name]
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    dict for {pin value} $pins {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set old [$iterm getNet]
        if {$value in {0 1}} {
            set level [expr {$value ? "high" : "low"}]
            if {[tie_level $old] eq [list $cluster $level]} continue
            set net [cluster_tie $cluster $level]
            if {$net eq "NULL"} {
                fault "$name/$pin: cluster $cluster has no $level tie with a free load"
                continue
            }
        } elseif {[string index $value 0] eq "@"} {
            set net [dict get $references $value]
        } elseif {[string index $value 0] eq "%"} {
            set best ""
            foreach candidate [dict get $references $value] {
                if {[loads $candidate] >= $meco_max_loads} continue
                foreach load [$candidate getITerms] {
                    set length [distance [centre $inst] [centre [$load getInst]]]
                    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $candidate] }
                }
            }
            if {$best eq ""} {
                fault "$name/$pin: every net that carries $value has $meco_max_loads loads"
                continue
            }
            set net [lindex $best 1]
            lappend port_choices [list $name/$pin $value [$net getName] [lindex $best 0]]
        } else {
            set net [dict get $patch_nets $value]
        }
        clear_dont_touch $inst
        if {$old ne "NULL"} {
            clear_dont_touch $old
            $iterm disconnect
        }
        clear_dont_touch $net
        $iterm connect $net
    }
}
foreach move $moved {
    lassign $move iterm value
    clear_dont_touch [$iterm getInst]
    clear_dont_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $patch_nets $value]
}
stop_on_faults "rewiring"
foreach object $cleared {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No cell may be added, removed, resized or moved.
lassign $before cells_before nets_before
lassign [eco_snapshot] cells_after
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        fault "cell $name was removed"
    } elseif {[dict get $cells_after $name] ne $place} {
        fault "cell $name changed from $place to [dict get $cells_after $name]"
    }
}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} { fault "cell $name was added" }
}

# Touched nets: new ones and those whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[loads $net] > $meco_max_loads} {
        fault "net [$net getName] has [loads $net] loads, the limit is $meco_max_loads"
    }
    set outputs [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    if {$outputs + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]] != 1} {
        fault "net [$net getName] has $outputs drivers"
    }
}
dict for {name inst} $chosen {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fault "$name ([$inst getName]): input [[$iterm getMTerm] getName] is open"
        }
    }
}
stop_on_faults "patched database"

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------
# The wires of every touched net are removed, and the route stage makes them
# again among the held wiring of all other nets.
set handle [open $stage_dir/touched.txt w]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $handle [$net getName]
}
close $handle
set handle [open $stage_dir/patch_cells.txt w]
dict for {name inst} $chosen {
    puts $handle "$name [$inst getName]"
}
close $handle
set handle [open $stage_dir/spares_used.txt w]
dict for {name inst} $chosen {
    puts $handle [$inst getName]
}
close $handle
write_db $stage_dir/${design_top}_patched.odb
write_def $stage_dir/${design_top}_patched.def

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report_dir/meco_apply.rpt w]
puts $handle "patch          $patch_file"
puts $handle [format "decode cells   %d, centre at (%.1f, %.1f) um" [llength $decode] {*}$decode_centre]
puts $handle "spares left out, no room for a via on the output: [expr {[dict size $covered] ? $covered : "none"}]"
puts $handle ""
puts $handle [format "%-16s %-6s %-20s %10s %10s %10s" "patch cell" type spare x_um y_um decode_um]
dict for {name inst} $chosen {
    lassign [centre $inst] x y
    puts $handle [format "%-16s %-6s %-20s %10.1f %10.1f %10.1f" $name [lindex [dict get $cells $name] 0] \
        [$inst getName] $x $y [distance $decode_centre [list $x $y]]]
}
puts $handle ""
puts $handle [format "%-24s %-16s %-20s %10s" "pin" "reference" "net chosen" distance_um]
foreach choice $port_choices {
    puts $handle [format "%-24s %-16s %-20s %10.1f" {*}$choice]
}
puts $handle ""
puts $handle [format "%-32s %6s" "net rerouted" loads]
foreach net $touched {
    puts $handle [format "%-32s %6d" [$net getName] [loads $net]]
}
close $handle
puts "patch cells: [dict size $chosen], nets touched: [llength $touched]"
