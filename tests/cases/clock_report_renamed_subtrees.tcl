# ============================================================================
# clock_report_renamed_subtrees.tcl
# Bad case: subtree buffers renamed out of their roles
# ============================================================================

source flow/scripts/lib.tcl
read_db $::env(CHECK_DB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktree_*_leaf_* [$inst getName]]} {
        $inst rename "renamed_[$inst getName]"
        incr renamed
    }
}
puts "leaf buffers renamed: $renamed"
write_db $::env(CASE_DB)
