// ------------------------------------------------------------
// gate_test_enable_tb.sv: top-level testbench with gate test-pin checks
// ------------------------------------------------------------

`timescale 1ns / 1ps

package gate_test_enable_state;

    // Reset synchronizer depth
    localparam int RELEASE_EDGES = 2;

    bit reset_held = 1'b0;
    bit functional = 1'b0;
    bit settled    = 1'b0;

endpackage

// Reset and scan pins of the top
module gate_test_enable_history (
    input logic clk,
    input logic rst_n,
    input logic scan_en,
    input logic scan_mode
);

    bit          reset_before   = 1'b0;
    int unsigned released_edges = 0;

    // Taken at the rising edge, where the bench's own changes have settled.
    // From a random start the synchronizer clears only at the first edge
    // with its reset low, so a reset counts as held from the second.
    always @(posedge clk) begin
        gate_test_enable_state::reset_held = !rst_n && reset_before;
        reset_before = !rst_n;
        gate_test_enable_state::functional = !scan_en && !scan_mode;
        gate_test_enable_state::settled    = rst_n && released_edges >= gate_test_enable_state::RELEASE_EDGES;
        if (!rst_n)
            released_edges = 0;
        else if (released_edges < gate_test_enable_state::RELEASE_EDGES)
            released_edges++;
    end

endmodule

// Test pin of one gate cell
module gate_test_enable_checker (
    input logic CLK,
    input logic SCE
);

    bit reported    = 1'b0;
    bit test_enable = 1'b0;

    // The pin is sampled before the edge acts and judged at the fall,
    // when the pins that the history took at the same edge are final
    always @(posedge CLK)
        test_enable = SCE;

    always @(negedge CLK) begin
        if (!reported && gate_test_enable_state::reset_held && !test_enable) begin
            reported = 1'b1;
            $error("BENCH FAIL test enable low with the reset held");
        end
        if (!reported && gate_test_enable_state::functional && gate_test_enable_state::settled && test_enable) begin
            reported = 1'b1;
            $error("BENCH FAIL test enable high in functional mode after the reset release");
        end
    end

endmodule

// The cell rather than the clock_gate wrapper is bound, because it keeps
// its name when the design is flattened
bind oneseg_sync gate_test_enable_history u_gate_test_enable_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
);

bind sg13g2_slgcp_1 gate_test_enable_checker u_gate_test_enable_checker (
    .CLK (CLK),
    .SCE (SCE)
);

module gate_test_enable_tb;

    oneseg_sync_tb bench ();

endmodule
