// ============================================================================
// xip_window_map.sv
// Address window match and flash remap
// ============================================================================

module xip_window_map #(
    parameter int NUM_WINDOWS = 8
) (
    input  logic [31:0]                  bus_addr,
    input  logic [NUM_WINDOWS-1:0]       win_enable,
    input  logic [NUM_WINDOWS-1:0][3:0]  win_size,
    input  logic [NUM_WINDOWS-1:0][18:0] win_base,
    input  logic [NUM_WINDOWS-1:0][11:0] win_offset,
    input  logic [NUM_WINDOWS-1:0][1:0]  win_key,
    output logic                         hit,
    output logic [24:0]                  flash_addr,
    output logic [1:0]                   key_slot,
    output logic                         last_line
);

    // Bus address bits 31 to 13 that fall inside a window of the given size code
    function automatic logic [18:0] low_mask(input logic [3:0] size_code);
        logic [18:0] mask;
        for (int i = 0; i < 19; i++) begin
            mask[i] = (i < int'(size_code));
        end
        return mask;
    endfunction

    logic [18:0] block;

    assign block = bus_addr[31:13];

    // ------------------------------------------------------------------------
    // Match and remap of each window
    // ------------------------------------------------------------------------

    logic [NUM_WINDOWS-1:0]       match;
    logic [NUM_WINDOWS-1:0]       first;
    logic [NUM_WINDOWS-1:0][11:0] remapped;
    logic [NUM_WINDOWS-1:0]       at_end;

    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
        logic [18:0] low_bits;

        assign low_bits = low_mask(win_size[w]);
        assign match[w] = win_enable[w] && (((block ^ win_base[w]) & ~low_bits) == 19'd0);
        assign remapped[w] = win_offset[w] | (block[11:0] & low_bits[11:0]);
        assign at_end[w] = ((block & low_bits) == low_bits);

        if (w == 0) begin : g_lowest
            assign first[w] = match[w];
        end else begin : g_higher
            assign first[w] = match[w] && (match[w-1:0] == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Lowest matching window
    // ------------------------------------------------------------------------

    logic [11:0] block_out;
    logic [1:0]  key_out;
    logic        end_out;

    always_comb begin
        block_out = '0;
        key_out   = '0;
        end_out   = 1'b0;
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            block_out = block_out | (remapped[w] & {12{first[w]}});
            key_out   = key_out | (win_key[w] & {2{first[w]}});
            end_out   = end_out | (at_end[w] && first[w]);
        end
    end

    assign hit = (match != '0);
    assign flash_addr = {block_out, bus_addr[12:0]};
    assign key_slot = key_out;
    assign last_line = end_out && (bus_addr[12:5] == 8'hFF);

endmodule
