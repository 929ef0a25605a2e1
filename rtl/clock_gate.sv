// ------------------------------------------------------------
// clock_gate.sv: integrated clock gate with test enable
// ------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

    // A test enable that is high when the clock rises passes that edge:
    // the gated clock is high through the high phase that follows. At a
    // rising edge the sampled clock is low.
    test_enable_passes_edge: assert property (@(posedge clk or negedge clk)
        !clk && test_enable |=> gated_clk);

endmodule
