# ============================================================================
# route.tcl
# Routing layer and global-route settings
# ============================================================================

# Signals and clocks stay on Metal2 to TopMetal1, TopMetal2 belongs to the
# chip grid.
set signal_layers         Metal2-TopMetal1
set clock_layers          Metal2-TopMetal1

# Global-route capacity held back on each layer. On the placed trial design,
# 0.65 on Metal2 and 0.5 on Metal3 left an overflow of 196 at the mouths of
# the SRAM pin channels, and these values one of 5.
set layer_adjustments {
    Metal2    0.50
    Metal3    0.30
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The routing stage holds back less than the placer's estimate above. With
# the placer's values, the mouths of the east pin channels kept an overflow
# of 287 after 10 iterations (about 530 nets cross each mouth, since the
# placer fills the channels with spine logic), and these values route the
# same placement without overflow. The register clock subtrees reach into
# the channels with their own leaves, and left an overflow of 2 to 4 in the
# mouth of the east channel between the third and fourth way's odd macros
# after 50 iterations with 0.10 held back on Metal3 (trials K8 to K13).
# Bounded subtrees and cloned gates bring more clock nets below the SRAM
# pin edges. With 5% held back on Metal4 and Metal5, one horizontal Metal5
# overflow stayed at x 1,584 um at the lower edge of the channel between the
# third and fourth way's odd macros after 50 iterations, and after 79 of
# 100 (trials K30, K31), where a gcell carries 23 tracks. Metal4 and Metal5
# carry 12% and 7% of their capacity over the core, so Metal4 holds back as
# little as Metal3 and Metal5 nothing, which routes in 11 iterations (K32).
set grt_layer_adjustments {
    Metal2    0.35
    Metal3    0.05
    Metal4    0.05
    Metal5    0.00
    TopMetal1 0.10
}
set macro_layer_adjustment    0.5
set grt_congestion_iterations 50
set grt_repair_timing         1
set grt_setup_margin          0.0
set grt_hold_margin           0.03
set grt_slew_margin           10
set slew_fix_buffer           sg13g2_buf_8

# Antenna repair by diodes, with some margin on the kit's ratios
set antenna_diode             sg13g2_antennanp
set antenna_iterations        5
set antenna_ratio_margin      10

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drt_end_iteration         64
set drt_antenna_iterations    3
set fill_cells                {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# Hold margin from run S1, where 0.03 ns at global route left -0.039 ns at
# sign-off. The setup margin leaves the kit-update ECO room: on run D2's
# base, repaired to 0.05 ns, the ECO met 0.39 ns of new misses and repaired
# them only to -0.109 ns on the AHB address to hrdata paths.
set post_repair_rounds        3
set post_setup_margin         0.25
set post_hold_margin          0.08
set post_slew_margin          10
set post_cap_margin           10
set post_antenna_rounds       3
set pin_buffer_cell           sg13g2_buf_4
