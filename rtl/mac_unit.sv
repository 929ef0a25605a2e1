// ------------------------------------------------------------
// mac_unit.sv: pipelined 18x18 multiply-accumulate
// ------------------------------------------------------------

module mac_unit (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               test_enable,

    input  logic               start,
    input  logic               accumulate,
    input  logic               subtract,
    input  logic signed [17:0] operand_a,
    input  logic signed [17:0] operand_b,

    output logic signed [47:0] accumulator
);

    // ------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------

    logic               operand_valid;
    logic               operand_accumulate;
    logic               operand_subtract;
    logic signed [17:0] held_a;
    logic signed [17:0] held_b;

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
        operand_accumulate <= accumulate;
        operand_subtract   <= subtract;
        held_a             <= operand_a;
        held_b             <= operand_b;
    end

    // ------------------------------------------------------------
    // Product
    // ------------------------------------------------------------

    logic               product_valid;
    logic               product_accumulate;
    logic               product_subtract;
    logic signed [35:0] product;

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
        product_accumulate <= operand_accumulate;
        product_subtract   <= operand_subtract;
        product            <= held_a * held_b;
    end

    // ------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------

    logic signed [47:0] base;
    logic signed [47:0] term;

    assign base = product_accumulate ? accumulator : 48'sd0;
    assign term = product_subtract ? -48'(product) : 48'(product);

    logic accumulator_clock;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        accumulator <= base + term;
    end

endmodule
