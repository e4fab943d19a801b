# ============================================================================
# scan.tcl
# Scan flop replacement settings
# ============================================================================

# Plain flop master and its scan twin, by regular expression
set scan_twins {
    {^sg13g2_dfrbp_(\d)$}  {sg13g2_sdfrbp_\1}
    {^sg13g2_dfrbpq_(\d)$} {sg13g2_sdfrbpq_\1}
}
set scan_flop_pattern    {^sg13g2_sdfrbpq?_\d$}
set scan_enable_port      scan_en
set scan_chain_count      9
