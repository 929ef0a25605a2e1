// ------------------------------------------------------------
// reciprocal_unit.sv: rounded 2^28 / x by seed and Newton step
// ------------------------------------------------------------

module reciprocal_unit (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    input  logic        flush,
    input  logic        start,
    input  logic [16:0] operand,

    output logic        result_valid,
    output logic [16:0] result
);

    // Seed table, round(2^21 / (513 + 2i)): the reciprocal of each
    // interval's midpoint on [1, 2) with 12 fraction bits
    function automatic logic [256*12-1:0] seed_table();
        logic [256*12-1:0] table_bits;
        for (int i = 0; i < 256; i++) begin
            table_bits[i*12 +: 12] = 12'((2**22 + 513 + 2 * i) / (2 * (513 + 2 * i)));
        end
        return table_bits;
    endfunction

    localparam logic [256*12-1:0] SEED = seed_table();

    // ------------------------------------------------------------
    // Operand
    // ------------------------------------------------------------

    logic        operand_valid;
    logic [16:0] x_0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= start & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            x_0 <= operand;
        end
    end

    // ------------------------------------------------------------
    // Normalize and seed
    // ------------------------------------------------------------

    logic [2:0]  lead;
    logic [16:0] normalized;

    always_comb begin
        if (x_0[16]) begin
            lead = 3'd4;
        end else if (x_0[15]) begin
            lead = 3'd3;
        end else if (x_0[14]) begin
            lead = 3'd2;
        end else if (x_0[13]) begin
            lead = 3'd1;
        end else begin
            lead = 3'd0;
        end
        normalized = x_0 << (3'd4 - lead);
    end

    logic        seed_valid;
    logic [16:0] x_1;
    logic [16:0] normalized_1;
    logic [11:0] seed_1;
    logic [2:0]  lead_1;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            seed_valid <= 1'b0;
        end else begin
            seed_valid <= operand_valid & ~flush;
        end
    end

    logic seed_clock;

    clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (test_enable),
        .gated_clk   (seed_clock)
    );

    always_ff @(posedge seed_clock) begin
        x_1          <= x_0;
        normalized_1 <= normalized;
        seed_1       <= SEED[normalized[15:8]*12 +: 12];
        lead_1       <= lead;
    end

    // ------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------

    // Every operation takes the multiplier two, four and six cycles
    // after it starts, so starts must never be two or four cycles apart.
    logic               deviation_valid;
    logic               correction_valid;
    logic signed [21:0] factor_a;
    logic signed [17:0] factor_b;
    logic signed [39:0] product;

    logic signed [20:0] deviation_3;
    logic [11:0]        seed_3;
    logic [16:0]        x_3;
    logic [2:0]         lead_3;
    logic [16:0]        estimate_5;
    logic [16:0]        x_5;

    always_comb begin
        if (seed_valid) begin
            factor_a = 22'(normalized_1);
            factor_b = 18'(seed_1);
        end else if (deviation_valid) begin
            factor_a = 22'(deviation_3);
            factor_b = 18'(seed_3);
        end else begin
            factor_a = 22'(x_5);
            factor_b = 18'(estimate_5);
        end
    end

    // The product stays on the free clock. Its loads fall in three stages,
    // and no one valid covers them.
    always_ff @(posedge clk) begin
        product <= factor_a * factor_b;
    end

    // ------------------------------------------------------------
    // Newton step
    // ------------------------------------------------------------

    logic        first_valid;
    logic [11:0] seed_2;
    logic [16:0] x_2;
    logic [2:0]  lead_2;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_valid     <= 1'b0;
            deviation_valid <= 1'b0;
        end else begin
            first_valid     <= seed_valid & ~flush;
            deviation_valid <= first_valid & ~flush;
        end
    end

    logic first_clock;
    logic deviation_clock;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (seed_valid),
        .test_enable (test_enable),
        .gated_clk   (first_clock)
    );

    clock_gate u_deviation_gate (
        .clk         (clk),
        .enable      (first_valid),
        .test_enable (test_enable),
        .gated_clk   (deviation_clock)
    );

    always_ff @(posedge first_clock) begin
        seed_2 <= seed_1;
        x_2    <= x_1;
        lead_2 <= lead_1;
    end

    always_ff @(posedge deviation_clock) begin
        deviation_3 <= 21'(40'sd268435456 - product);
        seed_3      <= seed_2;
        x_3         <= x_2;
        lead_3      <= lead_2;
    end

    logic        second_valid;
    logic [11:0] seed_4;
    logic [16:0] x_4;
    logic [2:0]  lead_4;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            second_valid     <= 1'b0;
            correction_valid <= 1'b0;
        end else begin
            second_valid     <= deviation_valid & ~flush;
            correction_valid <= second_valid & ~flush;
        end
    end

    logic second_clock;

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (deviation_valid),
        .test_enable (test_enable),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
        seed_4 <= seed_3;
        x_4    <= x_3;
        lead_4 <= lead_3;
    end

    // The refined reciprocal of the normalized operand carries 40
    // fraction bits; the rounding shift also removes the normalization.
    logic [41:0] refined;
    logic [41:0] rounded;
    logic [16:0] estimate;

    always_comb begin
        refined  = (42'(seed_4) << 28) + 42'(product);
        rounded  = refined + (42'd1 << (5'd23 + 5'(lead_4)));
        estimate = 17'(rounded >> (6'd24 + 6'(lead_4)));
    end

    logic estimate_clock;

    clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (second_valid),
        .test_enable (test_enable),
        .gated_clk   (estimate_clock)
    );

    always_ff @(posedge estimate_clock) begin
        estimate_5 <= estimate;
        x_5        <= x_4;
    end

    // ------------------------------------------------------------
    // Final correction
    // ------------------------------------------------------------

    logic        check_valid;
    logic [16:0] estimate_6;
    logic [16:0] x_6;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= correction_valid & ~flush;
        end
    end

    logic correction_clock;

    clock_gate u_correction_gate (
        .clk         (clk),
        .enable      (correction_valid),
        .test_enable (test_enable),
        .gated_clk   (correction_clock)
    );

    always_ff @(posedge correction_clock) begin
        estimate_6 <= estimate_5;
        x_6        <= x_5;
    end

    // The remainder 2^29 + x - 2 x r decides between r - 1, r and r + 1
    logic signed [36:0] remainder;

    assign remainder = 37'sd536870912 + 37'(x_6) - 37'(product <<< 1);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= check_valid & ~flush;
        end
    end

    logic result_clock;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (check_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        if (remainder < 0) begin
            result <= estimate_6 - 17'd1;
        end else if (remainder >= 37'(x_6) * 2) begin
            result <= estimate_6 + 17'd1;
        end else begin
            result <= estimate_6;
        end
    end

endmodule
