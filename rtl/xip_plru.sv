// ============================================================================
// xip_plru.sv
// Tree pseudo-LRU replacement state of 256 sets
// ============================================================================

module xip_plru (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    // Access, applied at the next edge
    input  logic       access_valid,
    input  logic [7:0] access_set,
    input  logic [1:0] access_way,

    // Victim of a set
    input  logic [7:0] query_set,
    input  logic       avoid_valid,
    input  logic [1:0] avoid_way,
    output logic [1:0] victim_way
);

    // ------------------------------------------------------------------------
    // Tree update
    // ------------------------------------------------------------------------

    // Bit 0 picks the way pair, bit 1 the way in pair 0, bit 2 in pair 1.
    // An access points every bit on its path away from its way.
    function automatic logic [2:0] touch(input logic [2:0] tree, input logic [1:0] way);
        logic [2:0] result;
        result = tree;
        result[0] = !way[1];
        if (way[1]) begin
            result[2] = !way[0];
        end else begin
            result[1] = !way[0];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Tree rows
    // ------------------------------------------------------------------------

    // Rows are clocked by groups of 16 sets, each through its own gate
    logic [255:0][2:0] tree_q;
    logic [2:0]        access_row;
    logic [2:0]        access_next;
    logic [15:0]       group_clk;

    assign access_row  = tree_q[access_set];
    assign access_next = touch(access_row, access_way);

    for (genvar g = 0; g < 16; g++) begin : g_group
        xip_clock_gate u_gate (
            .clk       (clk),
            .enable    (access_valid && (access_set[7:4] == g)),
            .scan_en   (scan_en),
            .gated_clk (group_clk[g])
        );

        logic [15:0][2:0] rows;

        always_ff @(posedge group_clk[g] or negedge rst_n) begin
            if (!rst_n) begin
                rows <= '0;
            end else begin
                rows[access_set[3:0]] <= access_next;
            end
        end

        assign tree_q[16*g +: 16] = rows;
    end

    // ------------------------------------------------------------------------
    // Victim
    // ------------------------------------------------------------------------

    // The access still being applied is taken into account for its own set
    logic [2:0] query_row;
    logic [1:0] tree_victim;

    always_comb begin
        if (access_valid && (access_set == query_set)) begin
            query_row = access_next;
        end else begin
            query_row = tree_q[query_set];
        end
    end

    assign tree_victim = query_row[0] ? {1'b1, query_row[2]} : {1'b0, query_row[1]};

    // The other queued fill of the set keeps its way, so take the sibling
    assign victim_way = (avoid_valid && (tree_victim == avoid_way)) ? {tree_victim[1], !tree_victim[0]} : tree_victim;

endmodule
