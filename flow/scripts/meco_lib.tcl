# ============================================================================
# meco_lib.tcl
# Wire procedures of the metal-only ECO
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/meco.tcl

set meco_dir   $::env(MECO_DIR)
set apply_dir  $meco_dir/apply
set route_dir  $meco_dir/route
set final_dir  $meco_dir/final
set report_dir $meco_dir/reports
file mkdir $report_dir

# A DEF escapes the brackets of a bus bit's net name, which a database read
# from the DEF keeps and one read from an odb does not.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc meco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [plain_name $name]] }
    return $net
}

proc read_names {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    return $names
}

# ----------------------------------------------------------------------------
# Route steps
# ----------------------------------------------------------------------------
# Steps of each net, from a file that flow/scripts/def_routes.py wrote from
# a DEF: path LAYER RULE, point X Y [EXT], via NAME and rect DX1 DY1 DX2 DY2,
# where RULE is a non-default rule's name or "-".
proc read_steps {path} {
    set handle [open $path]
    set nets [dict create]
    set name ""
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        if {[lindex $fields 0] eq "net"} {
            set name [lindex $fields 1]
            dict set nets $name {}
        } elseif {$name eq ""} {
            error "$path: a step before the first net"
        } else {
            dict lappend nets $name $fields
        }
    }
    close $handle
    return $nets
}

# Width of a path on a layer, under a non-default rule or the layer's own
proc path_width {layer rule} {
    if {$rule ne "-"} {
        set ndr [[ord::get_db_block] findNonDefaultRule $rule]
        if {$ndr eq "NULL"} { error "no non-default rule $rule" }
        set layer_rule [$ndr getLayerRule $layer]
        if {$layer_rule ne "NULL"} { return [$layer_rule getWidth] }
    }
    return [$layer getWidth]
}

# A DEF names block vias and technology vias alike.
proc find_via {name} {
    set via [[ord::get_db_block] findVia $name]
    if {$via eq "NULL"} { set via [[ord::get_db_tech] findVia $name] }
    if {$via eq "NULL"} { error "no via $name in the database" }
    return $via
}

# Shapes drawn by the steps: wire LAYER X1 Y1 X2 Y2 and via NAME X Y.
# A segment extends past each end by half its width or by the point's own
# extension, as in DEF.
proc step_shapes {steps} {
    set tech [ord::get_db_tech]
    set shapes {}
    set layer NULL
    set last {}
    foreach step $steps {
        switch -- [lindex $step 0] {
            path {
                lassign $step kind name rule
                set layer [$tech findLayer $name]
                set half [expr {[path_width $layer $rule] / 2}]
                set last {}
            }
            point {
                lassign $step kind x y ext
                if {$ext eq ""} { set ext $half }
                if {[llength $last]} {
                    lassign $last last_x last_y last_ext
                    if {$last_x == $x} {
                        set low  [expr {min($last_y, $y) - ($last_y < $y ? $last_ext : $ext)}]
                        set high [expr {max($last_y, $y) + ($last_y < $y ? $ext : $last_ext)}]
                        lappend shapes [list wire [$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high]
                    } elseif {$last_y == $y} {
                        set low  [expr {min($last_x, $x) - ($last_x < $x ? $last_ext : $ext)}]
                        set high [expr {max($last_x, $x) + ($last_x < $x ? $ext : $last_ext)}]
                        lappend shapes [list wire [$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]]
                    } else {
                        error "diagonal segment from ($last_x, $last_y) to ($x, $y)"
                    }
                }
                set last [list $x $y $ext]
            }
            via {
                lassign $step kind name
                lassign $last x y
                lappend shapes [list via $name $x $y]
                set via [find_via $name]
                set other [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set layer $other
                set half [expr {[path_width $layer $rule] / 2}]
                set last [list $x $y $half]
            }
            rect {
                lassign $step kind dx1 dy1 dx2 dy2
                lassign $last x y
                lappend shapes [list wire [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# A held net's wire becomes special wiring of the same shapes, which the
# routers take as fixed metal and never move.
proc hold_net {net steps} {
    set shapes [step_shapes $steps]
    set swire [odb::dbSWire_create $net ROUTED]
    set tech [ord::get_db_tech]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        } else {
            lassign $shape kind name x y
            odb::dbSBox_create $swire [find_via $name] $x $y NONE
        }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setSpecial
    return [llength $shapes]
}

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------
# Each routed net's wire is encoded from its steps.
proc encode_routes {nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    dict for {name steps} $nets {
        set net [meco_net $name]
        if {$net eq "NULL"} { error "routed net $name is not in the database" }
        if {[$net getWire] ne "NULL"} { error "routed net $name already has a wire" }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach step $steps {
            switch -- [lindex $step 0] {
                path {
                    lassign $step kind layer rule
                    set layer [$tech findLayer $layer]
                    if {$rule eq "-"} {
                        $encoder newPath $layer ROUTED
                    } else {
                        $encoder newPath $layer ROUTED [[$block findNonDefaultRule $rule] getLayerRule $layer]
                    }
                }
                point {
                    $encoder addPoint {*}[lrange $step 1 end]
                }
                via {
                    set via [$block findVia [lindex $step 1]]
                    if {$via ne "NULL"} {
                        $encoder addVia $via
                    } else {
                        $encoder addTechVia [find_via [lindex $step 1]]
                    }
                }
                rect {
                    $encoder addRect {*}[lrange $step 1 end]
                }
                default {
                    error "$name: unknown step $step"
                }
            }
        }
        $encoder end
    }
    return [dict size $nets]
}
