# ============================================================================
# constraints_unconstrained_output.tcl
# Bad constraint case: the bus outputs without their setup budget
# ============================================================================

source flow/scripts/lib.tcl
read_db $::env(CHECK_DB)
read_timing_views

set handle [open $flow_sdc]
set text [read $handle]
close $handle
set flow_sdc $::env(CASE_SDC)
set handle [open $flow_sdc w]
puts $handle [regsub -all -line {^set_output_delay .* \$ahb_outputs$} $text {}]
close $handle

read_constraints
check_constraints
