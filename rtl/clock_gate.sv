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

    // A test enable that stays high from one falling edge to the next
    // passes the rising edge between them: the gated clock is high when
    // the clock falls. An edge at which the test enable changes, such as
    // a scan-mode reset released at a falling edge, is not judged.
    test_enable_passes_edge: assert property (@(negedge clk)
        $past(test_enable) && test_enable |-> gated_clk);

    // Enable and test enable both low at a rising edge keep the gated
    // clock low until the clock falls. The property is clocked on both
    // edges, so !clk marks a rising edge and the next tick is the fall
    // after it. The gated clock is sampled just before the fall, so a pulse
    // that ends inside the high phase is not seen. An edge with either
    // enable unknown is not judged, and an enable changed in the rising
    // edge's own time step ahead of the clock would reach the latch but
    // not the property.
    closed_gate_holds_edge: assert property (@(edge clk)
        !clk && !enable && !test_enable |=> !gated_clk);

endmodule
