// ============================================================================
// xip_flash_seq.sv
// Flash read sequencer in the PHY clock domain
// ============================================================================

module xip_flash_seq (
    input  logic        phy_clk,
    input  logic        phy_rst_n,
    input  logic        scan_en,
    input  logic        core_in_reset,

    // Command FIFO read side
    input  logic        cmd_empty,
    input  logic [26:0] cmd_data,
    output logic        cmd_pop,

    // Data FIFO write side
    output logic        data_push,
    output logic [17:0] data_entry,

    // Abort request from the core domain
    input  logic        abort_toggle,
    input  logic [2:0]  abort_txn,

    // Flash PHY pins
    output logic        phy_cs_n,
    output logic [15:0] phy_tx_data,
    output logic        phy_tx_oe,
    input  logic [15:0] phy_rx_data,
    input  logic        phy_rx_valid
);

    localparam logic [15:0] READ_COMMAND = 16'hEE11;

    // Values of count before the edge they name, edge 1 being the first low edge of phy_cs_n
    localparam logic [5:0] ADDRESS_HIGH_COUNT = 6'd1;
    localparam logic [5:0] ADDRESS_LOW_COUNT  = 6'd2;
    localparam logic [5:0] DUMMY_COUNT        = 6'd3;
    localparam logic [5:0] FIRST_DATA_COUNT   = 6'd14;
    localparam logic [5:0] LAST_SELECT_COUNT  = 6'd29;
    localparam logic [5:0] FINAL_COUNT        = 6'd33;
    localparam logic [5:0] DISCARD_EDGES      = 6'd6;

    typedef enum logic [1:0] {
        IDLE   = 2'd0,
        ACTIVE = 2'd1,
        DRAIN  = 2'd2
    } state_t;

    state_t      state;
    logic [5:0]  count;
    logic [3:0]  halfwords;
    logic [2:0]  txn;
    logic        prefetch;
    logic [24:2] address;
    logic        pending_valid;
    logic [2:0]  pending_txn;

    logic [2:0]  cmd_txn;
    logic        cmd_prefetch;

    assign cmd_txn = cmd_data[26:24];
    assign cmd_prefetch = cmd_data[23];

    // ------------------------------------------------------------------------
    // Abort request
    // ------------------------------------------------------------------------

    logic abort_toggle_sync;
    logic abort_toggle_seen;
    logic abort_armed;
    logic abort_request;

    xip_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_abort_sync (
        .clk      (phy_clk),
        .rst_n    (phy_rst_n),
        .async_in (abort_toggle),
        .sync_out (abort_toggle_sync)
    );

    // After phy_rst_n the synchronizer restarts from 0 while the core may hold
    // its toggle high. Changes are ignored until the core reset status, which
    // restarts with it, has been low for a cycle, so that this first step is
    // not taken as an abort. A core reset alone leaves the flag set.
    always_ff @(posedge phy_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            abort_toggle_seen <= 1'b0;
            abort_armed       <= 1'b0;
        end else begin
            abort_toggle_seen <= abort_toggle_sync;
            if (!core_in_reset) begin
                abort_armed <= 1'b1;
            end
        end
    end

    assign abort_request = (abort_toggle_sync != abort_toggle_seen) && !core_in_reset && abort_armed;

    // ------------------------------------------------------------------------
    // Transaction control
    // ------------------------------------------------------------------------

    logic start;
    logic start_aborted;
    logic launch;
    logic abort_now;
    logic halfword_in;
    logic complete;
    logic timeout;
    logic drain_done;
    logic push_halfword;
    logic push_nodata;

    assign start = (state == IDLE) && !core_in_reset && !cmd_empty;
    assign start_aborted = start && pending_valid && (pending_txn == cmd_txn) && cmd_prefetch;
    assign launch = start && !start_aborted;
    assign abort_now = (state == ACTIVE) && !core_in_reset && pending_valid && (pending_txn == txn) && prefetch;
    assign halfword_in = (state == ACTIVE) && (count >= FIRST_DATA_COUNT) && phy_rx_valid && !abort_now && !core_in_reset;
    assign complete = halfword_in && (halfwords == 4'd15);
    assign timeout = (state == ACTIVE) && (count == FINAL_COUNT) && !complete && !abort_now && !core_in_reset;
    assign drain_done = (state == DRAIN) && (count == DISCARD_EDGES) && !core_in_reset;

    always_ff @(posedge phy_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            state     <= IDLE;
            count     <= '0;
            halfwords <= '0;
        end else if (core_in_reset) begin
            state     <= IDLE;
            count     <= '0;
            halfwords <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        state     <= ACTIVE;
                        count     <= 6'd1;
                        halfwords <= '0;
                    end
                end
                ACTIVE: begin
                    if (abort_now) begin
                        state <= DRAIN;
                        count <= '0;
                    end else if (complete || timeout) begin
                        state <= IDLE;
                    end else begin
                        count <= count + 6'd1;
                        if (halfword_in) begin
                            halfwords <= halfwords + 4'd1;
                        end
                    end
                end
                DRAIN: begin
                    if (drain_done) begin
                        state <= IDLE;
                    end else begin
                        count <= count + 6'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Pending abort, honoured for a prefetch with its number
    always_ff @(posedge phy_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            pending_valid <= 1'b0;
            pending_txn   <= '0;
        end else if (core_in_reset) begin
            pending_valid <= 1'b0;
        end else if (abort_request) begin
            pending_valid <= 1'b1;
            pending_txn   <= abort_txn;
        end else if (abort_now || start_aborted) begin
            pending_valid <= 1'b0;
        end else if (launch && (pending_txn != cmd_txn)) begin
            pending_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    logic command_clk;

    xip_clock_gate u_command_gate (
        .clk       (phy_clk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            txn      <= '0;
            prefetch <= 1'b0;
            address  <= '0;
        end else begin
            txn      <= cmd_txn;
            prefetch <= cmd_prefetch;
            address  <= cmd_data[22:0];
        end
    end

    // ------------------------------------------------------------------------
    // Flash pins
    // ------------------------------------------------------------------------

    always_ff @(posedge phy_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            phy_cs_n    <= 1'b1;
            phy_tx_data <= '0;
            phy_tx_oe   <= 1'b0;
        end else if (core_in_reset || abort_now) begin
            phy_cs_n    <= 1'b1;
            phy_tx_data <= '0;
            phy_tx_oe   <= 1'b0;
        end else if (launch) begin
            phy_cs_n    <= 1'b0;
            phy_tx_data <= READ_COMMAND;
            phy_tx_oe   <= 1'b1;
        end else if (state == ACTIVE) begin
            case (count)
                ADDRESS_HIGH_COUNT: begin
                    phy_tx_data <= {7'd0, address[24:16]};
                end
                ADDRESS_LOW_COUNT: begin
                    phy_tx_data <= {address[15:2], 2'b00};
                end
                DUMMY_COUNT: begin
                    phy_tx_data <= '0;
                    phy_tx_oe   <= 1'b0;
                end
                LAST_SELECT_COUNT: begin
                    phy_cs_n <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Commands and data entries
    // ------------------------------------------------------------------------

    // A halfword at the final edge that is not the 16th gives way to the no-data entry
    assign push_halfword = halfword_in && !timeout;
    assign push_nodata = start_aborted || timeout || drain_done;

    assign cmd_pop = !cmd_empty && (core_in_reset || (state == IDLE));
    assign data_push = push_halfword || push_nodata;
    assign data_entry = push_nodata ? {2'b11, 16'h0000} : {complete, 1'b0, phy_rx_data};

endmodule
