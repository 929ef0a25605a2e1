// ------------------------------------------------------------
// correction_loops.sv: frequency and timing loops, correction port
// ------------------------------------------------------------

module correction_loops (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic [15:0] cfg_loop_gains,
    input  logic        clear_loops,
    input  logic        clear_error,
    input  logic        error_pending,
    input  logic        error_valid,
    input  logic [15:0] alpha,
    input  logic [15:0] beta,
    output logic        corr_valid,
    input  logic        corr_ready,
    output logic [15:0] corr_frequency,
    output logic [15:0] corr_timing,
    output logic        correction_lost
);

    // ------------------------------------------------------------
    // Settings in step order
    // ------------------------------------------------------------

    // The gains and a reacquire clear may change while a burst's error is
    // still being computed. Freeze the gains and defer the clear until that
    // step is taken, so that the step sees the settings of its own burst.
    logic [15:0] loop_gains;
    logic        clear_deferred;
    logic        clear_integrators;
    logic        gains_open;
    logic        gains_clock;

    assign clear_integrators = (clear_loops | clear_deferred) & ~error_pending;
    assign gains_open        = ~error_pending;

    clock_gate u_gains_gate (
        .clk         (clk),
        .enable      (gains_open),
        .test_enable (test_enable),
        .gated_clk   (gains_clock)
    );

    always_ff @(posedge gains_clock or negedge reset_n) begin
        if (!reset_n)
            loop_gains <= '0;
        else
            loop_gains <= cfg_loop_gains;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_deferred <= 1'b0;
        end else begin
            if (clear_integrators)
                clear_deferred <= 1'b0;
            else if (clear_loops)
                clear_deferred <= 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Loops
    // ------------------------------------------------------------

    logic               frequency_valid;
    logic               timing_valid;
    logic signed [15:0] frequency_out;
    logic signed [15:0] timing_out;

    pi_loop u_frequency_loop (
        .clk       (clk),
        .reset_n   (reset_n),
        .test_enable   (test_enable),
        .clear     (clear_integrators),
        .step      (error_valid),
        .error     (alpha),
        .kp_shift  (loop_gains[3:0]),
        .ki_shift  (loop_gains[7:4]),
        .out_valid (frequency_valid),
        .out       (frequency_out)
    );

    pi_loop u_timing_loop (
        .clk       (clk),
        .reset_n   (reset_n),
        .test_enable   (test_enable),
        .clear     (clear_integrators),
        .step      (error_valid),
        .error     (beta),
        .kp_shift  (loop_gains[11:8]),
        .ki_shift  (loop_gains[15:12]),
        .out_valid (timing_valid),
        .out       (timing_out)
    );

    // ------------------------------------------------------------
    // Two-word output buffer
    // ------------------------------------------------------------

    // The port register is the head entry and spare_word the second. A
    // word that finds both full replaces the spare and the older word is
    // flagged as lost, because each word is a whole correction and the
    // front end needs the newest. The port word stays while corr_valid
    // is high.
    logic        push;
    logic        pop;
    logic        spare_valid;
    logic [31:0] spare_word;

    assign push = frequency_valid & timing_valid;
    assign pop  = corr_valid & corr_ready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            corr_valid     <= 1'b0;
            corr_frequency <= '0;
            corr_timing    <= '0;
            spare_valid    <= 1'b0;
        end else begin
            if (pop) begin
                if (spare_valid) begin
                    {corr_frequency, corr_timing} <= spare_word;
                    spare_valid                   <= push;
                end else if (push) begin
                    {corr_frequency, corr_timing} <= {frequency_out, timing_out};
                end else begin
                    corr_valid <= 1'b0;
                end
            end else if (push) begin
                if (!corr_valid) begin
                    corr_valid                    <= 1'b1;
                    {corr_frequency, corr_timing} <= {frequency_out, timing_out};
                end else if (!spare_valid) begin
                    spare_valid <= 1'b1;
                end
            end
        end
    end

    // Spare word
    logic spare_load;
    logic spare_clock;

    // pop carries corr_ready and is too late for a gate enable, so the gate
    // opens on push and pop stays in the data enable
    assign spare_load = pop ? spare_valid : corr_valid;

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_enable),
        .gated_clk   (spare_clock)
    );

    always_ff @(posedge spare_clock or negedge reset_n) begin
        if (!reset_n)
            spare_word <= '0;
        else if (spare_load)
            spare_word <= {frequency_out, timing_out};
    end

    // ------------------------------------------------------------
    // Lost-word flag
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            correction_lost <= 1'b0;
        else if (push & ~pop & corr_valid & spare_valid)
            correction_lost <= 1'b1;
        else if (clear_error)
            correction_lost <= 1'b0;
    end

endmodule
