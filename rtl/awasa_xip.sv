// ============================================================================
// awasa_xip.sv
// Decrypting execute-in-place flash cache, top level
// ============================================================================

module awasa_xip #(
    parameter int NUM_WINDOWS = 4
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

    // ------------------------------------------------------------------------
    // Reset status of the other domain
    // ------------------------------------------------------------------------

    logic phy_in_reset;
    logic core_in_reset;
    logic phy_alive;

    // The PHY reset is sampled by phy_clk before it crosses, so the crossing
    // starts at a register and not at the port with its 9 ns budget. The PHY
    // side's FIFO pointers are cleared by the sampled reset at a clock edge,
    // after the status has left, so the core sees the status first.
    xip_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_phy_rst_sample (
        .clk      (phy_clk),
        .rst_n    (1'b1),
        .async_in (phy_rst_n),
        .sync_out (phy_alive)
    );

    xip_reset_sync u_phy_rst_status (
        .clk            (clk),
        .rst_n          (rst_n),
        .other_rst_n    (phy_alive),
        .other_in_reset (phy_in_reset)
    );

    // Not reset by phy_rst_n: an asynchronous "core in reset" here would
    // clear the PHY side's pointers before the sampled PHY reset has left.
    xip_reset_sync u_core_rst_status (
        .clk            (phy_clk),
        .rst_n          (1'b1),
        .other_rst_n    (rst_n),
        .other_in_reset (core_in_reset)
    );

    // Scan chains are stitched after synthesis, test_mode has no use in RTL
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic [NUM_WINDOWS-1:0]       win_enable;
    logic [NUM_WINDOWS-1:0][3:0]  win_size;
    logic [NUM_WINDOWS-1:0][18:0] win_base;
    logic [NUM_WINDOWS-1:0][11:0] win_offset;
    logic [NUM_WINDOWS-1:0][1:0]  win_key;
    logic [3:0][127:0]            slot_key;
    logic [3:0][63:0]             slot_nonce;
    logic                         key_copy_ok;
    logic                         key_copy;
    logic [1:0]                   key_copy_slot;
    logic                         key_pending;
    logic [127:0]                 pending_key;
    logic [63:0]                  pending_nonce;
    logic                         prior_key_held;
    logic                         buffer_clear;
    logic                         flush_start;
    logic                         sweep_busy;

    xip_cfg_parser #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_cfg (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_data       (cfg_data),
        .cfg_ready      (cfg_ready),
        .cfg_error      (cfg_error),
        .win_enable     (win_enable),
        .win_size       (win_size),
        .win_base       (win_base),
        .win_offset     (win_offset),
        .win_key        (win_key),
        .slot_key       (slot_key),
        .slot_nonce     (slot_nonce),
        .aes_ready      (key_copy_ok),
        .key_copy       (key_copy),
        .key_copy_slot  (key_copy_slot),
        .key_pending    (key_pending),
        .pending_key    (pending_key),
        .pending_nonce  (pending_nonce),
        .prior_key_held (prior_key_held),
        .buffer_clear   (buffer_clear),
        .flush_start    (flush_start),
        .sweep_busy     (sweep_busy)
    );

    // ------------------------------------------------------------------------
    // AHB ports
    // ------------------------------------------------------------------------

    logic         c_demand_valid;
    logic [31:2]  c_demand_addr;
    logic         c_demand_grant;
    logic         c_ahead_valid;
    logic [31:4]  c_ahead_addr;
    logic         c_ahead_grant;
    logic         s_demand_valid;
    logic [31:2]  s_demand_addr;
    logic         s_demand_grant;
    logic         s_ahead_valid;
    logic [31:4]  s_ahead_addr;
    logic         s_ahead_grant;

    logic         result_valid;
    logic         result_port;
    logic [1:0]   result_kind;
    logic         result_keep;
    logic [31:2]  result_bus_addr;
    logic [24:2]  result_flash_addr;
    logic [1:0]   result_key_slot;
    logic         result_window_hit;
    logic         result_last_line;
    logic         result_hit;
    logic [3:0]   result_way_hit;
    logic [127:0] result_line;

    logic [1:0]       port_fill_hit;
    logic [1:0][31:0] port_fill_hit_word;
    logic [1:0]       port_deliver;
    logic [1:0][31:0] port_deliver_word;
    logic [1:0]       port_fill_error;
    logic [1:0]       port_reissue;

    xip_ahb_port u_ahbc (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .hsel              (ahbc_hsel),
        .haddr             (ahbc_haddr),
        .htrans            (ahbc_htrans),
        .hwrite            (ahbc_hwrite),
        .hsize             (ahbc_hsize),
        .hready            (ahbc_hready),
        .hreadyout         (ahbc_hreadyout),
        .hresp             (ahbc_hresp),
        .hrdata            (ahbc_hrdata),
        .buffer_clear      (buffer_clear),
        .demand_valid      (c_demand_valid),
        .demand_addr       (c_demand_addr),
        .demand_grant      (c_demand_grant),
        .ahead_valid       (c_ahead_valid),
        .ahead_addr        (c_ahead_addr),
        .ahead_grant       (c_ahead_grant),
        .result_valid      (result_valid && !result_port),
        .result_kind       (result_kind),
        .result_keep       (result_keep),
        .result_bus_addr   (result_bus_addr[31:4]),
        .result_window_hit (result_window_hit),
        .result_hit        (result_hit),
        .result_line       (result_line),
        .fill_hit          (port_fill_hit[0]),
        .fill_hit_word     (port_fill_hit_word[0]),
        .deliver           (port_deliver[0]),
        .deliver_word      (port_deliver_word[0]),
        .fill_error        (port_fill_error[0]),
        .reissue           (port_reissue[0])
    );

    xip_ahb_port u_ahbs (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .hsel              (ahbs_hsel),
        .haddr             (ahbs_haddr),
        .htrans            (ahbs_htrans),
        .hwrite            (ahbs_hwrite),
        .hsize             (ahbs_hsize),
        .hready            (ahbs_hready),
        .hreadyout         (ahbs_hreadyout),
        .hresp             (ahbs_hresp),
        .hrdata            (ahbs_hrdata),
        .buffer_clear      (buffer_clear),
        .demand_valid      (s_demand_valid),
        .demand_addr       (s_demand_addr),
        .demand_grant      (s_demand_grant),
        .ahead_valid       (s_ahead_valid),
        .ahead_addr        (s_ahead_addr),
        .ahead_grant       (s_ahead_grant),
        .result_valid      (result_valid && result_port),
        .result_kind       (result_kind),
        .result_keep       (result_keep),
        .result_bus_addr   (result_bus_addr[31:4]),
        .result_window_hit (result_window_hit),
        .result_hit        (result_hit),
        .result_line       (result_line),
        .fill_hit          (port_fill_hit[1]),
        .fill_hit_word     (port_fill_hit_word[1]),
        .deliver           (port_deliver[1]),
        .deliver_word      (port_deliver_word[1]),
        .fill_error        (port_fill_error[1]),
        .reissue           (port_reissue[1])
    );

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    logic [31:0]  map_addr;
    logic         map_hit;
    logic [24:0]  map_flash_addr;
    logic [1:0]   map_key_slot;
    logic         map_last_line;

    logic         probe_valid;
    logic [24:5]  probe_line;
    logic [1:0]   probe_key_slot;
    logic         probe_grant;
    logic         install_valid;
    logic [1:0]   install_step;
    logic [7:0]   install_set;
    logic [1:0]   install_way;
    logic [15:0]  install_tag;
    logic [63:0]  install_even;
    logic [63:0]  install_odd;
    logic         install_grant;

    xip_window_map #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_window_map (
        .bus_addr   (map_addr),
        .win_enable (win_enable),
        .win_size   (win_size),
        .win_base   (win_base),
        .win_offset (win_offset),
        .win_key    (win_key),
        .hit        (map_hit),
        .flash_addr (map_flash_addr),
        .key_slot   (map_key_slot),
        .last_line  (map_last_line)
    );

    xip_lookup u_lookup (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .c_demand_valid    (c_demand_valid),
        .c_demand_addr     (c_demand_addr),
        .c_ahead_valid     (c_ahead_valid),
        .c_ahead_addr      (c_ahead_addr),
        .c_demand_grant    (c_demand_grant),
        .c_ahead_grant     (c_ahead_grant),
        .s_demand_valid    (s_demand_valid),
        .s_demand_addr     (s_demand_addr),
        .s_ahead_valid     (s_ahead_valid),
        .s_ahead_addr      (s_ahead_addr),
        .s_demand_grant    (s_demand_grant),
        .s_ahead_grant     (s_ahead_grant),
        .probe_valid       (probe_valid),
        .probe_line        (probe_line),
        .probe_key_slot    (probe_key_slot),
        .probe_grant       (probe_grant),
        .install_valid     (install_valid),
        .install_step      (install_step),
        .install_set       (install_set),
        .install_way       (install_way),
        .install_tag       (install_tag),
        .install_even      (install_even),
        .install_odd       (install_odd),
        .install_grant     (install_grant),
        .flush_start       (flush_start),
        .buffer_clear      (buffer_clear),
        .sweep_busy        (sweep_busy),
        .map_addr          (map_addr),
        .map_hit           (map_hit),
        .map_flash_tag     (map_flash_addr[24:13]),
        .map_key_slot      (map_key_slot),
        .map_last_line     (map_last_line),
        .result_valid      (result_valid),
        .result_port       (result_port),
        .result_kind       (result_kind),
        .result_keep       (result_keep),
        .result_bus_addr   (result_bus_addr),
        .result_flash_addr (result_flash_addr),
        .result_key_slot   (result_key_slot),
        .result_window_hit (result_window_hit),
        .result_last_line  (result_last_line),
        .result_hit        (result_hit),
        .result_way_hit    (result_way_hit),
        .result_line       (result_line)
    );

    // ------------------------------------------------------------------------
    // Replacement
    // ------------------------------------------------------------------------

    logic         access_valid;
    logic [7:0]   access_set;
    logic [1:0]   access_way;
    logic         avoid_valid;
    logic [1:0]   avoid_way;
    logic [1:0]   victim_way;

    xip_plru u_plru (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .access_valid (access_valid),
        .access_set   (access_set),
        .access_way   (access_way),
        .query_set    (result_flash_addr[12:5]),
        .avoid_valid  (avoid_valid),
        .avoid_way    (avoid_way),
        .victim_way   (victim_way)
    );

    // ------------------------------------------------------------------------
    // Miss sequencer and AES engine
    // ------------------------------------------------------------------------

    logic         cmd_push;
    logic [26:0]  cmd_push_data;
    logic         cmd_full;
    logic         data_pop;
    logic         data_empty;
    logic [17:0]  data_head;
    logic         abort_toggle;
    logic [2:0]   abort_txn;
    logic         aes_start;
    logic         aes_clear;
    logic [127:0] aes_key;
    logic [63:0]  aes_nonce;
    logic [24:5]  aes_line;
    logic         aes_ready;
    logic         aes_done;
    logic [255:0] aes_keystream;

    xip_miss_seq u_miss_seq (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .phy_in_reset       (phy_in_reset),
        .flush_start        (flush_start),
        .buffer_clear       (buffer_clear),
        .result_valid       (result_valid),
        .result_port        (result_port),
        .result_kind        (result_kind),
        .result_keep        (result_keep),
        .result_flash_addr  (result_flash_addr),
        .result_key_slot    (result_key_slot),
        .result_window_hit  (result_window_hit),
        .result_last_line   (result_last_line),
        .result_hit         (result_hit),
        .result_way_hit     (result_way_hit[3:1]),
        .access_valid       (access_valid),
        .access_set         (access_set),
        .access_way         (access_way),
        .avoid_valid        (avoid_valid),
        .avoid_way          (avoid_way),
        .victim_way         (victim_way),
        .port_fill_hit      (port_fill_hit),
        .port_fill_hit_word (port_fill_hit_word),
        .port_deliver       (port_deliver),
        .port_deliver_word  (port_deliver_word),
        .port_fill_error    (port_fill_error),
        .port_reissue       (port_reissue),
        .probe_valid        (probe_valid),
        .probe_line         (probe_line),
        .probe_key_slot     (probe_key_slot),
        .probe_grant        (probe_grant),
        .install_valid      (install_valid),
        .install_step       (install_step),
        .install_set        (install_set),
        .install_way        (install_way),
        .install_tag        (install_tag),
        .install_even       (install_even),
        .install_odd        (install_odd),
        .install_grant      (install_grant),
        .cmd_push           (cmd_push),
        .cmd_data           (cmd_push_data),
        .cmd_full           (cmd_full),
        .data_pop           (data_pop),
        .data_empty         (data_empty),
        .data_entry         (data_head),
        .abort_toggle       (abort_toggle),
        .abort_txn          (abort_txn),
        .aes_start          (aes_start),
        .aes_clear          (aes_clear),
        .aes_key            (aes_key),
        .aes_nonce          (aes_nonce),
        .aes_line           (aes_line),
        .aes_ready          (aes_ready),
        .aes_done           (aes_done),
        .aes_keystream      (aes_keystream),
        .key_copy_ok        (key_copy_ok),
        .slot_key           (slot_key),
        .slot_nonce         (slot_nonce),
        .key_copy           (key_copy),
        .key_copy_slot      (key_copy_slot),
        .key_pending        (key_pending),
        .pending_key        (pending_key),
        .pending_nonce      (pending_nonce),
        .prior_key_held     (prior_key_held)
    );

    xip_aes_ctr u_aes (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (aes_start),
        .clear     (aes_clear),
        .key       (aes_key),
        .nonce     (aes_nonce),
        .line_addr (aes_line),
        .ready     (aes_ready),
        .done      (aes_done),
        .keystream (aes_keystream)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    logic         cmd_empty;
    logic [26:0]  cmd_head;
    logic         cmd_pop;
    logic         data_push;
    logic [17:0]  data_push_entry;
    logic         data_full_unused;

    // Command: transaction number, prefetch flag and critical word address
    xip_async_fifo #(
        .WIDTH      (27),
        .DEPTH_LOG2 (2)
    ) u_cmd_fifo (
        .scan_en  (scan_en),
        .wr_clk   (clk),
        .wr_rst_n (rst_n),
        .wr_clear (phy_in_reset),
        .wr_en    (cmd_push),
        .wr_data  (cmd_push_data),
        .wr_full  (cmd_full),
        .rd_clk   (phy_clk),
        .rd_rst_n (1'b1),
        .rd_clear (core_in_reset || !phy_alive),
        .rd_en    (cmd_pop),
        .rd_data  (cmd_head),
        .rd_empty (cmd_empty)
    );

    // Data: last mark, no-data mark and halfword
    xip_async_fifo #(
        .WIDTH      (18),
        .DEPTH_LOG2 (3)
    ) u_data_fifo (
        .scan_en  (scan_en),
        .wr_clk   (phy_clk),
        .wr_rst_n (1'b1),
        .wr_clear (core_in_reset || !phy_alive),
        .wr_en    (data_push),
        .wr_data  (data_push_entry),
        .wr_full  (data_full_unused),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (phy_in_reset),
        .rd_en    (data_pop),
        .rd_data  (data_head),
        .rd_empty (data_empty)
    );

    // ------------------------------------------------------------------------
    // Unused bits
    // ------------------------------------------------------------------------

    // Address bits below the line come from the bus, way 0 follows from the others
    logic unused_bits;

    assign unused_bits = ^{test_mode, scan_in, map_flash_addr[12:0], result_bus_addr[3:2], result_way_hit[0]};

    // ------------------------------------------------------------------------
    // Flash sequencer
    // ------------------------------------------------------------------------

    xip_flash_seq u_flash_seq (
        .phy_clk       (phy_clk),
        .phy_rst_n     (phy_rst_n),
        .scan_en       (scan_en),
        .core_in_reset (core_in_reset),
        .cmd_empty     (cmd_empty),
        .cmd_data      (cmd_head),
        .cmd_pop       (cmd_pop),
        .data_push     (data_push),
        .data_entry    (data_push_entry),
        .abort_toggle  (abort_toggle),
        .abort_txn     (abort_txn),
        .phy_cs_n      (phy_cs_n),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_oe     (phy_tx_oe),
        .phy_rx_data   (phy_rx_data),
        .phy_rx_valid  (phy_rx_valid)
    );

endmodule
