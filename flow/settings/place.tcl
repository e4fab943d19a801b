# ============================================================================
# place.tcl
# Placement and repair settings
# ============================================================================

set place_density         0.60
set cell_padding          1
set timing_driven         1
set routability_driven    1
set setup_margin          0.0
set repair_tns_percent    100

# Global routing on the placed design, for the congestion estimate
set congestion_iterations 50
