// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v   Clock gate cell model for the formal proofs
// ----------------------------------------------------------------------------

// The kit's model is built on a UDP latch, which Yosys cannot read. This
// model keeps its function: GATE or SCE is latched while CLK is low, and
// GCLK is CLK and the latched enable.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
