// ============================================================================
// awasa_xip.sv
// Decrypting execute-in-place flash cache, top level
// ============================================================================

module awasa_xip #(
    parameter int NUM_WINDOWS = 8
) (
    // Core clock, reset and test
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out,

    // Code bus port
    input  logic        ahbc_hsel,
    input  logic [31:0] ahbc_haddr,
    input  logic [1:0]  ahbc_htrans,
    input  logic        ahbc_hwrite,
    input  logic [2:0]  ahbc_hsize,
    input  logic        ahbc_hready,
    output logic        ahbc_hreadyout,
    output logic        ahbc_hresp,
    output logic [31:0] ahbc_hrdata,

    // System bus port
    input  logic        ahbs_hsel,
    input  logic [31:0] ahbs_haddr,
    input  logic [1:0]  ahbs_htrans,
    input  logic        ahbs_hwrite,
    input  logic [2:0]  ahbs_hsize,
    input  logic        ahbs_hready,
    output logic        ahbs_hreadyout,
    output logic        ahbs_hresp,
    output logic [31:0] ahbs_hrdata,

    // Configuration stream
    input  logic        cfg_valid,
    input  logic [31:0] cfg_data,
    output logic        cfg_ready,
    output logic        cfg_error,

    // Flash PHY clock and reset
    input  logic        phy_clk,
    input  logic        phy_rst_n,

    // Flash PHY interface
    input  logic [15:0] phy_rx_data,
    input  logic        phy_rx_valid,
    output logic        phy_cs_n,
    output logic [15:0] phy_tx_data,
    output logic        phy_tx_oe
);

endmodule
