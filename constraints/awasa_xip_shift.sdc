# ============================================================================
# awasa_xip_shift.sdc
# Scan shift mode constraints of awasa_xip
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The chip's test controller drives one test clock onto both clock pins, so
# the two clocks share a waveform and are timed together in this mode.
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name phy_clk -period 40.0 [get_ports phy_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks phy_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk phy_clk}]

# The integration notes let the test clock reach phy_clk 0 to 0.43 ns after
# clk at the pins. The late end is added to the crossings that it shortens,
# hold into phy_clk and setup into clk.
set_clock_uncertainty -hold  0.48 -from [get_clocks clk]     -to [get_clocks phy_clk]
set_clock_uncertainty -setup 0.68 -from [get_clocks phy_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The chip's test controller holds test_mode high during test. The block
# does not read it, and its reset synchronizers stay in the chains.
set_case_analysis 1 [get_ports test_mode]
# The core reset is held released during shift, since every flop's
# asynchronous clear would empty the chains. Its paths, the functional
# crossing into the PHY-side reset status among them, have no meaning here.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set core_inputs  [get_ports {ahbc_hsel ahbc_haddr[*] ahbc_htrans[*] ahbc_hwrite ahbc_hsize[*] ahbc_hready
                             ahbs_hsel ahbs_haddr[*] ahbs_htrans[*] ahbs_hwrite ahbs_hsize[*] ahbs_hready
                             cfg_valid cfg_data[*] rst_n test_mode scan_en
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ahbc_hreadyout ahbc_hresp ahbc_hrdata[*]
                             ahbs_hreadyout ahbs_hresp ahbs_hrdata[*]
                             cfg_ready cfg_error
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# PHY clock interfaces
# ----------------------------------------------------------------------------
set phy_edge [at_mean_arrival phy_clk]

set phy_inputs  [get_ports {phy_rst_n phy_rx_data[*] phy_rx_valid scan_in[8]}]
set phy_outputs [get_ports {phy_cs_n phy_tx_data[*] phy_tx_oe scan_out[8]}]
set_input_delay  {*}$phy_edge -max 10.0 $phy_inputs
set_input_delay  {*}$phy_edge -min 0.0  $phy_inputs
set_output_delay {*}$phy_edge -max 10.0 $phy_outputs
set_output_delay {*}$phy_edge -min 0.0  $phy_outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is timed against clk at every scan flop and clock gate of both
# domains, in shift (high) and in capture (low).
