# ============================================================================
# floorplan.tcl
# Outline, macros, keep-outs and pins of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/floorplan.tcl

set stage_dir $flow_dir/floorplan
file mkdir $stage_dir $report_dir

read_physical_views
read_timing_views
read_verilog $flow_dir/synth/$design_top.v
link_design $design_top
read_constraints

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
# The core corner is rounded up to the site grid, on which the tracks start too.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]
set core_x [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y [expr {ceil($core_inset / $site_height) * $site_height}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
lassign $topmetal1_tracks offset pitch
make_tracks TopMetal1 -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# ABC's buffers are removed, repair_design sizes the nets again after
# placement. Tie cells are split first so that no buffer hangs on a tie.
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
remove_buffers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [[ord::get_db_block] getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $data_macro] data_width data_height
lassign [master_size $tag_macro] tag_width tag_height

# The tag macro sits at the south end of the spine, pins north, above a
# routing floor.
set tag_x [expr {$core_centre - $tag_width / 2.0}]
set tag_y [expr {$core_bottom + $tag_floor}]

# Data macros stand in two columns of two pairs. Each pair faces its pin
# channel, the upper macro R0 (pins south) over the lower one MX (pins north).
# Ways 2 and 3 form the lower pair, ways 0 and 1 the upper one, and the even
# way of each pair takes the upper slot.
set lower_pair_y [expr {$tag_y + $tag_height + $tag_channel}]
set pair_height  [expr {2 * $data_height + $pair_channel}]
proc data_slot {way} {
    global lower_pair_y pair_height pair_gap pair_channel data_height
    set pair [expr {$way < 2 ? 1 : 0}]
    set base [expr {$lower_pair_y + $pair * ($pair_height + $pair_gap)}]
    if {$way % 2 == 0} {
        return [list [expr {$base + $data_height + $pair_channel}] R0]
    }
    return [list $base MX]
}

set placed 0
foreach inst [macro_instances] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $tag_macro && [regexp {^u_lookup\.u_tag\.u_macro$} $name]} {
        place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation MX -exact
    } elseif {$master eq $data_macro && [regexp {^u_lookup\.u_data_w([0-3])_(even|odd)\.u_macro$} $name -> way side]} {
        lassign [data_slot $way] y orientation
        set x [expr {$side eq "even" ? $core_left : $core_right - $data_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
    incr placed
}
if {$placed != 9} {
    error "found $placed macros, the floorplan holds 9"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [macro_instances] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The 20 um gap between the backs of two pairs takes no cells, nor does the
# routing floor under the tag macro.
proc hard_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set gap_bottom [expr {$lower_pair_y + $pair_height}]
set gap_top    [expr {$gap_bottom + $pair_gap}]
hard_blockage $core_left $gap_bottom [expr {$core_left + $data_width}] $gap_top
hard_blockage [expr {$core_right - $data_width}] $gap_bottom $core_right $gap_top
hard_blockage $tag_x $core_bottom [expr {$tag_x + $tag_width}] $tag_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each group is spread evenly over its span of the edge, in name order, on
# the vertical pin layer's tracks.
set ports [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
set grouped {}
foreach {side pattern from to} $pin_groups {
    set names [lsearch -all -inline -regexp $ports $pattern]
    set x_from [expr {$from * $die_width}]
    set step [expr {($to - $from) * $die_width / [llength $names]}]
    set y [expr {$side eq "north" ? $die_height - $pin_depth / 2.0 : $pin_depth / 2.0}]
    set index 0
    foreach name $names {
        set x [expr {round(($x_from + ($index + 0.5) * $step) / $track_pitch_x) * $track_pitch_x}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -pin_size [list 0.2 $pin_depth] -placed_status
        lappend grouped $name
        incr index
    }
}
foreach name $ports {
    set count [llength [lsearch -all -exact $grouped $name]]
    if {$count != 1} {
        error "port $name falls in $count pin groups"
    }
}

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_macros
check_constraints
report_design_area
write_db $stage_dir/${design_top}_floorplan.odb
