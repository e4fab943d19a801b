# ============================================================================
# meco_timing.tcl
# Timing of the metal-only ECO and its lock paths in one mode
# ============================================================================

source flow/scripts/eco_lib.tcl
source flow/scripts/meco_lib.tcl

set mode $::env(MECO_MODE)
set eco_report_dir $report_dir
read_db $final_dir/$design_top.odb
read_eco_timing_views $mode $final_dir/$design_top

set electrical [eco_timing_reports meco_$mode]
set summary [concat [eco_timing_summary] [list electrical_violations $electrical]]

# ----------------------------------------------------------------------------
# Lock paths
# ----------------------------------------------------------------------------
# Every path through an output of a patch cell, setup and hold at each
# corner. In the functional mode a corner without such a path fails, since
# the lock's logic would then be untimed.
set pins {}
foreach line [read_names $apply_dir/patch_cells.txt] {
    lassign [split $line " "] cell inst
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins {*}[get_pins "$inst/[[$iterm getMTerm] getName]"] }
    }
}
if {![llength $pins]} { error "no patch cell outputs in $apply_dir/patch_cells.txt" }

foreach {corner stdcell macro scale} $eco_corners {
    foreach {check side} {setup max hold min} {
        set report $report_dir/meco_lock_${mode}_${check}_$corner.rpt
        tee -file $report -quiet [list report_checks -path_delay $side -scenes $corner -through $pins \
            -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded]
        set handle [open $report]
        set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $handle]]
        close $handle
        if {![llength $slacks]} {
            if {$mode eq "func"} { error "no lock path is timed for $check at $corner" }
            lappend summary lock_${check}_${corner}_ns none
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
        lappend summary lock_${check}_${corner}_ns [format %.3f $worst]
    }
}
write_summary $report_dir/meco_timing_$mode.rpt $summary
