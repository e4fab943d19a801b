// ============================================================================
// xip_ahb_port.sv
// AHB-Lite read port with a two-entry stream buffer
// ============================================================================

module xip_ahb_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // AHB-Lite
    input  logic         hsel,
    input  logic [31:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // Configuration
    input  logic         buffer_clear,

    // Lookup requests
    output logic         demand_valid,
    output logic [31:2]  demand_addr,
    input  logic         demand_grant,
    output logic         ahead_valid,
    output logic [31:4]  ahead_addr,
    input  logic         ahead_grant,

    // L3 result, valid only for this port's lookups
    input  logic         result_valid,
    input  logic [1:0]   result_kind,
    input  logic         result_keep,
    input  logic [31:4]  result_bus_addr,
    input  logic         result_window_hit,
    input  logic         result_hit,
    input  logic [127:0] result_line,

    // Miss sequencer
    input  logic         fill_hit,
    input  logic [31:0]  fill_hit_word,
    input  logic         deliver,
    input  logic [31:0]  deliver_word,
    input  logic         fill_error,
    input  logic         reissue
);

    localparam logic [1:0] KIND_DEMAND = 2'd0;
    localparam logic [1:0] KIND_AHEAD  = 2'd1;

    typedef enum logic [1:0] {
        READY,
        LOOKUP,
        FILL,
        ERROR
    } state_t;

    state_t state;
    state_t state_next;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    logic        taken;
    logic        read_ok;
    logic        ready_taken;
    logic        read_taken;
    logic [31:4] ahead_target;

    // Only the word address and the NONSEQ or SEQ bit are used
    logic unused_inputs;

    assign unused_inputs = ^{haddr[1:0], htrans[0]};

    assign taken   = hsel && hready && htrans[1];
    assign read_ok = !hwrite && !hsize[2] && !(hsize[1] && hsize[0]);
    assign ready_taken = (state == READY) && taken;
    assign read_taken = ready_taken && read_ok;
    assign ahead_target = haddr[31:4] + 28'd1;

    // ------------------------------------------------------------------------
    // Stream buffer compare
    // ------------------------------------------------------------------------

    logic [1:0]         buffer_valid;
    logic [1:0][31:4]   buffer_tag;
    logic [1:0][127:0]  buffer_data;
    logic [1:0]         buffer_match;
    logic               buffer_hit;
    logic [1:0][3:0]    buffer_select;
    logic [31:0]        buffer_word;

    // A configuration change empties the buffer in the same cycle. The word
    // select is one-hot for each entry and word and carries the transfer
    // qualifiers, so that haddr drives few loads and each word one AND-OR.
    for (genvar e = 0; e < 2; e++) begin : g_compare
        assign buffer_match[e] = buffer_valid[e] && (buffer_tag[e] == haddr[31:4]) && !buffer_clear;

        for (genvar k = 0; k < 4; k++) begin : g_word
            assign buffer_select[e][k] = read_taken && buffer_match[e] && (haddr[3:2] == k);
        end
    end

    assign buffer_hit  = |buffer_match;
    assign buffer_word = (buffer_data[0][31:0]   & {32{buffer_select[0][0]}})
                       | (buffer_data[0][63:32]  & {32{buffer_select[0][1]}})
                       | (buffer_data[0][95:64]  & {32{buffer_select[0][2]}})
                       | (buffer_data[0][127:96] & {32{buffer_select[0][3]}})
                       | (buffer_data[1][31:0]   & {32{buffer_select[1][0]}})
                       | (buffer_data[1][63:32]  & {32{buffer_select[1][1]}})
                       | (buffer_data[1][95:64]  & {32{buffer_select[1][2]}})
                       | (buffer_data[1][127:96] & {32{buffer_select[1][3]}});

    // ------------------------------------------------------------------------
    // L3 result
    // ------------------------------------------------------------------------

    // A lookahead still in L3 serves an address phase that asks for it, so a
    // lookahead that lost one arbitration costs no wait state.
    logic        ahead_result;
    logic        demand_result;
    logic        bypass;
    logic        bypass_hit;
    logic [1:0]  result_word_select;
    logic        result_to_data;
    logic [3:0]  result_select;
    logic [31:0] result_word;

    assign ahead_result  = result_valid && (result_kind == KIND_AHEAD) && result_keep;
    assign demand_result = result_valid && (result_kind == KIND_DEMAND) && (state == LOOKUP);
    assign bypass        = ahead_result && (result_bus_addr[31:4] == haddr[31:4]);
    assign bypass_hit    = bypass && result_hit;

    // The line arrives last, so its word select is one-hot and carries the
    // gating, and the line passes one AND-OR on its way to hrdata. A buffer
    // hit on the same half-line ORs in the same word.
    assign result_word_select = (state == LOOKUP) ? demand_addr[3:2] : haddr[3:2];
    assign result_to_data = demand_result || (read_taken && bypass);

    for (genvar k = 0; k < 4; k++) begin : g_result_select
        assign result_select[k] = result_to_data && (result_word_select == k);
    end

    assign result_word = (result_line[31:0]   & {32{result_select[0]}})
                       | (result_line[63:32]  & {32{result_select[1]}})
                       | (result_line[95:64]  & {32{result_select[2]}})
                       | (result_line[127:96] & {32{result_select[3]}});

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------

    logic ahead_trigger;
    logic demand_start;

    always_comb begin
        state_next = state;
        demand_start = 1'b0;
        case (state)
            READY: begin
                if (taken) begin
                    if (!read_ok) begin
                        state_next = ERROR;
                    end else if (!buffer_hit && !bypass_hit) begin
                        state_next = LOOKUP;
                        demand_start = 1'b1;
                    end
                end
            end
            LOOKUP: begin
                if (demand_result) begin
                    if (!result_window_hit) begin
                        state_next = ERROR;
                    end else if (result_hit || fill_hit) begin
                        state_next = READY;
                    end else begin
                        state_next = FILL;
                    end
                end
            end
            FILL: begin
                if (deliver) begin
                    state_next = READY;
                end else if (fill_error) begin
                    state_next = ERROR;
                end else if (reissue) begin
                    state_next = LOOKUP;
                    demand_start = 1'b1;
                end
            end
            default: begin
                state_next = READY;
            end
        endcase
    end

    // The first word of a half-line looks up the next one. A lookahead of a
    // half-line that is already buffered only reloads it, which costs less
    // than a compare against the incremented address in the input path.
    assign ahead_trigger = read_taken && (haddr[3:2] == 2'd0);

    // ------------------------------------------------------------------------
    // Response registers
    // ------------------------------------------------------------------------

    logic [31:0] data_next;

    assign data_next = buffer_word
                     | result_word
                     | (fill_hit_word & {32{demand_result}})
                     | (deliver_word & {32{state == FILL}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= READY;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= 32'd0;
        end else begin
            state     <= state_next;
            hreadyout <= (state_next == READY);
            hresp     <= (state_next == ERROR) || (state == ERROR);
            hrdata    <= data_next;
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    logic address_clk;
    logic ahead_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            demand_valid <= 1'b0;
            ahead_valid  <= 1'b0;
        end else begin
            demand_valid <= demand_start || (demand_valid && !demand_grant);
            ahead_valid  <= !buffer_clear && (ahead_trigger || (ahead_valid && !ahead_grant));
        end
    end

    xip_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (ready_taken),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
        demand_addr <= haddr[31:2];
    end

    xip_clock_gate u_ahead_gate (
        .clk       (clk),
        .enable    (ahead_trigger),
        .scan_en   (scan_en),
        .gated_clk (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
        ahead_addr <= ahead_target;
    end

    // ------------------------------------------------------------------------
    // Stream buffer load
    // ------------------------------------------------------------------------

    // A half-line goes into the entry that already holds it, else into the
    // entry loaded longer ago.
    logic              load;
    logic [1:0]        load_match;
    logic              load_entry;
    logic [1:0]        load_enable;
    logic              older;
    logic [1:0]        buffer_clk;

    assign load = result_keep && result_hit && (ahead_result || demand_result);

    for (genvar e = 0; e < 2; e++) begin : g_load_match
        assign load_match[e] = buffer_valid[e] && (buffer_tag[e] == result_bus_addr[31:4]);
    end

    assign load_entry = load_match[0] ? 1'b0 : (load_match[1] ? 1'b1 : older);
    assign load_enable[0] = load && !load_entry;
    assign load_enable[1] = load && load_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 2'b00;
            older        <= 1'b0;
        end else if (buffer_clear) begin
            buffer_valid <= 2'b00;
        end else if (load) begin
            buffer_valid[load_entry] <= 1'b1;
            older <= !load_entry;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_buffer
        xip_clock_gate u_gate (
            .clk       (clk),
            .enable    (load_enable[e]),
            .scan_en   (scan_en),
            .gated_clk (buffer_clk[e])
        );

        logic [31:4]  tag;
        logic [127:0] data;

        always_ff @(posedge buffer_clk[e]) begin
            tag  <= result_bus_addr[31:4];
            data <= result_line;
        end

        assign buffer_tag[e]  = tag;
        assign buffer_data[e] = data;
    end

endmodule
