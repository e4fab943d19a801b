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
