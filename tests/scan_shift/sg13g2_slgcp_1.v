// ============================================================================
// sg13g2_slgcp_1.v
// Clock gate model that read_liberty leaves out
// ============================================================================

// The Liberty gives the cell as a statetable, which read_liberty skips. The
// latch is open while CLK is low and holds GATE or SCE through the high phase.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
