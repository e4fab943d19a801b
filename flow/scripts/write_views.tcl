# ============================================================================
# write_views.tcl
# Abstract, netlists and parasitics for hand-off
# ============================================================================

source flow/settings/common.tcl

set level      $::env(VIEWS_LEVEL)
set views_dir  $::env(VIEWS_DIR)
set work_dir   $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design_top} {
    error "$::env(VIEWS_DB) holds [$block getName], not $design_top"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses is obstructed whole, since the chip routes
# over the block on TopMetal2 alone. The antenna figures are added to this
# copy in a stage of their own.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill cells and antenna diodes have no logic function, so the logical
# netlist leaves them out. The physical one keeps every cell and the supplies.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $views_dir/$level.v
write_verilog -include_pwr_gnd $views_dir/${level}_physical.v

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc, so
# each mode's models are written from a copy of its SDC without it.
foreach {mode source} $::env(VIEWS_MODE_SDCS) {
    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[lsearch -regexp $kept {^[^#]*set_driving_cell}] >= 0} {
        error "$source: a set_driving_cell is not on a line of its own"
    }
    set handle [open $work_dir/model_$mode.sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted as sign-off extracts them: the kit's pattern rules with sign-off's
# cut resistances, once, then scaled to each corner through the SPEF's
# capacitance unit (slow with maximum, fast with minimum capacitance). The
# cut resistances are changed only in this session's copy of the database.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(VIEWS_CUT_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $work_dir/extracted.spef

set handle [open $work_dir/extracted.spef]
set spef [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $spef] < 0} {
    error "the extracted SPEF has no capacitance unit of 1 PF to scale"
}
foreach {corner scale} $::env(VIEWS_CAP_SCALES) {
    set handle [open $views_dir/${level}_$corner.spef w]
    regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled
    puts -nonewline $handle $scaled
    close $handle
}
file delete $work_dir/extracted.spef
