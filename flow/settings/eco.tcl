# ============================================================================
# eco.tcl
# Kit update and ECO stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------
# The update bans the four-stage delay gates and raises the capacitance of
# every wire on Metal2 to Metal5 by 10%.
set banned_cells          {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set kit_cap_layers        {Metal2 Metal3 Metal4 Metal5}
set kit_cap_scale         1.10
set kit_corners           {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set kit_macro_corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
set kit_macros            {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
# Scene, standard-cell corner, SRAM corner and capacitance scale. Sign-off
# scales the capacitance of one extraction by corner, 12% up at the slow
# corner and 12% down at the fast one, and keeps its resistance.
set eco_corners {
    slow  slow_1p08V_125C  slow_1p08V_125C  1.12
    typ   typ_1p20V_25C    typ_1p20V_25C    1.00
    fast  fast_1p32V_m40C  fast_1p32V_m55C  0.88
}
set eco_modes {
    func  constraints/awasa_xip_func.sdc
    shift constraints/awasa_xip_shift.sdc
}

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------
# The specification's limits: at most 6% of the frozen standard-cell
# instances changed, hold cells under 8% of the cell area.
set change_limit_pct      6.0
set hold_area_limit_pct   8.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The setup margin covers what a repaired net loses once it is routed
# again: in release run R1 and trial E3 each round repaired to an estimate
# of +0.04 to +0.06 ns and routed to -0.19 to -0.44 ns.
set eco_setup_margin      0.30
set eco_hold_margin       0.05
set eco_slew_margin       10
set eco_cap_margin        10
set eco_max_utilization   58.0
set eco_antenna_rounds    3
set eco_macro_pin_buffer  sg13g2_buf_4

# Clock slew: the sign-off command wants sharp clock edges (150 ps at the
# typical corner), which the tree's buffers no longer give on the raised
# capacitance (trial E3: 158.7 ps at u_ahbc.buffer_data[130]_reg/CLK).
set eco_clock_slew_scene  typ
set eco_clock_slew_limit  0.135

# Weak drivers on long routes: a stage over 1.0 ns at the slow corner on
# the extracted routes of a path that misses the setup margin, among the
# worst 1,000 endpoints, gets a strong buffer at its output (see
# buffer_weak_drivers). Timing repair swaps no pins, since a swap changes no
# cell and yet reroutes the nets of both pins, while the estimate, not the
# route, judges its gain: in trial E4 the swaps of the column-join net's
# load pin took it from 0.134 to 0.167 pF.
set eco_weak_driver_delay  1.0
set eco_weak_driver_paths  1000
set eco_weak_driver_buffer sg13g2_buf_4

# SRAM input slew guards: 90% of the macros' input limits (0.5952, 0.476
# and 0.38 ns at the slow, typical and fast corners), so that a reroute
# nearby leaves each pin within its limit.
set eco_macro_slew_guards {slow 0.535 typ 0.428 fast 0.342}

# SRAM output load guard: 95% of the macros' 64 fF limit at the slow corner
set eco_macro_load_guard  {slow 0.0608}

# Weak buffer load guard: a sg13g2_buf_1 whose extracted load at the slow
# corner is over 85% of its 0.3 pF limit becomes a sg13g2_buf_2, since the
# last round's reroute can add to it unseen (run D3: 306.7 fF at sign-off).
set eco_buffer_load_guard {slow sg13g2_buf_1 0.255 sg13g2_buf_2}

# The ECO's legalization sets no cell padding, so a new SRAM pin diode
# (flow/scripts/macro_diodes.tcl) takes a free site on that rule too.
set cell_padding          0
