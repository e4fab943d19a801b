# ============================================================================
# finish.tcl
# Fill, final checks and final views of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/route.tcl
source flow/scripts/macro_diodes.tcl

set stage_dir $flow_dir/final
file mkdir $stage_dir $report_dir

read_db $flow_dir/repair/${design_top}_repair.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only. The kit's decap cells break the Metal1 spacing rule
# M1.b beside routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        error "decap cell [$inst getName] in the final layout"
    }
}
check_macros
check_supplies 1
set antenna_violations [check_antennas -report_file $report_dir/final_antennas.rpt]
set macro_diodes [require_macro_diodes]

# Signal wires stay at TopMetal1 and below
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
set high 0
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $wire_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high
            break
        }
    }
}
if {$high} {
    error "$high signal nets have wires above TopMetal1"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Database and DEF are written before extraction, which drops the router's
# patches.
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
write_verilog -include_pwr_gnd $stage_dir/${design_top}_power.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# One extraction with the flow's rules serves both corners here; sign-off
# extracts each corner on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
set handle [open $report_dir/final_electrical.rpt]
set electrical_violations [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle
report_clock_skew -scenes slow > $report_dir/final_skew_slow.rpt
report_clock_skew -scenes fast > $report_dir/final_skew_fast.rpt

set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { incr fill_count }
}
write_summary $report_dir/final.rpt [concat [design_summary] [timing_summary] \
    $macro_diodes [list fill_cells $fill_count antenna_violations $antenna_violations \
    electrical_violations $electrical_violations]]
