// ------------------------------------------------------------
// config_registers.sv: staged configuration registers
// ------------------------------------------------------------

module config_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    input  logic        config_write,
    input  logic [2:0]  config_address,
    input  logic [15:0] config_data,
    input  logic        config_last,

    output logic [1:0]  cfg_mode,
    output logic [1:0]  cfg_guard,
    output logic [1:0]  cfg_symbol,
    output logic [15:0] cfg_noise,
    output logic [15:0] cfg_process,
    output logic [15:0] cfg_rate_gain,
    output logic [15:0] cfg_loop_gains,

    output logic        symbol_load,
    output logic        clear_correlator,
    output logic        clear_tracker,
    output logic        clear_loops,
    output logic        clear_error
);

    // ------------------------------------------------------------
    // Addresses and reset values
    // ------------------------------------------------------------

    localparam logic [2:0]  ADDRESS_MODE_GUARD = 3'd0;
    localparam logic [2:0]  ADDRESS_SYMBOL     = 3'd1;
    localparam logic [2:0]  ADDRESS_NOISE      = 3'd2;
    localparam logic [2:0]  ADDRESS_PROCESS    = 3'd3;
    localparam logic [2:0]  ADDRESS_RATE_GAIN  = 3'd4;
    localparam logic [2:0]  ADDRESS_LOOP_GAINS = 3'd5;
    localparam logic [2:0]  ADDRESS_CONTROL    = 3'd6;

    localparam logic [1:0]  RESET_MODE         = 2'd3;
    localparam logic [1:0]  RESET_GUARD        = 2'd3;
    localparam logic [1:0]  RESET_SYMBOL       = 2'd0;
    localparam logic [15:0] RESET_NOISE        = 16'h0200;
    localparam logic [15:0] RESET_PROCESS      = 16'h0400;
    localparam logic [15:0] RESET_RATE_GAIN    = 16'h2666;
    localparam logic [15:0] RESET_LOOP_GAINS   = 16'h7352;

    // ------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------

    logic [6:0]  staged;
    logic [3:0]  staged_mode_guard;
    logic [1:0]  staged_symbol;
    logic [15:0] staged_noise;
    logic [15:0] staged_process;
    logic [15:0] staged_rate_gain;
    logic [15:0] staged_loop_gains;
    logic [1:0]  staged_control;

    logic        commit;
    logic [6:0]  hit;
    logic [6:0]  written;

    assign commit = config_write & config_last;

    always_comb begin
        hit = '0;
        if (config_write && config_address != 3'd7) begin
            hit[config_address] = 1'b1;
        end
    end

    assign written = staged | hit;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            staged <= '0;
        end else if (commit) begin
            staged <= '0;
        end else begin
            staged <= written;
        end
    end

    // Staged data needs no reset because its flag guards it. The two-bit
    // words are too small for a gate of their own.
    always_ff @(posedge clk) begin
        if (hit[ADDRESS_SYMBOL]) begin
            staged_symbol <= config_data[1:0];
        end
        if (hit[ADDRESS_CONTROL]) begin
            staged_control <= config_data[1:0];
        end
    end

    // Staged words, each clocked on its own address
    logic mode_guard_clock;
    logic noise_clock;
    logic process_clock;
    logic rate_gain_clock;
    logic loop_gains_clock;

    clock_gate u_mode_guard_gate (
        .clk         (clk),
        .enable      (hit[ADDRESS_MODE_GUARD]),
        .test_enable (test_enable),
        .gated_clk   (mode_guard_clock)
    );

    clock_gate u_noise_gate (
        .clk         (clk),
        .enable      (hit[ADDRESS_NOISE]),
        .test_enable (test_enable),
        .gated_clk   (noise_clock)
    );

    clock_gate u_process_gate (
        .clk         (clk),
        .enable      (hit[ADDRESS_PROCESS]),
        .test_enable (test_enable),
        .gated_clk   (process_clock)
    );

    clock_gate u_rate_gain_gate (
        .clk         (clk),
        .enable      (hit[ADDRESS_RATE_GAIN]),
        .test_enable (test_enable),
        .gated_clk   (rate_gain_clock)
    );

    clock_gate u_loop_gains_gate (
        .clk         (clk),
        .enable      (hit[ADDRESS_LOOP_GAINS]),
        .test_enable (test_enable),
        .gated_clk   (loop_gains_clock)
    );

    always_ff @(posedge mode_guard_clock) begin
        staged_mode_guard <= config_data[3:0];
    end

    always_ff @(posedge noise_clock) begin
        staged_noise <= config_data;
    end

    always_ff @(posedge process_clock) begin
        staged_process <= config_data;
    end

    always_ff @(posedge rate_gain_clock) begin
        staged_rate_gain <= config_data;
    end

    always_ff @(posedge loop_gains_clock) begin
        staged_loop_gains <= config_data;
    end

    // ------------------------------------------------------------
    // Packet contents at its last word
    // ------------------------------------------------------------

    logic [3:0]  packet_mode_guard;
    logic [1:0]  packet_symbol;
    logic [15:0] packet_noise;
    logic [15:0] packet_process;
    logic [15:0] packet_rate_gain;
    logic [15:0] packet_loop_gains;
    logic [1:0]  packet_control;

    assign packet_mode_guard = hit[ADDRESS_MODE_GUARD] ? config_data[3:0] : staged_mode_guard;
    assign packet_symbol     = hit[ADDRESS_SYMBOL]     ? config_data[1:0] : staged_symbol;
    assign packet_noise      = hit[ADDRESS_NOISE]      ? config_data      : staged_noise;
    assign packet_process    = hit[ADDRESS_PROCESS]    ? config_data      : staged_process;
    assign packet_rate_gain  = hit[ADDRESS_RATE_GAIN]  ? config_data      : staged_rate_gain;
    assign packet_loop_gains = hit[ADDRESS_LOOP_GAINS] ? config_data      : staged_loop_gains;
    assign packet_control    = hit[ADDRESS_CONTROL]    ? config_data[1:0] : staged_control;

    logic [1:0] next_mode;
    logic [1:0] next_guard;
    logic [1:0] next_symbol;
    logic       mode_change;
    logic       guard_change;
    logic       reacquire;
    logic       error_clear;

    // Mode 0 keeps the active mode
    always_comb begin
        next_mode  = cfg_mode;
        next_guard = cfg_guard;
        if (written[ADDRESS_MODE_GUARD]) begin
            next_guard = packet_mode_guard[3:2];
            if (packet_mode_guard[1:0] != 2'd0) begin
                next_mode = packet_mode_guard[1:0];
            end
        end
    end

    assign next_symbol  = written[ADDRESS_SYMBOL] ? packet_symbol : cfg_symbol;
    assign mode_change  = next_mode != cfg_mode;
    assign guard_change = next_guard != cfg_guard;
    assign reacquire    = written[ADDRESS_CONTROL] & packet_control[0];
    assign error_clear  = written[ADDRESS_CONTROL] & packet_control[1];

    // ------------------------------------------------------------
    // Active registers and strobes
    // ------------------------------------------------------------

    // cfg_mode and cfg_guard drive sync_mode and sync_guard, so they stay
    // on the ungated clock
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cfg_mode  <= RESET_MODE;
            cfg_guard <= RESET_GUARD;
        end else if (commit) begin
            cfg_mode  <= next_mode;
            cfg_guard <= next_guard;
        end
    end

    // The words that a packet leaves out keep their value under the open
    // gate, so written[] stays as their data enable
    logic commit_clock;

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit),
        .test_enable (test_enable),
        .gated_clk   (commit_clock)
    );

    always_ff @(posedge commit_clock or negedge reset_n) begin
        if (!reset_n) begin
            cfg_symbol     <= RESET_SYMBOL;
            cfg_noise      <= RESET_NOISE;
            cfg_process    <= RESET_PROCESS;
            cfg_rate_gain  <= RESET_RATE_GAIN;
            cfg_loop_gains <= RESET_LOOP_GAINS;
        end else begin
            cfg_symbol <= next_symbol;
            if (written[ADDRESS_NOISE]) begin
                cfg_noise <= packet_noise;
            end
            if (written[ADDRESS_PROCESS]) begin
                cfg_process <= packet_process;
            end
            if (written[ADDRESS_RATE_GAIN]) begin
                cfg_rate_gain <= packet_rate_gain;
            end
            if (written[ADDRESS_LOOP_GAINS]) begin
                cfg_loop_gains <= packet_loop_gains;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_load      <= 1'b0;
            clear_correlator <= 1'b0;
            clear_tracker    <= 1'b0;
            clear_loops      <= 1'b0;
            clear_error      <= 1'b0;
        end else begin
            symbol_load      <= commit & (written[ADDRESS_SYMBOL] | mode_change);
            clear_correlator <= commit & (mode_change | guard_change | reacquire);
            clear_tracker    <= commit & (mode_change | reacquire);
            clear_loops      <= commit & reacquire;
            clear_error      <= commit & error_clear;
        end
    end

endmodule
