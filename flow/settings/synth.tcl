# ============================================================================
# synth.tcl
# Synthesis settings
# ============================================================================

# ABC maps for least delay. On the first full RTL, abc -D 8333 with its own
# script left the worst core path 0.10 ns short before placement, and this
# script 1.14 ns to spare, for 1.5 times the cells (mostly buffers, which the
# floorplan stage removes).
set abc_script       flow/scripts/abc_delay.script

# Driver and load that ABC assumes at module ports
set abc_driver       sg13g2_buf_4
set abc_load_ff      6.0
