# ============================================================================
# pdn.tcl
# Power grid settings
# ============================================================================

# Stripe sizes in um. The Metal5 pitch of six rows stays below the 38.8 um
# run of the SRAMs' VDD! pins less one stripe width, so that every SRAM gets
# at least one VDD stripe across its periphery supply. VDD and VSS stripes
# stand three rows apart.
set row_height            3.78
set rail_width            0.44
set metal5_width          2.0
set metal5_pitch          [expr {6 * $row_height}]
set metal5_spacing        [expr {3 * $row_height - $metal5_width}]
set topmetal1_width       5.0
set topmetal1_pitch       60.0
set topmetal1_offset      20.0
