# ============================================================================
# scan_replace.tcl
# Swaps every flop for its scan twin
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/scan.tcl

set stage_dir $flow_dir/scan
file mkdir $stage_dir $report_dir

read_db $flow_dir/floorplan/${design_top}_floorplan.odb
read_timing_views

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Each flop is rebuilt as its scan twin under the same name, with the same
# nets on its pins, SCE on the scan enable and SCD tied low until the chains
# are stitched after global placement. The stock scan_replace crashes on this
# kit once the power grid exists, and is not used.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tie_net [odb::dbNet_create $block scan_data_tie]
set tie_master [[ord::get_db] findMaster [lindex $tie_low_cell 0]]
set tie_inst [odb::dbInst_create $block $tie_master scan_data_tie_cell]
[$tie_inst findITerm [lindex $tie_low_cell 1]] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin ""
    foreach {pattern replacement} $scan_twins {
        if {[regsub $pattern $master_name $replacement twin]} break
        set twin ""
    }
    if {$twin eq ""} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "no scan twin $twin for $master_name"
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin_master ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set scan_iterm [$scan_inst findITerm $pin]
        if {$scan_iterm eq "NULL"} {
            error "$twin has no pin $pin of $master_name"
        }
        $scan_iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect $tie_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# One tie cell a flop, placed next to it, in place of one tie with a
# fanout of thousands.
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach {pattern replacement} $scan_twins {
        if {[regexp $pattern $master_name]} { incr plain }
    }
}
if {$plain} {
    error "$plain flops are left without scan"
}
set handle [open $report_dir/scan_replace.rpt w]
puts $handle "scan flops $swapped"
close $handle
puts "scan: $swapped flops swapped"

write_db $stage_dir/${design_top}_scan.odb
