# ============================================================================
# eco_timing.tcl
# Timing of the final ECO database in one mode
# ============================================================================

source flow/scripts/eco_lib.tcl

set mode $::env(ECO_MODE)
read_db $round_dir/final/$design_top.odb
read_eco_timing_views $mode $round_dir/final/$design_top
set electrical [eco_timing_reports eco_$mode]
write_summary $eco_report_dir/eco_timing_$mode.rpt [concat [eco_timing_summary] [list electrical_violations $electrical]]
