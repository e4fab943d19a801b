# ============================================================================
# awasa_xip_func.sdc
# Functional mode constraints of awasa_xip
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 8.333 [get_ports clk]
create_clock -name phy_clk -period 20.0  [get_ports phy_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks phy_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk phy_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The implementation flow sets flow_test_free and leaves both controls free,
# so that shift paths are timed and repaired together with functional ones.
if {!([info exists ::flow_test_free] && $::flow_test_free)} {
    # Test mode is low in operation. The block does not read test_mode and
    # has no reset bypass, so this case analysis changes no path: it only
    # states the port's value, and the chip releases both resets itself
    # (Awasa-XIP integration notes, section 4 Resets).
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off in operation, so every flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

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
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# code and system bus ports
set ahb_inputs  [get_ports {ahbc_hsel ahbc_haddr[*] ahbc_htrans[*] ahbc_hwrite ahbc_hsize[*] ahbc_hready
                            ahbs_hsel ahbs_haddr[*] ahbs_htrans[*] ahbs_hwrite ahbs_hsize[*] ahbs_hready}]
set ahb_outputs [get_ports {ahbc_hreadyout ahbc_hresp ahbc_hrdata[*]
                            ahbs_hreadyout ahbs_hresp ahbs_hrdata[*]}]
set_input_delay  {*}$core_edge -max 3.3 $ahb_inputs
set_input_delay  {*}$core_edge -min 0.0 $ahb_inputs
set_output_delay {*}$core_edge -max 3.3 $ahb_outputs
set_output_delay {*}$core_edge -min 0.0 $ahb_outputs

# configuration stream
set cfg_inputs  [get_ports {cfg_valid cfg_data[*]}]
set cfg_outputs [get_ports {cfg_ready cfg_error}]
set_input_delay  {*}$core_edge -max 4.2 $cfg_inputs
set_input_delay  {*}$core_edge -min 0.0 $cfg_inputs
set_output_delay {*}$core_edge -max 4.2 $cfg_outputs
set_output_delay {*}$core_edge -min 0.0 $cfg_outputs

# core reset, timed for recovery and removal
set_input_delay  {*}$core_edge -max 3.3 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0.0 [get_ports rst_n]

# test controls and scan chains 0 to 7
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 3.3 $core_test_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max 3.3 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# PHY clock interfaces
# ----------------------------------------------------------------------------
set phy_edge [at_mean_arrival phy_clk]

# flash PHY interface and the PHY reset, timed for recovery and removal
set phy_inputs  [get_ports {phy_rst_n phy_rx_data[*] phy_rx_valid}]
set phy_outputs [get_ports {phy_cs_n phy_tx_data[*] phy_tx_oe}]
set_input_delay  {*}$phy_edge -max 9.0 $phy_inputs
set_input_delay  {*}$phy_edge -min 0.0 $phy_inputs
set_output_delay {*}$phy_edge -max 9.0 $phy_outputs
set_output_delay {*}$phy_edge -min 0.0 $phy_outputs

# scan chain 8
set_input_delay  {*}$phy_edge -max 3.3 [get_ports {scan_in[8]}]
set_input_delay  {*}$phy_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$phy_edge -max 3.3 [get_ports {scan_out[8]}]
set_output_delay {*}$phy_edge -min 0.0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous and meet only at synchronizers, Gray-coded FIFO
# pointers and FIFO entries qualified by them. Each crossing is bounded to one
# core period so that no pointer bit or held word outruns its qualifier, and
# its hold check has no meaning between unrelated edges.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks phy_clk]
# Same bound from the PHY side.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks is cut, the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks phy_clk]
# Hold between the asynchronous clocks is cut, the bound above stays.
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks clk]

# The data FIFO write pointer must reach the first flop of its synchronizer
# within 3 ns, which sets the miss latency. Only the pointer enters that
# synchronizer from phy_clk, and only its first stage, so the bound is written
# from the clock (synthesis may merge the top Gray bit into the binary count).
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_pins u_data_fifo.u_wr_ptr_sync.stage*/D]
