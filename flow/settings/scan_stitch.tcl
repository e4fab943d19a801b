# ============================================================================
# scan_stitch.tcl
# Scan chain stitching settings
# ============================================================================

# Chains of each clock port. Chain k runs from scan_in[k] to scan_out[k].
set chain_clocks {
    clk     {0 1 2 3 4 5 6 7}
    phy_clk {8}
}
set scan_in_port          scan_in
set scan_out_port         scan_out

# Cells that a clock or the scan enable may pass from its port to a flop
set buffer_pattern        {^sg13g2_buf_\d+$}

# Buffer at each scan_in pin, like the flow's other input buffers
set port_buffer_cell      {sg13g2_buf_1 A X}

# Synchronizer flops by name. Their first stage is then found by its D cone.
set synchronizer_pattern  {\.stage}
