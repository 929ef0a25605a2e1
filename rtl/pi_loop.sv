// ------------------------------------------------------------
// pi_loop.sv: proportional-integral correction loop
// ------------------------------------------------------------

module pi_loop (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               test_enable,
    input  logic               clear,
    input  logic               step,
    input  logic signed [15:0] error,
    input  logic        [3:0]  kp_shift,
    input  logic        [3:0]  ki_shift,
    output logic               out_valid,
    output logic signed [15:0] out
);

    localparam int WIDTH = 26;

    logic signed [23:0] integrator;
    logic signed [15:0] error_held;
    logic        [3:0]  kp_held;
    logic               stepped;

    // Round half away from zero by a variable shift
    function automatic logic signed [WIDTH-1:0] round_shift(
        input logic signed [WIDTH-1:0] value,
        input logic        [3:0]       shift
    );
        logic        [WIDTH-1:0] half;
        logic        [WIDTH-1:0] below;
        logic signed [WIDTH-1:0] shifted;
        logic signed [WIDTH-1:0] round_up;
        if (shift == 4'd0)
            return value;
        half     = WIDTH'(1) << (shift - 4'd1);
        below    = WIDTH'(value) & (half - WIDTH'(1));
        shifted  = value >>> shift;
        round_up = {{(WIDTH-1){1'b0}},
                    ((WIDTH'(value) & half) != '0) & (~value[WIDTH-1] | (below != '0))};
        return shifted + round_up;
    endfunction

    function automatic logic signed [23:0] saturate_24(input logic signed [WIDTH-1:0] value);
        if (value > WIDTH'(24'sh7fffff))
            return 24'sh7fffff;
        if (value < -WIDTH'(25'sh0800000))
            return 24'sh800000;
        return value[23:0];
    endfunction

    function automatic logic signed [15:0] saturate_16(input logic signed [WIDTH-1:0] value);
        if (value > WIDTH'(16'sh7fff))
            return 16'sh7fff;
        if (value < -WIDTH'(17'sh08000))
            return 16'sh8000;
        return value[15:0];
    endfunction

    // ------------------------------------------------------------
    // Integrator
    // ------------------------------------------------------------

    logic signed [WIDTH-1:0] integral_step;
    logic signed [WIDTH-1:0] integral_sum;

    assign integral_step = round_shift({{(WIDTH-24){error[15]}}, error, 8'd0}, ki_shift);
    assign integral_sum  = WIDTH'(integrator) + integral_step;

    logic integrator_load;
    logic integrator_clock;

    // The integrator loads on a clear or a step and no existing signal
    // covers both, so its gate takes their OR
    assign integrator_load = clear | step;

    clock_gate u_integrator_gate (
        .clk         (clk),
        .enable      (integrator_load),
        .test_enable (test_enable),
        .gated_clk   (integrator_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stepped <= 1'b0;
        else
            stepped <= step;
    end

    always_ff @(posedge integrator_clock or negedge reset_n) begin
        if (!reset_n) begin
            integrator <= '0;
            error_held <= '0;
            kp_held    <= '0;
        end else if (clear) begin
            integrator <= '0;
        end else begin
            integrator <= saturate_24(integral_sum);
            error_held <= error;
            kp_held    <= kp_shift;
        end
    end

    // ------------------------------------------------------------
    // Output
    // ------------------------------------------------------------

    logic signed [WIDTH-1:0] output_sum;

    assign output_sum = round_shift(WIDTH'(integrator), 4'd8)
                      + round_shift(WIDTH'(error_held), kp_held);

    logic out_clock;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (stepped),
        .test_enable (test_enable),
        .gated_clk   (out_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else
            out_valid <= stepped;
    end

    always_ff @(posedge out_clock or negedge reset_n) begin
        if (!reset_n)
            out <= '0;
        else
            out <= saturate_16(output_sum);
    end

endmodule
