// ============================================================================
// xip_cfg_parser.sv
// Configuration packet parser, windows and key slots
// ============================================================================

module xip_cfg_parser #(
    parameter int NUM_WINDOWS = 8
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         cfg_valid,
    input  logic [31:0]                  cfg_data,
    output logic                         cfg_ready,
    output logic                         cfg_error,

    // Window registers
    output logic [NUM_WINDOWS-1:0]       win_enable,
    output logic [NUM_WINDOWS-1:0][3:0]  win_size,
    output logic [NUM_WINDOWS-1:0][18:0] win_base,
    output logic [NUM_WINDOWS-1:0][11:0] win_offset,
    output logic [NUM_WINDOWS-1:0][1:0]  win_key,

    // Key slots
    output logic [3:0][127:0]            slot_key,
    output logic [3:0][63:0]             slot_nonce,
    input  logic                         aes_ready,
    output logic                         key_copy,
    output logic [1:0]                   key_copy_slot,
    output logic                         key_pending,
    output logic [127:0]                 pending_key,
    output logic [63:0]                  pending_nonce,
    input  logic                         prior_key_held,

    // Cache control
    output logic                         buffer_clear,
    output logic                         flush_start,
    input  logic                         sweep_busy
);

    localparam logic [3:0]  OPCODE_WINDOW     = 4'd1;
    localparam logic [3:0]  OPCODE_KEY        = 4'd2;
    localparam logic [3:0]  OPCODE_FLUSH      = 4'd3;
    localparam logic [7:0]  WINDOW_LENGTH     = 8'd2;
    localparam logic [7:0]  KEY_LENGTH        = 8'd6;
    localparam logic [3:0]  MAX_SIZE_CODE     = 4'd12;
    localparam logic [31:0] WINDOW_WORD0_USED = 32'hFFFF_E0BF;
    localparam logic [31:0] WINDOW_WORD1_USED = 32'h01FF_E000;

    // Address bits from bit 13 up that fall inside a window of the given size code
    function automatic logic [18:0] low_mask(input logic [3:0] size_code);
        logic [18:0] mask;
        for (int i = 0; i < 19; i++) begin
            mask[i] = (i < int'(size_code));
        end
        return mask;
    endfunction

    typedef enum logic [2:0] {
        SWEEP_START   = 3'd0,
        SWEEP_WAIT    = 3'd1,
        HEADER        = 3'd2,
        PAYLOAD       = 3'd3,
        WINDOW_COMMIT = 3'd4,
        WINDOW_SETTLE = 3'd5,
        KEY_WAIT      = 3'd6
    } state_t;

    state_t     state;
    state_t     state_next;
    logic [7:0] remaining;
    logic [2:0] word;
    logic       malformed;
    logic       window_packet;
    logic [3:0] index;

    logic [5:0][31:0] staging;

    logic take;

    assign take = cfg_valid && cfg_ready;

    // ------------------------------------------------------------------------
    // Header and payload checks
    // ------------------------------------------------------------------------

    logic [3:0]  header_opcode;
    logic [3:0]  header_index;
    logic [7:0]  header_length;
    logic        header_ok;
    logic [11:0] staged_mask;
    logic        word0_ok;
    logic        word1_ok;
    logic        word_ok;
    logic        malformed_next;
    logic        last_word;

    assign header_opcode = cfg_data[31:28];
    assign header_index = cfg_data[27:24];
    assign header_length = cfg_data[23:16];

    always_comb begin
        case (header_opcode)
            OPCODE_WINDOW: begin
                header_ok = (header_length == WINDOW_LENGTH) && (32'(header_index) < NUM_WINDOWS);
            end
            OPCODE_KEY: begin
                header_ok = (header_length == KEY_LENGTH) && (header_index < 4'd4);
            end
            OPCODE_FLUSH: begin
                header_ok = (header_length == 8'd0) && (header_index == 4'd0);
            end
            default: begin
                header_ok = 1'b0;
            end
        endcase
        if (cfg_data[15:0] != 16'd0) begin
            header_ok = 1'b0;
        end
    end

    assign word0_ok = ((cfg_data & ~WINDOW_WORD0_USED) == 32'd0) && (cfg_data[3:0] <= MAX_SIZE_CODE) && ((cfg_data[31:13] & low_mask(cfg_data[3:0])) == 19'd0);
    assign staged_mask = 12'(low_mask(staging[0][3:0]));
    assign word1_ok = ((cfg_data & ~WINDOW_WORD1_USED) == 32'd0) && ((cfg_data[24:13] & staged_mask) == 12'd0);
    assign word_ok = !window_packet || ((word == 3'd0) ? word0_ok : word1_ok);
    assign malformed_next = malformed || !word_ok;
    assign last_word = (remaining == 8'd1);

    // ------------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------------

    logic error_next;
    logic flush_next;
    logic clear_next;

    always_comb begin
        state_next = state;
        error_next = 1'b0;
        flush_next = 1'b0;
        clear_next = 1'b0;
        case (state)
            SWEEP_START: begin
                if (sweep_busy) begin
                    state_next = SWEEP_WAIT;
                end
            end
            SWEEP_WAIT: begin
                if (!sweep_busy) begin
                    state_next = HEADER;
                end
            end
            HEADER: begin
                if (take) begin
                    if (header_length != 8'd0) begin
                        state_next = PAYLOAD;
                    end else if (header_ok) begin
                        state_next = SWEEP_START;
                        flush_next = 1'b1;
                        clear_next = 1'b1;
                    end else begin
                        error_next = 1'b1;
                    end
                end
            end
            PAYLOAD: begin
                if (take && last_word) begin
                    if (malformed_next) begin
                        state_next = HEADER;
                        error_next = 1'b1;
                    end else if (window_packet) begin
                        state_next = WINDOW_COMMIT;
                    end else begin
                        state_next = KEY_WAIT;
                    end
                end
            end
            // A window is written from the staging register one cycle after
            // its last word, and no word is taken until the stream buffers
            // have been cleared behind it
            WINDOW_COMMIT: begin
                state_next = WINDOW_SETTLE;
                clear_next = 1'b1;
            end
            WINDOW_SETTLE: begin
                state_next = HEADER;
            end
            KEY_WAIT: begin
                if (aes_ready) begin
                    state_next = SWEEP_START;
                    flush_next = 1'b1;
                    clear_next = 1'b1;
                end
            end
            default: begin
                state_next = SWEEP_START;
            end
        endcase
    end

    // The first state waits for the sweep that follows every release of rst_n
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= SWEEP_START;
            cfg_ready    <= 1'b0;
            cfg_error    <= 1'b0;
            flush_start  <= 1'b0;
            buffer_clear <= 1'b0;
        end else begin
            state        <= state_next;
            cfg_ready    <= ((state_next == HEADER) || (state_next == PAYLOAD)) && !sweep_busy && !key_pending;
            cfg_error    <= error_next;
            flush_start  <= flush_next;
            buffer_clear <= clear_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining     <= '0;
            word          <= '0;
            malformed     <= 1'b0;
            window_packet <= 1'b0;
            index         <= '0;
        end else if (take && (state == HEADER)) begin
            remaining     <= header_length;
            word          <= '0;
            malformed     <= !header_ok;
            window_packet <= (header_opcode == OPCODE_WINDOW);
            index         <= header_index;
        end else if (take && (state == PAYLOAD)) begin
            remaining <= remaining - 8'd1;
            malformed <= malformed_next;
            word      <= word + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Staging register
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 6; i++) begin : g_staging
        logic        word_enable;
        logic        word_clk;
        logic [31:0] value;

        assign word_enable = take && (state == PAYLOAD) && (word == 3'(i));

        xip_clock_gate u_gate (
            .clk       (clk),
            .enable    (word_enable),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
            value <= cfg_data;
        end

        assign staging[i] = value;
    end

    // ------------------------------------------------------------------------
    // Window registers
    // ------------------------------------------------------------------------

    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
        logic        window_enable;
        logic        window_clk;
        logic        enable_bit;
        logic [3:0]  size_code;
        logic [18:0] base;
        logic [11:0] offset;
        logic [1:0]  key;

        assign window_enable = (state == WINDOW_COMMIT) && (index == 4'(w));

        xip_clock_gate u_gate (
            .clk       (clk),
            .enable    (window_enable),
            .scan_en   (scan_en),
            .gated_clk (window_clk)
        );

        always_ff @(posedge window_clk or negedge rst_n) begin
            if (!rst_n) begin
                enable_bit <= 1'b0;
                size_code  <= '0;
                base       <= '0;
                offset     <= '0;
                key        <= '0;
            end else begin
                enable_bit <= staging[0][7];
                size_code  <= staging[0][3:0];
                base       <= staging[0][31:13];
                offset     <= staging[1][24:13];
                key        <= staging[0][5:4];
            end
        end

        assign win_enable[w] = enable_bit;
        assign win_size[w] = size_code;
        assign win_base[w] = base;
        assign win_offset[w] = offset;
        assign win_key[w] = key;
    end

    // ------------------------------------------------------------------------
    // Key slots
    // ------------------------------------------------------------------------

    // A key is copied only while the AES engine is idle, so no line mixes two
    // keys. From the copy on, fills take the new key from the staging
    // register. The slot itself is written once no fill that must keep the
    // old key still waits for its keystream, again while the engine is idle,
    // since it reads the key at both blocks' loads. No header is taken before.
    logic key_write;

    assign key_copy = (state == KEY_WAIT) && aes_ready;
    assign key_copy_slot = index[1:0];
    assign key_write = key_pending && !prior_key_held && aes_ready;
    assign pending_key = {staging[0], staging[1], staging[2], staging[3]};
    assign pending_nonce = {staging[4], staging[5]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            key_pending <= 1'b0;
        end else if (key_copy) begin
            key_pending <= 1'b1;
        end else if (key_write) begin
            key_pending <= 1'b0;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic         slot_enable;
        logic         slot_clk;
        logic [127:0] key;
        logic [63:0]  nonce;

        assign slot_enable = key_write && (index == 4'(s));

        xip_clock_gate u_gate (
            .clk       (clk),
            .enable    (slot_enable),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                key   <= '0;
                nonce <= '0;
            end else begin
                key   <= pending_key;
                nonce <= pending_nonce;
            end
        end

        assign slot_key[s] = key;
        assign slot_nonce[s] = nonce;
    end

endmodule
