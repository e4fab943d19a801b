# ============================================================================
# synth.tcl
# Flat synthesis of awasa_xip onto SG13G2 cells
# ============================================================================

source flow/settings/common.tcl
source flow/settings/synth.tcl

set synth_dir $flow_dir/synth
file mkdir $synth_dir $report_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Macros and the clock gate cell stay black boxes from their Liberty.
proc read_design {args} {
    foreach lib $::slow_libs {
        yosys read_liberty -lib $lib
    }
    set include_args {}
    foreach dir [split [string trim $::env(SYNTH_INCLUDES)]] {
        if {$dir ne ""} { lappend include_args -I $dir }
    }
    yosys read_slang --top $::design_top {*}$args {*}$include_args {*}[split [string trim $::env(SYNTH_FILES)]]
    yosys hierarchy -check -top $::design_top
}

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set cell_lib [lindex $slow_libs 0]
set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Unit estimate
# ----------------------------------------------------------------------------
# A quick mapping with the hierarchy kept gives cells and area for each unit.
# The netlist itself comes from the flat run below.
read_design --keep-hierarchy
yosys synth -top $design_top -noabc
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys abc -liberty $cell_lib {*}$dont_use_args
yosys opt_clean -purge
yosys tee -q -o $synth_dir/synth_units.json stat -json {*}$stat_args
exec python3 flow/scripts/unit_report.py $synth_dir/synth_units.json $design_top $report_dir/synth_units.txt
yosys design -reset

read_design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
yosys synth -top $design_top -flatten -run :fine
yosys synth -top $design_top -run fine:check -noabc
yosys opt -purge

# Flops are named after the register they hold, so that later stages, the
# constraints and equivalence checking find them by their RTL name.
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt

set constraint_file $synth_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
yosys abc -liberty $cell_lib -constr $constraint_file -script $abc_script {*}$dont_use_args
yosys opt_clean -purge

yosys setundef -zero
yosys splitnets
yosys hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
yosys opt_clean -purge
yosys check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------
yosys tee -o $report_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design_top.v
