# ============================================================================
# cts.tcl
# Clock trees, SRAM clock branch and repair of awasa_xip
# ============================================================================

source flow/scripts/lib.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/scripts/sram_clock_branch.tcl
source flow/scripts/gated_clock_trees.tcl
source flow/scripts/shift_hold.tcl
source flow/scripts/spare_clocks.tcl
source flow/settings/scan_stitch.tcl

set stage_dir $flow_dir/cts
file mkdir $stage_dir $report_dir

read_db $flow_dir/place/${design_top}_dpl.odb
read_timing_views
read_constraints
set_parasitic_estimates
set_routing_settings
set_dont_use $dont_use_cells
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# Endpoints with their group and slack, from a report in the end format
proc report_ends {args} {
    set path [file join $::report_dir cts_ends.rpt]
    report_checks {*}$args -format end > $path
    set handle [open $path]
    set ends {}
    set group ""
    foreach line [split [read $handle] \n] {
        regexp {group (.+)$} $line -> group
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin slack]} {
            lappend ends $group $pin $slack
        }
    }
    close $handle
    file delete $path
    return $ends
}

# A register whose setup slack at the slow corner lies under the target,
# and whose own launch paths have the time to spare, gets its clock later
# through a buffer in front of its clock pin. Registers on one leaf net share the
# buffer, and each round adds one buffer level where a miss remains.
proc add_useful_skew {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::useful_skew_buffer]
    set added 0
    for {set round 1} {$round <= $::useful_skew_rounds} {incr round} {
        set groups {}
        foreach {group pin slack} [report_ends -path_delay max -scenes slow -group_path_count 1000 \
                                       -endpoint_path_count 1 -slack_max $::useful_skew_target] {
            if {$group ni $::clock_ports || ![regexp {^(.+)/D$} $pin -> name]} continue
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
            set launch [lindex [report_ends -path_delay max -scenes slow -from [get_cells [$inst getName]] \
                                    -group_path_count 1] 2]
            if {$launch ne "" && $launch < $::useful_skew_target - $slack + $::useful_skew_margin} continue
            set clock_pin [$inst findITerm CLK]
            dict lappend groups [[$clock_pin getNet] getName] $clock_pin
        }
        if {![dict size $groups]} break
        dict for {net_name pins} $groups {
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[$pin getInst] getLocation] px py
                incr x $px
                incr y $py
            }
            set name useful_skew_$added
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_clk]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [$block findNet $net_name]
            [$buffer findITerm X] connect $output
            foreach pin $pins {
                $pin disconnect
                $pin connect $output
            }
            incr added
        }
        detailed_placement
        estimate_parasitics -placement
        puts "useful skew round $round: [llength [concat {*}[dict values $groups]]] registers on [dict size $groups] clock nets"
    }
    return $added
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
sram_branch::detach
repair_clock_inverters

# The subtrees below the clock gates are built first. The tree builder
# passes through buffers, so their nets are kept from it, and it builds
# the top tree to the gates and stand-ins alone, with no padding for the
# delay below them.
set subtree_roots [gated_trees::build]
set_cts_config -skip_nets [concat $subtree_roots [lmap net $gated_trees::nets {$net getName}]]

# The tree builder's dummy loads have no LEF view here, so they are left out.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
    -sink_buffer_max_cap_derate $cts_leaf_cap_derate \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance

# The tree builder can give a gated tree's root buffer more loads than the
# Liberty limit. Such a buffer is cloned beside itself and the loads are
# shared out in x order, which keeps the latency of every load.
set block [ord::get_db_block]
set clones 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
    if {[llength $loads] <= $cts_max_fanout} continue
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $cts_max_fanout))}]
    set share  [expr {int(ceil(double([llength $loads]) / $groups))}]
    set input  [[$inst findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$group]
        lassign [$inst getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$output getName]_clone$group]
        $net setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $net
        foreach load [lrange $loads [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] {
            $load disconnect
            $load connect $net
        }
        incr clones
    }
}
puts "clock buffers cloned for fanout: $clones"
gated_trees::remove_taps

set_propagated_clock [all_clocks]
gated_trees::size
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------
sram_branch::tune

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The SDC is read again with the tree marked built, so that every port
# delay counts from the mean register arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_repair_tns_percent
detailed_placement
estimate_parasitics -placement
set useful_skew_buffers [add_useful_skew]

set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
set shift_hold_buffers [repair_shift_hold $cts_hold_margin $cts_setup_margin]
detailed_placement
optimize_mirroring

# Legalization moves a subtree buffer whose cluster centre lies in a macro,
# so the sizes are checked again on the final places.
gated_trees::size
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
# Register arrivals at each corner, midway between early and late, with the
# SRAM clock pins left out. Skew is the spread of those arrivals.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_figures {}
foreach clock $clock_ports {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $latencies $clock] {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend clock_figures ${clock}_${corner}_insertion_ns [format %.3f $mean] \
            ${clock}_${corner}_skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}
foreach clock $clock_ports {
    set root [$block findInst clkbuf_0_$clock]
    if {$root eq "NULL"} continue
    lassign [$root getLocation] x y
    lappend clock_figures ${clock}_root_um [format "(%.0f, %.0f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set sram_figures {}
set handle [open $report_dir/sram_clock_branch.rpt w]
foreach corner {slow fast} {
    set register_mean [mean_clock_arrival clk $corner]
    dict for {pin time} [sram_branch::arrivals $corner] {
        puts $handle [format "%-6s %-40s arrival %.3f ns  advance %.3f ns" $corner $pin $time [expr {$register_mean - $time}]]
    }
    lappend sram_figures sram_advance_${corner}_ns [format %.3f [sram_branch::advance $corner]]
}
close $handle

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [concat [design_summary] [timing_summary] $clock_figures $sram_figures]
set hold_pct [expr {100.0 * $hold_area / [dict get $summary cell_area_um2]}]
lappend summary useful_skew_buffers $useful_skew_buffers shift_hold_buffers $shift_hold_buffers hold_buffers $hold_count hold_area_um2 [format %.0f $hold_area] hold_area_pct [format %.2f $hold_pct]

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_macros
check_supplies 1
check_constraints
write_db $stage_dir/${design_top}_cts.odb

report_clock_skew -scenes slow > $report_dir/cts_skew_slow.rpt
report_clock_skew -scenes fast > $report_dir/cts_skew_fast.rpt
report_clock_latency -clocks clk -scenes slow > $report_dir/cts_latency_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.rpt
write_summary $report_dir/cts.rpt $summary
set subtree_failures [gated_trees::check $report_dir/cts_subtrees.rpt]
if {[llength $subtree_failures]} {
    error "register subtrees: [join $subtree_failures {; }]"
}

# A spare flop behind a clock gate would see no edge while its gate is shut,
# so a metal change that uses it would miss a capture.
set spare_faults [spare_clocks::faults $chain_clocks]
if {[llength $spare_faults]} {
    puts [join $spare_faults \n]
    error "[llength $spare_faults] spare flops are clocked wrongly"
}
if {$hold_pct >= $hold_area_limit_pct} {
    error [format "hold buffers take %.2f%% of the cell area, the limit is %.1f%%" $hold_pct $hold_area_limit_pct]
}
