# ============================================================================
# clock_roles.tcl
# Clock cell roles by instance name
# ============================================================================

proc role {name master} {
    if {$master eq $::clock_gate_cell} { return clock_gate }
    foreach {pattern role} {clkbuf_* tree_builder delaybuf_* tree_builder_delay clkroot_* stand_in clktree_*_leaf_* subtree_leaf
                            clktree_*_mid_* subtree_middle clktree_*_drv subtree_driver clktree_*_drv_* subtree_driver
                            sram_clk_* sram_branch useful_skew_* useful_skew} {
        if {[string match $pattern $name]} { return $role }
    }
    return other
}
