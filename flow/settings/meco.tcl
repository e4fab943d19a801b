# ============================================================================
# meco.tcl
# Metal-only ECO settings
# ============================================================================

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Liberty's fanout limit, which every net must still meet after the patch
set meco_max_loads           8

# Buffers that an input port or the reset may pass to reach its loads
set meco_port_buffers        {^sg13g2_buf_\d+$}

# Rounds of spare choice: the second takes the spares chosen for each
# cell's neighbours into account
set meco_choice_passes       3

# Grid squares, in um, in which the Metal2 wiring over spare outputs is
# looked up
set meco_access_square       10

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The changed nets are routed up to Metal4, so that Metal5 and TopMetal1,
# with the supply stripes, keep their masks.
set meco_top_layer           Metal4
set meco_antenna_rounds      3

# More access points on each pin than the router's default, because the held
# wiring around a rerouted pin rules out some of them
set meco_min_access_points   6

# A held net that the router meets in a violation with a changed net cannot
# give way (run D3: two Metal2 spacing faults against a held neighbour of
# the rerouted reset leaf). Such neighbours are released and every changed
# and released net is routed again, for at most this many rounds, and at
# most this many neighbours in all.
set meco_release_rounds      2
set meco_release_limit       8
