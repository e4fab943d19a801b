# ============================================================================
# constraints_unmatched_object.tcl
# Bad constraint case: an exception on a pin that does not exist
# ============================================================================

source flow/scripts/lib.tcl
read_db $::env(CHECK_DB)
read_timing_views

set handle [open $flow_sdc]
set text [read $handle]
close $handle
set flow_sdc $::env(CASE_SDC)
set handle [open $flow_sdc w]
puts $handle $text
puts $handle "set_false_path -hold -to \[get_pins u_no_such_unit.state_reg/D\]"
close $handle

read_constraints
check_constraints
