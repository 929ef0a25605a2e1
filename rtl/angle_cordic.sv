// ------------------------------------------------------------
// angle_cordic.sv: sequential vectoring CORDIC angle
// ------------------------------------------------------------

module angle_cordic #(
    parameter int INPUT_WIDTH = 33
) (
    input  logic                          clk,
    input  logic                          reset_n,
    input  logic                          test_enable,
    input  logic                          start,
    input  logic signed [INPUT_WIDTH-1:0] x_in,
    input  logic signed [INPUT_WIDTH-1:0] y_in,
    output logic                          busy,
    output logic                          done,
    output logic        [15:0]            angle
);

    // Room for the pre-rotation, the 1.65 gain and the diagonal
    localparam int WIDTH = INPUT_WIDTH + 3;

    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic        [15:0]      z;
    logic        [3:0]       iteration;

    // ------------------------------------------------------------
    // Arctangent table
    // ------------------------------------------------------------

    function automatic logic [15:0] arctangent(input logic [3:0] index);
        case (index)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            4'd13:   return 16'd1;
            4'd14:   return 16'd1;
            default: return 16'd0;
        endcase
    endfunction

    // Round-half-away increment of value >>> shift. A negative tie rounds
    // down, so it needs a nonzero bit below the half bit as well.
    function automatic logic round_up(input logic signed [WIDTH-1:0] value,
                                      input logic        [3:0]       shift);
        logic [WIDTH-1:0] half;
        logic [WIDTH-1:0] below;
        if (shift == 4'd0)
            return 1'b0;
        half  = WIDTH'(1) << (shift - 4'd1);
        below = WIDTH'(value) & (half - WIDTH'(1));
        return ((WIDTH'(value) & half) != '0) & (~value[WIDTH-1] | (below != '0));
    endfunction

    // ------------------------------------------------------------
    // Pre-rotation into the right half-plane
    // ------------------------------------------------------------

    logic signed [WIDTH-1:0] x_start;
    logic signed [WIDTH-1:0] y_start;
    logic        [15:0]      z_start;

    always_comb begin
        if (x_in[INPUT_WIDTH-1]) begin
            x_start = -WIDTH'(x_in);
            y_start = -WIDTH'(y_in);
            z_start = 16'h8000;
        end else begin
            x_start = WIDTH'(x_in);
            y_start = WIDTH'(y_in);
            z_start = 16'h0000;
        end
    end

    // ------------------------------------------------------------
    // Micro-rotation
    // ------------------------------------------------------------

    logic                    y_negative;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic                    x_round;
    logic                    y_round;
    logic                    x_carry;
    logic                    y_carry;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic        [15:0]      z_next;

    assign y_negative = y[WIDTH-1];
    assign x_shifted  = x >>> iteration;
    assign y_shifted  = y >>> iteration;
    assign x_round    = round_up(x, iteration);
    assign y_round    = round_up(y, iteration);

    // Subtraction as inverted operand plus inverted rounding carry, so
    // that every update is one adder
    assign y_carry = y_round ^ y_negative;
    assign x_carry = x_round ^ ~y_negative;
    assign x_next  = x + (y_shifted ^ {WIDTH{y_negative}}) + WIDTH'(y_carry);
    assign y_next  = y + (x_shifted ^ {WIDTH{~y_negative}}) + WIDTH'(x_carry);
    assign z_next = y_negative ? z - arctangent(iteration)
                               : z + arctangent(iteration);

    // ------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------

    logic step;
    logic step_clock;

    assign step = start | busy;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
            end else if (busy) begin
                if (iteration == 4'd15) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (test_enable),
        .gated_clk   (step_clock)
    );

    always_ff @(posedge step_clock or negedge reset_n) begin
        if (!reset_n) begin
            x         <= '0;
            y         <= '0;
            z         <= '0;
            iteration <= 4'd0;
        end else if (start) begin
            x         <= x_start;
            y         <= y_start;
            z         <= z_start;
            iteration <= 4'd0;
        end else begin
            x         <= x_next;
            y         <= y_next;
            z         <= z_next;
            iteration <= iteration + 4'd1;
        end
    end

    assign angle = z;

endmodule
