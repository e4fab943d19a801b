# ============================================================================
# cts.tcl
# Clock tree, SRAM clock branch and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Top tree
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 binds the clock nets too. The top tree
# reaches the clock gates and the stand-ins of the ungated registers, about
# 100 sinks spread over the core, so its leaf clusters are wide. Leaves are
# taken from the list at their full capacitance limit, since the tree
# builder's default derate of 1% picks the strongest buffer for every leaf.
set cts_buffers             {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer         sg13g2_buf_16
set cts_leaf_buffer         sg13g2_buf_4
set cts_leaf_cap_derate     1.0
set cts_cluster_size        8
set cts_cluster_diameter    200
set cts_buffer_distance     200
set cts_max_fanout          8

# ----------------------------------------------------------------------------
# Register subtrees
# ----------------------------------------------------------------------------
# Leaves of 8 registers, middle buffers and a driver below each clock gate
# and each stand-in, built small and sized up while a load sees more than
# the limit at the slow corner on the placement estimate. At 150 ps, three
# drivers whose routes go round the macros came out about 30% over the
# estimate, and the ECO sized them for 140 ps at the typical corner with the
# raised capacitance (run R5), so the limit leaves that much room.
set gated_leaf_buffer       sg13g2_buf_4
set gated_buffer_sizes      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gated_slew_limit        0.120

# Subtree drivers are sized up at a lower limit: run D2's ECO sized two
# drivers that stood at sg13g2_buf_8 on routes round the macros.
set gated_driver_slew_limit 0.100
set stand_in_buffer         sg13g2_buf_4

# Span bounds, as half perimeters, for a leaf net of 8 clock pins and a
# middle net of 8 leaf inputs, derived in the plan. Clusters are halved
# until they keep within the bound less the room that legalization takes.
set gated_leaf_span         400.0
set gated_middle_span       600.0
set gated_driver_span       1400.0
set gated_span_allowance    20.0

# A clock gate moves to the centre of its registers, or the share of the
# way there at which its enable keeps the margin before the tree. The
# margin covers the subtree below the enable's launching registers, which
# the gate's own clock does not pass (about 0.8 ns at the slow corner).
set gate_move_slack         1.0
set gate_move_shares        {1.0 0.5 0.25}

# A gate's output drives its subtree driver over at most this wire, since
# the gate has a single drive strength
set gate_output_reach       200.0

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------
# The nine SRAM clock pins are taken off the tree before it is built and hung
# on a branch that arrives this much ahead of the mean register arrival at
# the slow corner, within the tolerance.
set sram_clock_pattern      {^u_lookup\.u_[a-z0-9_]+\.u_macro$}
set sram_clock_pin          A_CLK
set sram_clock_count        9
set sram_clock_advance      0.70
set sram_clock_tolerance    0.10
set sram_branch_buffer      sg13g2_buf_16
set sram_leaf_buffer        sg13g2_buf_8
set sram_delay_buffer       sg13g2_buf_4
set sram_pair_distance      150.0
set sram_tap_radius         300.0

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# At most three buffer levels (about 0.35 ns at the slow corner) in front
# of a register whose setup slack lies under the target, kept only where its
# launch paths keep the margin. The target covers what the placement
# estimate at this stage leaves out of the routed design's delay.
set useful_skew_buffer      sg13g2_buf_4
set useful_skew_rounds      3
set useful_skew_margin      0.10
set useful_skew_target      0.25

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set cts_setup_margin        0.0
set cts_hold_margin         0.03
set cts_repair_tns_percent  100
set hold_area_limit_pct     8.0
