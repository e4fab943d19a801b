// ============================================================================
// xip_aes_ctr.sv
// AES-128 counter-mode keystream for one cache line
// ============================================================================

module xip_aes_ctr (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         clear,
    input  logic [127:0] key,
    input  logic [63:0]  nonce,
    input  logic [24:5]  line_addr,
    output logic         ready,
    output logic         done,
    output logic [255:0] keystream
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic       busy;
    logic       block;
    logic [3:0] round;
    logic       load;
    logic       last_round;
    logic       take;
    logic       busy_next;
    logic       block_next;
    logic [3:0] round_next;
    logic       done_next;

    assign ready = !busy;
    assign take = start && ready && !clear;

    // Round 0 is the load cycle of a block, rounds 1 to 10 follow it
    always_comb begin
        busy_next = busy;
        block_next = block;
        round_next = round;
        done_next = done;
        if (clear) begin
            busy_next = 1'b0;
            block_next = 1'b0;
            round_next = 4'd0;
            done_next = 1'b0;
        end else if (take) begin
            busy_next = 1'b1;
            block_next = 1'b0;
            round_next = 4'd1;
            done_next = 1'b0;
        end else if (busy) begin
            if (load) begin
                block_next = 1'b1;
                round_next = 4'd1;
            end else if (last_round) begin
                round_next = 4'd0;
                busy_next = !block;
                done_next = block;
            end else begin
                round_next = round + 4'd1;
            end
        end
    end

    // The round decodes are registered because each one selects a whole bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            block      <= 1'b0;
            round      <= 4'd0;
            load       <= 1'b1;
            last_round <= 1'b0;
            done       <= 1'b0;
        end else begin
            busy       <= busy_next;
            block      <= block_next;
            round      <= round_next;
            load       <= (round_next == 4'd0);
            last_round <= (round_next == 4'd10);
            done       <= done_next;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic datapath_enable;
    logic buffer_enable;
    logic state_clk;
    logic round_key_clk;
    logic buffer_clk;

    assign datapath_enable = take || busy;
    assign buffer_enable = busy && load;

    xip_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (datapath_enable),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    xip_clock_gate u_round_key_gate (
        .clk       (clk),
        .enable    (datapath_enable),
        .scan_en   (scan_en),
        .gated_clk (round_key_clk)
    );

    xip_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (buffer_enable),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    // ------------------------------------------------------------------------
    // Key step
    // ------------------------------------------------------------------------

    logic [127:0] round_key;
    logic [7:0]   rcon;
    logic [31:0]  key_word [4];
    logic [31:0]  sub_word;
    logic [31:0]  next_word [4];
    logic [127:0] next_key;

    always_comb begin
        case (round)
            4'd1:    rcon = 8'h01;
            4'd2:    rcon = 8'h02;
            4'd3:    rcon = 8'h04;
            4'd4:    rcon = 8'h08;
            4'd5:    rcon = 8'h10;
            4'd6:    rcon = 8'h20;
            4'd7:    rcon = 8'h40;
            4'd8:    rcon = 8'h80;
            4'd9:    rcon = 8'h1b;
            4'd10:   rcon = 8'h36;
            default: rcon = 8'h00;
        endcase
    end

    assign key_word[0] = round_key[127:96];
    assign key_word[1] = round_key[95:64];
    assign key_word[2] = round_key[63:32];
    assign key_word[3] = round_key[31:0];

    // SubWord of RotWord of the last word
    xip_aes_sbox u_key_sbox_0 (.in(key_word[3][23:16]), .out(sub_word[31:24]));
    xip_aes_sbox u_key_sbox_1 (.in(key_word[3][15:8]),  .out(sub_word[23:16]));
    xip_aes_sbox u_key_sbox_2 (.in(key_word[3][7:0]),   .out(sub_word[15:8]));
    xip_aes_sbox u_key_sbox_3 (.in(key_word[3][31:24]), .out(sub_word[7:0]));

    assign next_word[0] = key_word[0] ^ sub_word ^ {rcon, 24'h000000};
    assign next_word[1] = key_word[1] ^ next_word[0];
    assign next_word[2] = key_word[2] ^ next_word[1];
    assign next_word[3] = key_word[3] ^ next_word[2];
    assign next_key = {next_word[0], next_word[1], next_word[2], next_word[3]};

    // Reset so that synthesis cannot merge this bank into the S-box ROM read ports and duplicate it
    always_ff @(posedge round_key_clk or negedge rst_n) begin
        if (!rst_n) begin
            round_key <= '0;
        end else if (load) begin
            round_key <= key;
        end else begin
            round_key <= next_key;
        end
    end

    // ------------------------------------------------------------------------
    // Round
    // ------------------------------------------------------------------------

    logic [127:0] state;
    logic [7:0]   sub_bytes [16];
    logic [7:0]   shifted [16];
    logic [7:0]   mixed [16];
    logic [127:0] round_out;
    logic [127:0] counter;

    function automatic logic [7:0] xtime(input logic [7:0] value);
        return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    endfunction

    // Byte n of the state is row n % 4, column n / 4
    for (genvar n = 0; n < 16; n++) begin : g_byte
        xip_aes_sbox u_sbox (.in(state[127-8*n -: 8]), .out(sub_bytes[n]));
        assign shifted[n] = sub_bytes[(4 * ((n / 4 + n % 4) % 4) + n % 4)];
    end

    for (genvar c = 0; c < 4; c++) begin : g_column
        assign mixed[4*c]   = xtime(shifted[4*c]) ^ xtime(shifted[4*c+1]) ^ shifted[4*c+1] ^ shifted[4*c+2] ^ shifted[4*c+3];
        assign mixed[4*c+1] = shifted[4*c] ^ xtime(shifted[4*c+1]) ^ xtime(shifted[4*c+2]) ^ shifted[4*c+2] ^ shifted[4*c+3];
        assign mixed[4*c+2] = shifted[4*c] ^ shifted[4*c+1] ^ xtime(shifted[4*c+2]) ^ xtime(shifted[4*c+3]) ^ shifted[4*c+3];
        assign mixed[4*c+3] = xtime(shifted[4*c]) ^ shifted[4*c] ^ shifted[4*c+1] ^ shifted[4*c+2] ^ xtime(shifted[4*c+3]);
    end

    // MixColumns is skipped in round 10
    for (genvar n = 0; n < 16; n++) begin : g_add_key
        assign round_out[127-8*n -: 8] = (last_round ? shifted[n] : mixed[n]) ^ next_key[127-8*n -: 8];
    end

    // The busy flag doubles as the block index, low at the start and high at the load of block 1
    assign counter = {nonce, 43'd0, line_addr, busy};

    // Reset for the same reason as the round key
    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
        end else if (load) begin
            state <= counter ^ key;
        end else begin
            state <= round_out;
        end
    end

    // ------------------------------------------------------------------------
    // Keystream
    // ------------------------------------------------------------------------

    logic [127:0] first_block;

    // Block 0 moves out of the state at the load of block 1, block 1 stays in the state
    always_ff @(posedge buffer_clk) begin
        first_block <= state;
    end

    for (genvar j = 0; j < 16; j++) begin : g_keystream
        assign keystream[8*j +: 8]       = first_block[127-8*j -: 8];
        assign keystream[128 + 8*j +: 8] = state[127-8*j -: 8];
    end

endmodule
