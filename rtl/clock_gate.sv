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

    // A test enable that is high through the low phase before a rising
    // edge passes that edge: the gated clock is high through the high
    // phase after it. Judged at the falling edge on sampled values, where
    // $past gives the test enable of the preceding falling edge.
    test_enable_passes_edge: assert property (@(negedge clk) $past(test_enable) |-> gated_clk);

endmodule
