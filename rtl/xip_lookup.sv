// ============================================================================
// xip_lookup.sv
// Arbiter, cache arrays, tag check and way select
// ============================================================================

module xip_lookup (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Code port requests
    input  logic         c_demand_valid,
    input  logic [31:2]  c_demand_addr,
    input  logic         c_ahead_valid,
    input  logic [31:4]  c_ahead_addr,
    output logic         c_demand_grant,
    output logic         c_ahead_grant,

    // System port requests
    input  logic         s_demand_valid,
    input  logic [31:2]  s_demand_addr,
    input  logic         s_ahead_valid,
    input  logic [31:4]  s_ahead_addr,
    output logic         s_demand_grant,
    output logic         s_ahead_grant,

    // Prefetch probe
    input  logic         probe_valid,
    input  logic [24:5]  probe_line,
    input  logic [1:0]   probe_key_slot,
    output logic         probe_grant,

    // Line install
    input  logic         install_valid,
    input  logic [1:0]   install_step,
    input  logic [7:0]   install_set,
    input  logic [1:0]   install_way,
    input  logic [15:0]  install_tag,
    input  logic [63:0]  install_even,
    input  logic [63:0]  install_odd,
    output logic         install_grant,

    // Configuration
    input  logic         flush_start,
    input  logic         buffer_clear,
    output logic         sweep_busy,

    // Window map of the granted address
    output logic [31:0]  map_addr,
    input  logic         map_hit,
    input  logic [24:13] map_flash_tag,
    input  logic [1:0]   map_key_slot,
    input  logic         map_last_line,

    // L3 result
    output logic         result_valid,
    output logic         result_port,
    output logic [1:0]   result_kind,
    output logic         result_keep,
    output logic [31:2]  result_bus_addr,
    output logic [24:2]  result_flash_addr,
    output logic [1:0]   result_key_slot,
    output logic         result_window_hit,
    output logic         result_last_line,
    output logic         result_hit,
    output logic [3:0]   result_way_hit,
    output logic [127:0] result_line
);

    localparam logic [1:0] KIND_DEMAND = 2'd0;
    localparam logic [1:0] KIND_AHEAD  = 2'd1;
    localparam logic [1:0] KIND_PROBE  = 2'd2;

    localparam logic [1:0] STEP_TAG_INVALID = 2'd0;
    localparam logic [1:0] STEP_HALF_0      = 2'd1;
    localparam logic [1:0] STEP_HALF_1      = 2'd2;
    localparam logic [1:0] STEP_TAG_VALID   = 2'd3;

    // ------------------------------------------------------------------------
    // Tag sweep
    // ------------------------------------------------------------------------

    // The sweep flag comes out of reset set, so that every tag is written
    // invalid before the first lookup.
    logic [7:0] sweep_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_set  <= 8'd0;
        end else if (flush_start) begin
            sweep_busy <= 1'b1;
            sweep_set  <= 8'd0;
        end else if (sweep_busy) begin
            sweep_set <= sweep_set + 8'd1;
            if (sweep_set == 8'd255) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // L1 arbitration
    // ------------------------------------------------------------------------

    logic c_request;
    logic s_request;
    logic port_request;
    logic c_grant;
    logic s_grant;
    logic port_grant;
    logic lookup_grant;
    logic system_first;

    assign c_request = c_demand_valid || c_ahead_valid;
    assign s_request = s_demand_valid || s_ahead_valid;
    assign port_request = c_request || s_request;

    assign c_grant = !sweep_busy && c_request && (!s_request || !system_first);
    assign s_grant = !sweep_busy && s_request && (!c_request || system_first);
    assign port_grant = c_grant || s_grant;

    // Each port offers its demand ahead of its own lookahead
    assign c_demand_grant = c_grant && c_demand_valid;
    assign c_ahead_grant  = c_grant && !c_demand_valid;
    assign s_demand_grant = s_grant && s_demand_valid;
    assign s_ahead_grant  = s_grant && !s_demand_valid;

    // Installs and probes take only cycles with no port request
    assign install_grant = !sweep_busy && !port_request && install_valid;
    assign probe_grant   = !sweep_busy && !port_request && !install_valid && probe_valid;
    assign lookup_grant  = port_grant || probe_grant;

    // The port that lost a conflict wins the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            system_first <= 1'b0;
        end else if (c_grant && s_request) begin
            system_first <= 1'b1;
        end else if (s_grant && c_request) begin
            system_first <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // L1 granted address and window map
    // ------------------------------------------------------------------------

    logic [31:2] c_addr;
    logic [31:2] s_addr;
    logic [31:2] port_addr;

    assign c_addr = c_demand_valid ? c_demand_addr : {c_ahead_addr, 2'b00};
    assign s_addr = s_demand_valid ? s_demand_addr : {s_ahead_addr, 2'b00};
    assign port_addr = s_grant ? s_addr : c_addr;
    assign map_addr = {port_addr, 2'b00};

    // ------------------------------------------------------------------------
    // L1 array control
    // ------------------------------------------------------------------------

    logic [7:0]  read_set;
    logic        read_half;
    logic        install_tag_write;
    logic        install_data_write;
    logic        tag_enable;
    logic        tag_write;
    logic [7:0]  tag_addr;
    logic [63:0] tag_wdata;
    logic [63:0] tag_wmask;
    logic [15:0] install_tag_entry;
    logic [3:0]  data_enable;
    logic        data_write;
    logic [8:0]  data_addr;

    assign read_set  = port_grant ? port_addr[12:5] : probe_line[12:5];
    assign read_half = port_addr[4];

    assign install_tag_write  = install_grant && ((install_step == STEP_TAG_INVALID) || (install_step == STEP_TAG_VALID));
    assign install_data_write = install_grant && ((install_step == STEP_HALF_0) || (install_step == STEP_HALF_1));

    // Tag macro
    assign install_tag_entry = (install_step == STEP_TAG_VALID) ? install_tag : 16'd0;
    assign tag_enable = sweep_busy || lookup_grant || install_tag_write;
    assign tag_write  = sweep_busy || install_tag_write;

    always_comb begin
        if (sweep_busy) begin
            tag_addr  = sweep_set;
            tag_wdata = 64'd0;
            tag_wmask = {64{1'b1}};
        end else if (install_grant) begin
            // The mask is written out per way: synthesis read a variable
            // part-select write here as a different mask.
            tag_addr  = install_set;
            tag_wdata = {4{install_tag_entry}};
            tag_wmask = {{16{install_way == 2'd3}},
                         {16{install_way == 2'd2}},
                         {16{install_way == 2'd1}},
                         {16{install_way == 2'd0}}};
        end else begin
            tag_addr  = read_set;
            tag_wdata = 64'd0;
            tag_wmask = 64'd0;
        end
    end

    // Data macros, both of a way together
    for (genvar w = 0; w < 4; w++) begin : g_data_enable
        assign data_enable[w] = port_grant || (install_data_write && (install_way == w));
    end

    assign data_write = install_data_write;
    assign data_addr  = install_grant ? {install_set, install_step == STEP_HALF_1} : {read_set, read_half};

    // ------------------------------------------------------------------------
    // Arrays
    // ------------------------------------------------------------------------

    logic [63:0] tag_rdata;
    logic [3:0][63:0] even_rdata;
    logic [3:0][63:0] odd_rdata;

    xip_sram_256x64 u_tag (
        .clk    (clk),
        .enable (tag_enable),
        .write  (tag_write),
        .addr   (tag_addr),
        .wdata  (tag_wdata),
        .wmask  (tag_wmask),
        .rdata  (tag_rdata)
    );

    xip_sram_512x64 u_data_w0_even (
        .clk    (clk),
        .enable (data_enable[0]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_even),
        .wmask  ({64{1'b1}}),
        .rdata  (even_rdata[0])
    );

    xip_sram_512x64 u_data_w0_odd (
        .clk    (clk),
        .enable (data_enable[0]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_odd),
        .wmask  ({64{1'b1}}),
        .rdata  (odd_rdata[0])
    );

    xip_sram_512x64 u_data_w1_even (
        .clk    (clk),
        .enable (data_enable[1]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_even),
        .wmask  ({64{1'b1}}),
        .rdata  (even_rdata[1])
    );

    xip_sram_512x64 u_data_w1_odd (
        .clk    (clk),
        .enable (data_enable[1]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_odd),
        .wmask  ({64{1'b1}}),
        .rdata  (odd_rdata[1])
    );

    xip_sram_512x64 u_data_w2_even (
        .clk    (clk),
        .enable (data_enable[2]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_even),
        .wmask  ({64{1'b1}}),
        .rdata  (even_rdata[2])
    );

    xip_sram_512x64 u_data_w2_odd (
        .clk    (clk),
        .enable (data_enable[2]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_odd),
        .wmask  ({64{1'b1}}),
        .rdata  (odd_rdata[2])
    );

    xip_sram_512x64 u_data_w3_even (
        .clk    (clk),
        .enable (data_enable[3]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_even),
        .wmask  ({64{1'b1}}),
        .rdata  (even_rdata[3])
    );

    xip_sram_512x64 u_data_w3_odd (
        .clk    (clk),
        .enable (data_enable[3]),
        .write  (data_write),
        .addr   (data_addr),
        .wdata  (install_odd),
        .wmask  ({64{1'b1}}),
        .rdata  (odd_rdata[3])
    );

    // ------------------------------------------------------------------------
    // L2 request registers
    // ------------------------------------------------------------------------

    logic        l2_valid;
    logic        l2_data_read;
    logic        l2_keep;
    logic        l2_port;
    logic [1:0]  l2_kind;
    logic [31:2] l2_bus_addr;
    logic [24:13] l2_flash_tag;
    logic [1:0]  l2_key_slot;
    logic        l2_window_hit;
    logic        l2_last_line;
    logic        l2_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l2_valid      <= 1'b0;
            l2_data_read  <= 1'b0;
            l2_keep       <= 1'b0;
            l2_window_hit <= 1'b0;
        end else begin
            l2_valid      <= lookup_grant;
            l2_data_read  <= port_grant;
            l2_keep       <= !buffer_clear;
            l2_window_hit <= port_grant ? map_hit : 1'b1;
        end
    end

    xip_clock_gate u_l2_gate (
        .clk       (clk),
        .enable    (lookup_grant),
        .scan_en   (scan_en),
        .gated_clk (l2_clk)
    );

    // A probe carries its set in the bus address field
    always_ff @(posedge l2_clk) begin
        if (port_grant) begin
            l2_port      <= s_grant;
            l2_kind      <= (s_grant ? s_demand_valid : c_demand_valid) ? KIND_DEMAND : KIND_AHEAD;
            l2_bus_addr  <= port_addr;
            l2_flash_tag <= map_flash_tag;
            l2_key_slot  <= map_key_slot;
            l2_last_line <= map_last_line;
        end else begin
            l2_port      <= 1'b0;
            l2_kind      <= KIND_PROBE;
            l2_bus_addr  <= {19'd0, probe_line[12:5], 3'd0};
            l2_flash_tag <= probe_line[24:13];
            l2_key_slot  <= probe_key_slot;
            l2_last_line <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // L3 request registers
    // ------------------------------------------------------------------------

    logic        l3_valid;
    logic        l3_compare;
    logic        l3_keep;
    logic        l3_port;
    logic [1:0]  l3_kind;
    logic [31:2] l3_bus_addr;
    logic [24:13] l3_flash_tag;
    logic [1:0]  l3_key_slot;
    logic        l3_window_hit;
    logic        l3_last_line;
    logic [15:0] l3_expected;
    logic [14:0] l2_tag_fields;
    logic        l3_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l3_valid      <= 1'b0;
            l3_compare    <= 1'b0;
            l3_keep       <= 1'b0;
            l3_window_hit <= 1'b0;
        end else begin
            l3_valid      <= l2_valid;
            l3_compare    <= l2_valid && l2_window_hit;
            l3_keep       <= l2_keep && !buffer_clear;
            l3_window_hit <= l2_window_hit;
        end
    end

    xip_clock_gate u_l3_gate (
        .clk       (clk),
        .enable    (l2_valid),
        .scan_en   (scan_en),
        .gated_clk (l3_clk)
    );

    // The tag entry that hits, parity included, so that L3 needs one compare.
    // It has its own register beside the tag macro.
    assign l2_tag_fields = {1'b1, l2_key_slot, l2_flash_tag};

    always_ff @(posedge l3_clk) begin
        l3_expected  <= {^l2_tag_fields, l2_tag_fields};
        l3_port      <= l2_port;
        l3_kind      <= l2_kind;
        l3_bus_addr  <= l2_bus_addr;
        l3_flash_tag <= l2_flash_tag;
        l3_key_slot  <= l2_key_slot;
        l3_last_line <= l2_last_line;
    end

    // ------------------------------------------------------------------------
    // Array output registers
    // ------------------------------------------------------------------------

    // One clock gate beside each macro, so that each bank and its gate are
    // placed in that macro's pin channel.
    logic [63:0] tag_q;
    logic [3:0][63:0] even_q;
    logic [3:0][63:0] odd_q;
    logic        tag_out_clk;
    logic [3:0]  even_out_clk;
    logic [3:0]  odd_out_clk;

    xip_clock_gate u_tag_out_gate (
        .clk       (clk),
        .enable    (l2_valid),
        .scan_en   (scan_en),
        .gated_clk (tag_out_clk)
    );

    always_ff @(posedge tag_out_clk) begin
        tag_q <= tag_rdata;
    end

    for (genvar w = 0; w < 4; w++) begin : g_data_out
        xip_clock_gate u_even_gate (
            .clk       (clk),
            .enable    (l2_data_read),
            .scan_en   (scan_en),
            .gated_clk (even_out_clk[w])
        );

        xip_clock_gate u_odd_gate (
            .clk       (clk),
            .enable    (l2_data_read),
            .scan_en   (scan_en),
            .gated_clk (odd_out_clk[w])
        );

        logic [63:0] even_word;
        logic [63:0] odd_word;

        always_ff @(posedge even_out_clk[w]) begin
            even_word <= even_rdata[w];
        end

        always_ff @(posedge odd_out_clk[w]) begin
            odd_word <= odd_rdata[w];
        end

        assign even_q[w] = even_word;
        assign odd_q[w]  = odd_word;
    end

    // ------------------------------------------------------------------------
    // L3 parity and tag compare
    // ------------------------------------------------------------------------

    // Tag entry: parity, valid, key slot, flash address bits 24 to 13. An
    // entry equal to the expected one is valid, has even parity and matches.
    logic [3:0] way_hit;

    for (genvar w = 0; w < 4; w++) begin : g_compare
        assign way_hit[w] = l3_compare && (tag_q[16*w +: 16] == l3_expected);
    end

    // ------------------------------------------------------------------------
    // L3 way select
    // ------------------------------------------------------------------------

    // Each word is gated by its way's hit next to its macro and ORed with
    // the other macro of its pin channel, so 64 bits leave each channel.
    logic [63:0] even_upper;
    logic [63:0] even_lower;
    logic [63:0] odd_upper;
    logic [63:0] odd_lower;

    assign even_upper = (even_q[0] & {64{way_hit[0]}}) | (even_q[1] & {64{way_hit[1]}});
    assign even_lower = (even_q[2] & {64{way_hit[2]}}) | (even_q[3] & {64{way_hit[3]}});
    assign odd_upper  = (odd_q[0] & {64{way_hit[0]}}) | (odd_q[1] & {64{way_hit[1]}});
    assign odd_lower  = (odd_q[2] & {64{way_hit[2]}}) | (odd_q[3] & {64{way_hit[3]}});

    assign result_line = {odd_upper | odd_lower, even_upper | even_lower};

    // ------------------------------------------------------------------------
    // L3 result
    // ------------------------------------------------------------------------

    assign result_valid      = l3_valid;
    assign result_port       = l3_port;
    assign result_kind       = l3_kind;
    assign result_keep       = l3_keep && !buffer_clear;
    assign result_bus_addr   = l3_bus_addr;
    assign result_flash_addr = {l3_flash_tag, l3_bus_addr[12:2]};
    assign result_key_slot   = l3_key_slot;
    assign result_window_hit = l3_window_hit;
    assign result_last_line  = l3_last_line;
    assign result_way_hit    = way_hit;
    assign result_hit        = |way_hit;

endmodule
