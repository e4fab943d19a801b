# ============================================================================
# spares.tcl
# Spare cell cluster settings
# ============================================================================

# Cells of one cluster: name, master, count, and the level that each input
# is tied to. Only the clusters around control logic hold a flop: a spare
# flop runs at the full clock rate on an ungated subtree, and one in each of
# run D2's 91 clusters cost 2.1 mW (0.44 mW in the flops, the rest in their
# subtrees and a larger top tree).
set spare_cells {
    dff   sg13g2_sdfrbpq_1 1 {D low RESET_B high}
    nand2 sg13g2_nand2_1   2 {A high B high}
    nor2  sg13g2_nor2_1    2 {A low B low}
    a21oi sg13g2_a21oi_1   1 {A1 low A2 low B1 low}
    inv   sg13g2_inv_1     1 {A low}
    mux2  sg13g2_mux2_1    1 {A0 low A1 low S low}
    xor2  sg13g2_xor2_1    1 {A low B low}
    buf4  sg13g2_buf_4     1 {A low}
}
set spare_tie_cells      {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
set spare_tie_fanout     8

set spare_flop_units     {parser lookup miss flash}

# Cluster pitch over the logic, and the closer pitch around control logic,
# in um (plan, section 16.3)
set spare_pitch          240
set spare_control_pitch  60

# Largest distance from a logic cell to the centre of its nearest cluster, in
# um: the wire that a spare may add to a path at the slow corner. Placement
# covers the logic to a smaller radius, since legalization moves the cells.
set spare_reach          180
set spare_cover          160
set spare_reach_skip     {^sg13g2_(buf_\d+|antennanp)$}

# Least distance from a cluster site to a macro, in um, which keeps the
# clusters out of the SRAM channels' edges and mouths (channels are 80 and
# 100 um wide)
set spare_macro_clearance 35

# Channels between stacked macros up to this width have their mouths kept
# clear of clusters to this depth on either side of the macro edge, in um
set spare_channel_width   150
set spare_mouth_depth     60

# A grid square gets a cluster only where this much logic lies in it
set spare_min_cells         40
set spare_control_min_cells 4

# Control logic, found by its registers' names
set spare_control_units {
    parser {u_cfg.state* u_cfg.remaining* u_cfg.word* u_cfg.index* u_cfg.malformed* u_cfg.window_packet*
            cfg_error_reg cfg_ready_reg flush_start_reg buffer_clear_reg}
    lookup {u_lookup.l2_keep* u_lookup.l2_key_slot* u_lookup.l2_kind* u_lookup.l2_last_line*
            u_lookup.l2_port* u_lookup.l2_valid* u_lookup.l2_window_hit* u_lookup.l3_*
            u_lookup.sweep_set* u_lookup.system_first*}
    miss   {u_miss_seq.abort_* u_miss_seq.aborted* u_miss_seq.aes_owner* u_miss_seq.critical*
            u_miss_seq.ended* u_miss_seq.error_pending* u_miss_seq.halfword_index* u_miss_seq.install_count*
            u_miss_seq.issued* u_miss_seq.keyed* u_miss_seq.older* u_miss_seq.prefetch* u_miss_seq.receive_count*
            u_miss_seq.retry* u_miss_seq.stale* u_miss_seq.txn* u_miss_seq.valid* u_miss_seq.wait_*
            u_miss_seq.waiting*}
    flash  {u_flash_seq.abort_* u_flash_seq.count* u_flash_seq.halfwords* u_flash_seq.pending_*
            u_flash_seq.prefetch* u_flash_seq.state* u_flash_seq.txn*}
}

# A spare flop takes the clock of most registers among the nearest ones
set spare_clock_neighbours 24
