// ============================================================================
// xip_reset_sync.sv
// Reset status of the other clock domain
// ============================================================================

// The other domain's reset is sampled as data and used as a synchronous clear,
// so that no flop of this domain is cleared asynchronously while its clock
// runs. Both stages start at "in reset" when this domain is reset.
module xip_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic other_rst_n,
    output logic other_in_reset
);

    xip_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (~other_rst_n),
        .sync_out (other_in_reset)
    );

endmodule
