// ------------------------------------------------------------
// complex_multiplier.sv: pipelined 18x18 complex product
// ------------------------------------------------------------

module complex_multiplier (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               test_enable,

    input  logic               start,
    input  logic               conjugate,
    input  logic               fine_shift,
    input  logic signed [17:0] a_re,
    input  logic signed [17:0] a_im,
    input  logic signed [17:0] b_re,
    input  logic signed [17:0] b_im,

    output logic signed [17:0] result_re,
    output logic signed [17:0] result_im
);

    // ------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------

    logic               operand_valid;
    logic               operand_conjugate;
    logic               operand_fine;
    logic signed [17:0] held_a_re;
    logic signed [17:0] held_a_im;
    logic signed [17:0] held_b_re;
    logic signed [17:0] held_b_im;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= start;
        end
    end

    logic operand_clock;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        operand_conjugate <= conjugate;
        operand_fine      <= fine_shift;
        held_a_re         <= a_re;
        held_a_im         <= a_im;
        held_b_re         <= b_re;
        held_b_im         <= b_im;
    end

    // ------------------------------------------------------------
    // Real products
    // ------------------------------------------------------------

    logic               product_valid;
    logic               product_conjugate;
    logic               product_fine;
    logic signed [35:0] product_rr;
    logic signed [35:0] product_ii;
    logic signed [35:0] product_ri;
    logic signed [35:0] product_ir;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    logic product_clock;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product_conjugate <= operand_conjugate;
        product_fine      <= operand_fine;
        product_rr        <= held_a_re * held_b_re;
        product_ii        <= held_a_im * held_b_im;
        product_ri        <= held_a_re * held_b_im;
        product_ir        <= held_a_im * held_b_re;
    end

    // ------------------------------------------------------------
    // Sums, rounding and saturation
    // ------------------------------------------------------------

    function automatic logic signed [17:0] round_saturate(input logic signed [36:0] value,
                                                          input logic            fine);
        logic signed [37:0] rounded;
        logic signed [37:0] shifted;
        if (fine) begin
            rounded = 38'(value) + 38'sd2048 - 38'(value < 0);
            shifted = rounded >>> 12;
        end else begin
            rounded = 38'(value) + 38'sd32768 - 38'(value < 0);
            shifted = rounded >>> 16;
        end
        if (shifted > 38'sd131071) begin
            return 18'sd131071;
        end else if (shifted < -38'sd131072) begin
            return -18'sd131072;
        end
        return shifted[17:0];
    endfunction

    logic signed [36:0] sum_re;
    logic signed [36:0] sum_im;

    assign sum_re = product_conjugate ? 37'(product_rr) + 37'(product_ii) : 37'(product_rr) - 37'(product_ii);
    assign sum_im = product_conjugate ? 37'(product_ri) - 37'(product_ir) : 37'(product_ri) + 37'(product_ir);

    logic result_clock;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_re <= round_saturate(sum_re, product_fine);
        result_im <= round_saturate(sum_im, product_fine);
    end

endmodule
