// ============================================================================
// xip_async_fifo.sv
// Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module xip_async_fifo #(
    parameter int WIDTH       = 18,
    parameter int DEPTH_LOG2  = 3,
    parameter int SYNC_STAGES = 3
) (
    input  logic             scan_en,

    // Write side
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,

    // Read side
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int DEPTH = 2 ** DEPTH_LOG2;
    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    // The two top bits differ when the write pointer is a full lap ahead
    localparam logic [POINTER_BITS-1:0] FULL_PATTERN = {2'b11, {(POINTER_BITS - 2){1'b0}}};

    function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    logic [POINTER_BITS-1:0] wr_ptr_gray;
    logic [POINTER_BITS-1:0] rd_ptr_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [POINTER_BITS-1:0] wr_ptr_binary;
    logic [POINTER_BITS-1:0] wr_ptr_gray_next;
    logic [POINTER_BITS-1:0] rd_ptr_gray_wr;
    logic                    write_take;

    xip_sync #(
        .WIDTH       (POINTER_BITS),
        .STAGES      (SYNC_STAGES),
        .RESET_VALUE ('0)
    ) u_rd_ptr_sync (
        .clk      (wr_clk),
        .rst_n    (wr_rst_n),
        .async_in (rd_ptr_gray),
        .sync_out (rd_ptr_gray_wr)
    );

    assign wr_ptr_binary = gray_to_binary(wr_ptr_gray);
    assign wr_ptr_gray_next = binary_to_gray(wr_ptr_binary + 1'b1);
    assign wr_full = wr_clear || ((wr_ptr_gray ^ rd_ptr_gray_wr) == FULL_PATTERN);
    assign write_take = wr_en && !wr_full;

    // The clear zeroes the pointer while the read side is held in reset
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr_gray <= '0;
        end else if (wr_clear) begin
            wr_ptr_gray <= '0;
        end else if (write_take) begin
            wr_ptr_gray <= wr_ptr_gray_next;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Each entry has its own gated clock, so mem has one driving block per entry
    /* verilator lint_off MULTIDRIVEN */
    logic [DEPTH-1:0][WIDTH-1:0] mem;
    /* verilator lint_on MULTIDRIVEN */
    logic [DEPTH-1:0]            entry_clk;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_enable;

        assign entry_enable = write_take && (wr_ptr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));

        xip_clock_gate u_gate (
            .clk       (wr_clk),
            .enable    (entry_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            mem[i] <= wr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [POINTER_BITS-1:0] rd_ptr_binary;
    logic [POINTER_BITS-1:0] rd_ptr_gray_next;
    logic [POINTER_BITS-1:0] wr_ptr_gray_rd;
    logic                    read_take;

    xip_sync #(
        .WIDTH       (POINTER_BITS),
        .STAGES      (SYNC_STAGES),
        .RESET_VALUE ('0)
    ) u_wr_ptr_sync (
        .clk      (rd_clk),
        .rst_n    (rd_rst_n),
        .async_in (wr_ptr_gray),
        .sync_out (wr_ptr_gray_rd)
    );

    assign rd_ptr_binary = gray_to_binary(rd_ptr_gray);
    assign rd_ptr_gray_next = binary_to_gray(rd_ptr_binary + 1'b1);
    assign rd_empty = rd_clear || (rd_ptr_gray == wr_ptr_gray_rd);
    assign read_take = rd_en && !rd_empty;
    assign rd_data = mem[rd_ptr_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr_gray <= '0;
        end else if (rd_clear) begin
            rd_ptr_gray <= '0;
        end else if (read_take) begin
            rd_ptr_gray <= rd_ptr_gray_next;
        end
    end

endmodule
