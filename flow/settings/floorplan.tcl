# ============================================================================
# floorplan.tcl
# Outline, macro, pin and track settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Outline for 56% utilization at RTL freeze, derived in the plan (section 13)
set die_width             2317.5
set die_height            1545.0
set core_inset            10.0
set utilization_target    56.0
set utilization_tolerance 2.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Distances in um from the core edges and between macros. Columns sit flush
# with the west and east core edges.
set tag_floor             60.0
set tag_channel           80.0
set pair_channel          100.0
set pair_gap              20.0
set macro_halo            4.0
set macro_tolerance       0.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each group is a side, a regular expression on the port name, and the span
# along that side as fractions of the die width. Every port must fall in
# exactly one group.
set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set pin_depth             1.0
set pin_groups {
    north {^ahbc_}                                                          0.24 0.40
    north {^(cfg_|clk$|rst_n$|test_mode$|scan_en$|scan_(in|out)\[[0-7]\]$)}  0.41 0.59
    north {^ahbs_}                                                          0.60 0.76
    south {^(phy_|scan_(in|out)\[8\]$)}                                     0.06 0.30
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Tracks on Metal1 to Metal5 follow the cell grid (site width and a ninth of
# the row height) instead of the kit's default pitches. TopMetal1 keeps the
# kit's offset and pitch, and TopMetal2 gets no tracks.
set track_pitch_x         0.48
set track_pitch_y         0.42
set topmetal1_tracks      {1.46 2.28}
