# ============================================================================
# chip_grid.tcl
# Chip grid straps assumed at the block's supply pins
# ============================================================================

# TopMetal2 straps of the chip grid run east to west across the block, VDD
# and VSS alternating. Sizes in um, offsets from the die's south edge.
set chip_strap_layer      TopMetal2
set chip_strap_width      10.0
set chip_strap_pitch      150.0
set chip_vdd_offset       75.0
set chip_vss_offset       150.0
