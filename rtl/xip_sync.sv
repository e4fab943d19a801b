// ============================================================================
// xip_sync.sv
// Multi-flop synchronizer for one bit or a Gray code
// ============================================================================

module xip_sync #(
    parameter int          WIDTH       = 1,
    parameter int          STAGES      = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < STAGES; i++) begin
                stage[i] <= RESET_VALUE;
            end
        end else begin
            stage[0] <= async_in;
            for (int i = 1; i < STAGES; i++) begin
                stage[i] <= stage[i-1];
            end
        end
    end

    assign sync_out = stage[STAGES-1];

endmodule
