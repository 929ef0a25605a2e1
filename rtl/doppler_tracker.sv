// ------------------------------------------------------------
// doppler_tracker.sv: per-position Doppler tracking core
// ------------------------------------------------------------

module doppler_tracker #(
    parameter int REGFILE_ENTRIES = 24
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        scan_mode,

    input  logic [1:0]  cfg_mode,
    input  logic [15:0] cfg_noise,
    input  logic [15:0] cfg_process,
    input  logic [15:0] cfg_rate_gain,
    input  logic        clear_tracker,

    input  logic [1:0]  burst_phase,
    // Unused: the prefetch starts at the previous burst's last carrier,
    // ahead of this flag, and restarts on any change before the burst
    input  logic        burst_pending,

    input  logic        carrier_valid,
    input  logic [8:0]  carrier_index,
    input  logic        carrier_pilot,
    input  logic [17:0] carrier_y_re,
    input  logic [17:0] carrier_y_im,

    output logic        position_valid,
    output logic [7:0]  position_index,
    output logic [17:0] position_estimate_re,
    output logic [17:0] position_estimate_im,
    output logic        position_usable
);

    localparam int TRACKER_DELAY = 7;
    localparam int ADDRESS_BITS  = $clog2(REGFILE_ENTRIES);
    localparam int POSITIONS     = 144;

    localparam logic signed [17:0] UNITY         = 18'sd65536;
    localparam logic signed [17:0] FLOOR         = 18'sd4096;
    localparam logic signed [17:0] RATE_FLOOR    = 18'sd36864;
    localparam logic signed [17:0] RESTART_FLOOR = 18'sd16384;
    localparam logic signed [19:0] THREE         = 20'sd196608;

    function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd131071) begin
            return 18'sd131071;
        end else if (value < -20'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

    function automatic logic signed [17:0] round_saturate(input logic signed [47:0] value,
                                                          input int              shift);
        logic signed [48:0] rounded;
        logic signed [48:0] shifted;
        rounded = 49'(value) + (49'sd1 <<< (shift - 1)) - 49'(value < 0);
        shifted = rounded >>> shift;
        if (shifted > 49'sd131071) begin
            return 18'sd131071;
        end else if (shifted < -49'sd131072) begin
            return -18'sd131072;
        end
        return shifted[17:0];
    endfunction

    // ------------------------------------------------------------
    // Carrier register
    // ------------------------------------------------------------

    logic               in_valid;
    logic [8:0]         in_index;
    logic               in_pilot;
    logic signed [17:0] in_y_re;
    logic signed [17:0] in_y_im;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= carrier_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (carrier_valid) begin
            in_index <= carrier_index;
            in_pilot <= carrier_pilot;
            in_y_re  <= carrier_y_re;
            in_y_im  <= carrier_y_im;
        end
    end

    // ------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------

    logic                               restart;
    logic                               take;
    logic [7:0]                         head_position;
    logic                               head_pilot;
    logic [15:0]                        burst_noise;
    logic [15:0]                        burst_process;
    logic                               memory_read;
    logic [7:0]                         read_position;
    logic                               step_capture;
    logic                               step_hold;
    logic                               step_predict;
    logic                               step_predict_pilot;
    logic                               step_store_rate;
    logic                               step_store_prediction_pilot;
    logic                               step_magnitude;
    logic                               step_inverse_magnitude;
    logic                               step_gain;
    logic                               step_store_gain;
    logic                               step_store_inverse;
    logic [1:0]                         write_enable;
    logic [1:0][ADDRESS_BITS-1:0]       write_address;
    logic [1:0][35:0]                   write_data;
    logic [3:0][ADDRESS_BITS-1:0]       read_address;
    logic [3:0][35:0]                   read_data;
    logic                               inverse_clock;

    tracker_sequencer #(
        .REGFILE_ENTRIES (REGFILE_ENTRIES)
    ) u_tracker_sequencer (
        .clk                         (clk),
        .reset_n                     (reset_n),
        .cfg_mode                    (cfg_mode),
        .cfg_noise                   (cfg_noise),
        .cfg_process                 (cfg_process),
        .clear_tracker               (clear_tracker),
        .burst_phase                 (burst_phase),
        .carrier_valid               (in_valid),
        .carrier_index               (in_index),
        .restart                     (restart),
        .position_take               (take),
        .head_position               (head_position),
        .head_pilot                  (head_pilot),
        .burst_noise                 (burst_noise),
        .burst_process               (burst_process),
        .memory_read                 (memory_read),
        .memory_address              (read_position),
        .step_capture                (step_capture),
        .step_hold                   (step_hold),
        .step_predict                (step_predict),
        .step_predict_pilot          (step_predict_pilot),
        .step_store_rate             (step_store_rate),
        .step_store_prediction_pilot (step_store_prediction_pilot),
        .step_magnitude              (step_magnitude),
        .step_inverse_magnitude      (step_inverse_magnitude),
        .step_gain                   (step_gain),
        .step_store_gain             (step_store_gain),
        .step_store_inverse          (step_store_inverse),
        .write_enable                (write_enable),
        .write_address               (write_address),
        .read_address                (read_address)
    );

    // The head ports load in the cycle before a take, which only
    // carrier_valid marks. It is a tracker input in the same cycle, so
    // these ports stay on the free clock.
    register_file #(
        .REGFILE_ENTRIES (REGFILE_ENTRIES)
    ) u_register_file (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clock    ({inverse_clock, clk, clk, clk}),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------
    // State memories
    // ------------------------------------------------------------

    // Word 0 holds {P, h}, word 1 holds w, so a position without a
    // pilot writes only memory 0.
    logic [1:0]        memory_select;
    logic [1:0]        memory_write;
    logic [1:0][7:0]   memory_address;
    logic [1:0][63:0]  memory_write_data;
    logic [1:0][63:0]  memory_read_data;
    logic [1:0][63:0]  state_pin;
    logic [1:0][63:0]  state_held;
    logic [1:0]        queue_ready;
    logic [1:0][7:0]   queue_address;
    logic [1:0][63:0]  queue_data;

    for (genvar i = 0; i < 2; i++) begin : g_memory
        assign memory_select[i]     = memory_read | queue_ready[i];
        assign memory_write[i]      = ~memory_read;
        assign memory_address[i]    = memory_read ? read_position : queue_address[i];
        assign memory_write_data[i] = queue_data[i];
    end

    sram_single_port #(
        .WORDS (256),
        .BITS  (64)
    ) u_state_memory_0 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .select     (memory_select[0]),
        .write      (memory_write[0]),
        .address    (memory_address[0]),
        .write_data (memory_write_data[0]),
        .read_data  (memory_read_data[0])
    );

    sram_single_port #(
        .WORDS (256),
        .BITS  (64)
    ) u_state_memory_1 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .select     (memory_select[1]),
        .write      (memory_write[1]),
        .address    (memory_address[1]),
        .write_data (memory_write_data[1]),
        .read_data  (memory_read_data[1])
    );

    // A read word is used only at step 3, so each stage is clocked only
    // in the step that fills it
    logic capture_clock;
    logic hold_clock;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (step_capture),
        .test_enable (test_enable),
        .gated_clk   (capture_clock)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (step_hold),
        .test_enable (test_enable),
        .gated_clk   (hold_clock)
    );

    always_ff @(posedge capture_clock) begin
        state_pin <= memory_read_data;
    end

    always_ff @(posedge hold_clock) begin
        state_held <= state_pin;
    end

    // ------------------------------------------------------------
    // Prediction
    // ------------------------------------------------------------

    logic signed [17:0] stored_h_re;
    logic signed [17:0] stored_h_im;
    logic signed [17:0] stored_power;
    logic signed [17:0] stored_w_re;
    logic signed [17:0] stored_w_im;
    logic signed [17:0] predicted_power;
    logic signed [17:0] noisy_power;
    logic signed [17:0] denominator;

    assign stored_h_re  = state_held[0][17:0];
    assign stored_h_im  = state_held[0][35:18];
    assign stored_power = state_held[0][53:36];
    assign stored_w_re  = state_held[1][17:0];
    assign stored_w_im  = state_held[1][35:18];

    // q and R are never negative, so sat(sat(P + q) + R) needs only the
    // upper clamp and takes q + R as one term from a register. That
    // register is read only in step 3, beside state_held, and shares its
    // clock.
    logic [16:0] process_noise;

    always_ff @(posedge hold_clock) begin
        process_noise <= 17'(burst_process) + 17'(burst_noise);
    end

    assign predicted_power = saturate(20'(stored_power) + 20'(burst_process));
    assign noisy_power     = saturate(20'(stored_power) + 20'(process_noise));
    assign denominator     = noisy_power < FLOOR ? FLOOR : noisy_power;

    logic signed [17:0] plain_power;
    logic signed [17:0] pilot_power;
    logic [35:0]        pilot_rate;
    logic signed [17:0] pilot_prediction_re;
    logic signed [17:0] pilot_prediction_im;

    logic               multiplier_start;
    logic               multiplier_conjugate;
    logic               multiplier_fine;
    logic signed [17:0] multiplier_a_re;
    logic signed [17:0] multiplier_a_im;
    logic signed [17:0] multiplier_b_re;
    logic signed [17:0] multiplier_b_im;
    logic signed [17:0] product_re;
    logic signed [17:0] product_im;

    logic               reciprocal_start;
    logic [16:0]        reciprocal_operand;
    logic               reciprocal_valid;
    logic [16:0]        reciprocal;

    logic plain_power_clock;
    logic pilot_power_clock;
    logic prediction_clock;

    clock_gate u_plain_power_gate (
        .clk         (clk),
        .enable      (step_predict),
        .test_enable (test_enable),
        .gated_clk   (plain_power_clock)
    );

    clock_gate u_pilot_power_gate (
        .clk         (clk),
        .enable      (step_predict_pilot),
        .test_enable (test_enable),
        .gated_clk   (pilot_power_clock)
    );

    clock_gate u_prediction_gate (
        .clk         (clk),
        .enable      (step_store_prediction_pilot),
        .test_enable (test_enable),
        .gated_clk   (prediction_clock)
    );

    always_ff @(posedge plain_power_clock) begin
        plain_power <= predicted_power;
    end

    always_ff @(posedge pilot_power_clock) begin
        pilot_power <= predicted_power;
        pilot_rate  <= state_held[1][35:0];
    end

    always_ff @(posedge prediction_clock) begin
        pilot_prediction_re <= product_re;
        pilot_prediction_im <= product_im;
    end

    // hp = h w, |hp|^2 = conj(hp) hp and k = Pp rd share the complex multiplier
    always_comb begin
        multiplier_start     = step_predict | step_magnitude | step_gain;
        multiplier_conjugate = step_magnitude;
        multiplier_fine      = step_gain;
        if (step_magnitude) begin
            multiplier_a_re = pilot_prediction_re;
            multiplier_a_im = pilot_prediction_im;
            multiplier_b_re = pilot_prediction_re;
            multiplier_b_im = pilot_prediction_im;
        end else if (step_gain) begin
            multiplier_a_re = pilot_power;
            multiplier_a_im = '0;
            multiplier_b_re = 18'(reciprocal);
            multiplier_b_im = '0;
        end else begin
            multiplier_a_re = stored_h_re;
            multiplier_a_im = stored_h_im;
            multiplier_b_re = stored_w_re;
            multiplier_b_im = stored_w_im;
        end
    end

    complex_multiplier u_complex_multiplier (
        .clk        (clk),
        .reset_n    (reset_n),
        .test_enable    (test_enable),
        .start      (multiplier_start),
        .conjugate  (multiplier_conjugate),
        .fine_shift (multiplier_fine),
        .a_re       (multiplier_a_re),
        .a_im       (multiplier_a_im),
        .b_re       (multiplier_b_re),
        .b_im       (multiplier_b_im),
        .result_re  (product_re),
        .result_im  (product_im)
    );

    assign reciprocal_start   = step_predict_pilot | step_inverse_magnitude;
    assign reciprocal_operand = step_inverse_magnitude ? 17'(product_re < FLOOR ? FLOOR : product_re)
                                                       : 17'(denominator);

    reciprocal_unit u_reciprocal_unit (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_enable  (test_enable),
        .flush        (restart),
        .start        (reciprocal_start),
        .operand      (reciprocal_operand),
        .result_valid (reciprocal_valid),
        .result       (reciprocal)
    );

    // Register file write data
    always_comb begin
        if (step_store_gain) begin
            write_data[0] = {product_re, pilot_power};
        end else if (step_store_inverse) begin
            write_data[0] = {19'd0, reciprocal};
        end else begin
            write_data[0] = {product_im, product_re};
        end
        if (step_store_rate) begin
            write_data[1] = pilot_rate;
        end else begin
            write_data[1] = {18'd0, plain_power};
        end
    end

    // ------------------------------------------------------------
    // Position head
    // ------------------------------------------------------------

    logic signed [17:0] head_h_re;
    logic signed [17:0] head_h_im;
    logic signed [17:0] head_gain;
    logic signed [17:0] head_power;
    logic [35:0]        head_rate;
    logic signed [17:0] post_inverse;
    logic [POSITIONS-1:0] valid_flags;
    logic               head_valid;
    logic signed [17:0] error_re;
    logic signed [17:0] error_im;

    assign head_h_re    = read_data[0][17:0];
    assign head_h_im    = read_data[0][35:18];
    assign head_power   = read_data[1][17:0];
    assign head_gain    = read_data[1][35:18];
    assign head_rate    = read_data[2];
    assign post_inverse = read_data[3][17:0];

    assign head_valid = valid_flags[head_position];
    assign error_re   = saturate(20'(in_y_re) - 20'(head_h_re));
    assign error_im   = saturate(20'(in_y_im) - 20'(head_h_im));

    logic initialize;
    logic update;
    logic predict_only;

    assign initialize   = take & head_pilot & ~head_valid;
    assign update       = take & head_pilot & head_valid;
    assign predict_only = take & ~head_pilot & head_valid;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_flags <= '0;
        end else if (clear_tracker) begin
            valid_flags <= '0;
        end else if (initialize) begin
            valid_flags[head_position] <= 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Pilot update schedule
    // ------------------------------------------------------------

    // The two multiply-accumulators follow a fixed schedule from the
    // pilot's arrival; pilots are at least 12 cycles apart, and every
    // schedule ends on its 12th cycle, so two never overlap.
    logic [15:1]        post_at;
    logic signed [17:0] post_h_im;
    logic signed [17:0] post_error_re;
    logic signed [17:0] post_error_im;
    logic signed [17:0] post_gain;
    logic signed [17:0] post_power;
    logic signed [17:0] post_rate_re;
    logic signed [17:0] post_rate_im;
    logic [7:0]         post_position;
    logic signed [17:0] late_rate_re;
    logic signed [17:0] late_rate_im;
    logic [7:0]         late_position;
    logic signed [17:0] rho_re;
    logic signed [17:0] rho_im;
    logic signed [17:0] rate_gain;
    logic signed [17:0] rate_square;
    logic signed [17:0] rate_scale;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            post_at[15:2] <= '0;
        end else begin
            post_at[15:2] <= post_at[14:1];
        end
    end

    assign post_at[1] = update;

    logic signed [47:0] accumulator_0;
    logic signed [47:0] accumulator_1;

    // Band of the rate: s = 1.0 for |w|^2 in [0.5625, 1.0], else (3 - |w|^2) / 2
    assign rate_square = round_saturate(accumulator_0, 16);

    logic update_clock;
    logic rho_clock;
    logic late_position_clock;
    logic rate_scale_clock;
    logic late_rate_clock;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (test_enable),
        .gated_clk   (update_clock)
    );

    clock_gate u_rho_gate (
        .clk         (clk),
        .enable      (post_at[8]),
        .test_enable (test_enable),
        .gated_clk   (rho_clock)
    );

    clock_gate u_late_position_gate (
        .clk         (clk),
        .enable      (post_at[9]),
        .test_enable (test_enable),
        .gated_clk   (late_position_clock)
    );

    clock_gate u_rate_scale_gate (
        .clk         (clk),
        .enable      (post_at[10]),
        .test_enable (test_enable),
        .gated_clk   (rate_scale_clock)
    );

    clock_gate u_late_rate_gate (
        .clk         (clk),
        .enable      (post_at[14]),
        .test_enable (test_enable),
        .gated_clk   (late_rate_clock)
    );

    always_ff @(posedge update_clock) begin
        post_h_im     <= head_h_im;
        post_error_re <= error_re;
        post_error_im <= error_im;
        post_gain     <= head_gain;
        post_power    <= head_power;
        post_rate_re  <= head_rate[17:0];
        post_rate_im  <= head_rate[35:18];
        post_position <= head_position;
        rate_gain     <= 18'(cfg_rate_gain);
    end

    always_ff @(posedge rho_clock) begin
        rho_re <= round_saturate(accumulator_0, 12);
        rho_im <= round_saturate(accumulator_1, 12);
    end

    always_ff @(posedge late_position_clock) begin
        late_position <= post_position;
    end

    always_ff @(posedge rate_scale_clock) begin
        if (rate_square >= RATE_FLOOR && rate_square <= UNITY) begin
            rate_scale <= UNITY;
        end else begin
            rate_scale <= round_saturate(48'(THREE - 20'(rate_square)), 1);
        end
    end

    always_ff @(posedge late_rate_clock) begin
        late_rate_re <= round_saturate(accumulator_0, 16);
        late_rate_im <= round_saturate(accumulator_1, 16);
    end

    // rm is used only in the u rm step, so port 3 loads in the cycle before
    clock_gate u_inverse_gate (
        .clk         (clk),
        .enable      (post_at[4]),
        .test_enable (test_enable),
        .gated_clk   (inverse_clock)
    );

    logic               mac_start_0;
    logic               mac_start_1;
    logic               mac_accumulate;
    logic               mac_subtract_0;
    logic               mac_subtract_1;
    logic signed [17:0] mac_a_0;
    logic signed [17:0] mac_b_0;
    logic signed [17:0] mac_a_1;
    logic signed [17:0] mac_b_1;

    always_comb begin
        mac_start_0    = 1'b1;
        mac_start_1    = 1'b1;
        mac_accumulate = 1'b0;
        mac_subtract_0 = 1'b0;
        mac_subtract_1 = 1'b0;
        mac_a_0        = '0;
        mac_b_0        = '0;
        mac_a_1        = '0;
        mac_b_1        = '0;

        // Plain case, because a unique case is also checked on the state
        // before reset. schedule_alone checks the one-hot rule after reset.
        case (1'b1)
            // u = conj(hp) e
            post_at[1]: begin
                mac_a_0 = head_h_re;
                mac_b_0 = error_re;
                mac_a_1 = head_h_re;
                mac_b_1 = error_im;
            end
            post_at[2]: begin
                mac_accumulate = 1'b1;
                mac_subtract_1 = 1'b1;
                mac_a_0        = post_h_im;
                mac_b_0        = post_error_im;
                mac_a_1        = post_h_im;
                mac_b_1        = post_error_re;
            end
            // k e
            post_at[3]: begin
                mac_a_0 = post_gain;
                mac_b_0 = post_error_re;
                mac_a_1 = post_gain;
                mac_b_1 = post_error_im;
            end
            // k Pp
            post_at[4]: begin
                mac_start_1 = 1'b0;
                mac_a_0     = post_gain;
                mac_b_0     = post_power;
            end
            // u rm
            post_at[5]: begin
                mac_a_0 = round_saturate(accumulator_0, 16);
                mac_b_0 = post_inverse;
                mac_a_1 = round_saturate(accumulator_1, 16);
                mac_b_1 = post_inverse;
            end
            // |w|^2
            post_at[6]: begin
                mac_start_1 = 1'b0;
                mac_a_0     = post_rate_re;
                mac_b_0     = post_rate_re;
            end
            post_at[7]: begin
                mac_start_1    = 1'b0;
                mac_accumulate = 1'b1;
                mac_a_0        = post_rate_im;
                mac_b_0        = post_rate_im;
            end
            // t = w rho
            post_at[8]: begin
                mac_a_0 = post_rate_re;
                mac_b_0 = round_saturate(accumulator_0, 12);
                mac_a_1 = post_rate_re;
                mac_b_1 = round_saturate(accumulator_1, 12);
            end
            post_at[9]: begin
                mac_accumulate = 1'b1;
                mac_subtract_0 = 1'b1;
                mac_a_0        = post_rate_im;
                mac_b_0        = rho_im;
                mac_a_1        = post_rate_im;
                mac_b_1        = rho_re;
            end
            // s w
            post_at[11]: begin
                mac_a_0 = rate_scale;
                mac_b_0 = post_rate_re;
                mac_a_1 = rate_scale;
                mac_b_1 = post_rate_im;
            end
            // g t
            post_at[12]: begin
                mac_a_0 = rate_gain;
                mac_b_0 = round_saturate(accumulator_0, 16);
                mac_a_1 = rate_gain;
                mac_b_1 = round_saturate(accumulator_1, 16);
            end
            default: begin
                mac_start_0 = 1'b0;
                mac_start_1 = 1'b0;
            end
        endcase
    end

    mac_unit u_mac_unit_0 (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (test_enable),
        .start       (mac_start_0),
        .accumulate  (mac_accumulate),
        .subtract    (mac_subtract_0),
        .operand_a   (mac_a_0),
        .operand_b   (mac_b_0),
        .accumulator (accumulator_0)
    );

    mac_unit u_mac_unit_1 (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (test_enable),
        .start       (mac_start_1),
        .accumulate  (mac_accumulate),
        .subtract    (mac_subtract_1),
        .operand_a   (mac_a_1),
        .operand_b   (mac_b_1),
        .accumulator (accumulator_1)
    );

    // ------------------------------------------------------------
    // Second observation
    // ------------------------------------------------------------

    // A, B and N: innovation, pilot level and pilot spread of the pilot
    // updates with two pilots before them in the burst, each decaying by
    // rsh(., 5) a pilot, one cycle after the take; the level is fixed at
    // position 0's take
    logic [23:0]        activity_innovation;
    logic [23:0]        activity_pilot;
    logic [25:0]        activity_spread;
    logic [18:0]        innovation_size;
    logic [18:0]        pilot_size;
    logic [20:0]        spread_size;
    logic signed [20:0] curve_re;
    logic signed [20:0] curve_im;
    logic signed [27:0] excess;
    logic signed [27:0] pilot_sum;
    logic [1:0]         observe_level;
    logic [1:0]         level_next;
    logic [1:0]         observe_count;
    logic [1:0]         observe_position;
    logic signed [17:0] observe_y_re;
    logic signed [17:0] observe_y_im;
    logic signed [17:0] earlier_y_re [1:2];
    logic signed [17:0] earlier_y_im [1:2];
    logic               activity_step;
    logic               observe;
    logic [1:0]         observe_distance;
    logic [3:0]         observe_weight;

    function automatic logic [19:0] magnitude(input logic signed [20:0] value);
        return value < 0 ? 20'(-value) : 20'(value);
    endfunction

    function automatic logic [25:0] decay(input logic [25:0] value);
        return value - ((value + 26'd16) >> 5);
    endfunction

    assign curve_re        = 21'(earlier_y_re[2]) - (21'(earlier_y_re[1]) <<< 1) + 21'(observe_y_re);
    assign curve_im        = 21'(earlier_y_im[2]) - (21'(earlier_y_im[1]) <<< 1) + 21'(observe_y_im);
    assign innovation_size = 19'(magnitude(21'(post_error_re))) + 19'(magnitude(21'(post_error_im)));
    assign pilot_size      = 19'(magnitude(21'(observe_y_re))) + 19'(magnitude(21'(observe_y_im)));
    assign spread_size     = 21'(magnitude(curve_re)) + 21'(magnitude(curve_im));
    assign activity_step   = post_at[2] && observe_count == 2'd3;

    assign excess    = (28'sd0 + activity_innovation <<< 1) - 28'(activity_spread);
    assign pilot_sum = 28'(activity_pilot);

    always_comb begin
        if ((excess <<< 1) > pilot_sum + (pilot_sum <<< 1)) begin
            level_next = 2'd3;
        end else if (excess > pilot_sum) begin
            level_next = 2'd2;
        end else if ((excess <<< 1) > pilot_sum) begin
            level_next = 2'd1;
        end else begin
            level_next = 2'd0;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            activity_innovation <= '0;
            activity_pilot      <= '0;
            activity_spread     <= '0;
            observe_level       <= '0;
            observe_count       <= '0;
        end else begin
            if (clear_tracker) begin
                activity_innovation <= '0;
                activity_pilot      <= '0;
                activity_spread     <= '0;
            end else if (activity_step) begin
                activity_innovation <= 24'(decay(26'(activity_innovation))) + 24'(innovation_size);
                activity_pilot      <= 24'(decay(26'(activity_pilot))) + 24'(pilot_size);
                activity_spread     <= decay(activity_spread) + 26'(spread_size);
            end
            if (take && head_position == '0) begin
                observe_level <= level_next;
                observe_count <= head_pilot ? 2'd1 : 2'd0;
            end else if (take && head_pilot && observe_count != 2'd3) begin
                observe_count <= observe_count + 2'd1;
            end
        end
    end

    logic pilot_take;
    logic observe_clock;

    assign pilot_take = take && head_pilot;

    clock_gate u_observe_gate (
        .clk         (clk),
        .enable      (pilot_take),
        .test_enable (test_enable),
        .gated_clk   (observe_clock)
    );

    always_ff @(posedge observe_clock) begin
        observe_position <= head_position[1:0];
        observe_y_re     <= in_y_re;
        observe_y_im     <= in_y_im;
        earlier_y_re[1]  <= observe_y_re;
        earlier_y_im[1]  <= observe_y_im;
        earlier_y_re[2]  <= earlier_y_re[1];
        earlier_y_im[2]  <= earlier_y_im[1];
    end

    // Weights in sixteenths by level and distance to the pilot below
    assign observe          = predict_only & (observe_count != '0) & (head_position != '0);
    assign observe_distance = head_position[1:0] - observe_position;

    always_comb begin
        observe_weight = '0;
        if (observe) begin
            case ({observe_level, observe_distance})
                {2'd1, 2'd1}:                observe_weight = 4'd8;
                {2'd1, 2'd2}, {2'd1, 2'd3}:  observe_weight = 4'd4;
                {2'd2, 2'd1}, {2'd2, 2'd2}:  observe_weight = 4'd12;
                {2'd2, 2'd3}:                observe_weight = 4'd8;
                {2'd3, 2'd1}, {2'd3, 2'd2}:  observe_weight = 4'd15;
                {2'd3, 2'd3}:                observe_weight = 4'd14;
                default:                     observe_weight = 4'd0;
            endcase
        end
    end

    // rsh(value, 4), ties away from zero, without saturation
    function automatic logic signed [19:0] sixteenth(input logic signed [23:0] value);
        logic signed [24:0] rounded;
        rounded = 25'(value) + 25'sd8 - 25'(value < 0);
        return 20'(rounded >>> 4);
    endfunction

    // K e2 as one adder beside a shift
    function automatic logic signed [23:0] weigh(input logic [3:0] weight,
                                                 input logic signed [18:0] value);
        logic signed [23:0] wide;
        wide = 24'(value);
        case (weight)
            4'd4:    return wide <<< 2;
            4'd8:    return wide <<< 3;
            4'd12:   return (wide <<< 3) + (wide <<< 2);
            4'd14:   return (wide <<< 4) - (wide <<< 1);
            4'd15:   return (wide <<< 4) - wide;
            default: return '0;
        endcase
    endfunction

    // ------------------------------------------------------------
    // Position output
    // ------------------------------------------------------------

    localparam int LINE = TRACKER_DELAY - 2;

    logic [LINE:1]      line_valid;
    logic [LINE:1]      line_update;
    logic [LINE:1]      line_usable;
    logic [7:0]         line_position [1:LINE];
    logic signed [17:0] line_re [1:LINE];
    logic signed [17:0] line_im [1:LINE];

    // The line's samples are registers of their own, one per stage, and
    // line_re and line_im only name them. Stages on different gated clocks
    // in one array would read as a memory of many clocks.
    logic signed [17:0] line_taken_re;
    logic signed [17:0] line_taken_im;
    logic signed [17:0] line_held_re;
    logic signed [17:0] line_held_im;
    logic signed [17:0] line_corrected_re;
    logic signed [17:0] line_corrected_im;

    assign line_re[1] = line_taken_re;
    assign line_im[1] = line_taken_im;
    assign line_re[2] = line_held_re;
    assign line_im[2] = line_held_im;
    assign line_re[3] = line_corrected_re;
    assign line_im[3] = line_corrected_im;

    // Each stage is clocked by the valid that enters it. A stage's data is
    // read only while its own valid is set.
    logic [LINE:1] line_enable;
    logic [LINE:1] line_clock;

    assign line_enable = {line_valid[LINE-1:1], take};

    for (genvar stage = 1; stage <= LINE; stage++) begin : g_line_gate
        clock_gate u_line_gate (
            .clk         (clk),
            .enable      (line_enable[stage]),
            .test_enable (test_enable),
            .gated_clk   (line_clock[stage])
        );
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_valid <= '0;
        end else begin
            line_valid <= line_enable;
        end
    end

    // Observation in the line: e2 = y - hp at the take, rsh(K e2, 4) one
    // stage later, hp + rsh(K e2, 4) into stage 3
    logic [3:0]         line_weight;
    logic signed [18:0] line_error_re;
    logic signed [18:0] line_error_im;
    logic signed [19:0] line_step_re;
    logic signed [19:0] line_step_im;

    always_ff @(posedge line_clock[1]) begin
        line_update[1]   <= update;
        line_usable[1]   <= head_valid | head_pilot;
        line_position[1] <= head_position;
        line_taken_re    <= head_valid ? head_h_re : in_y_re;
        line_taken_im    <= head_valid ? head_h_im : in_y_im;
        line_weight      <= observe_weight;
        line_error_re    <= 19'(observe_y_re) - 19'(head_h_re);
        line_error_im    <= 19'(observe_y_im) - 19'(head_h_im);
    end

    always_ff @(posedge line_clock[2]) begin
        line_update[2]   <= line_update[1];
        line_usable[2]   <= line_usable[1];
        line_position[2] <= line_position[1];
        line_held_re     <= line_re[1];
        line_held_im     <= line_im[1];
        line_step_re     <= sixteenth(weigh(line_weight, line_error_re));
        line_step_im     <= sixteenth(weigh(line_weight, line_error_im));
    end

    always_ff @(posedge line_clock[3]) begin
        line_update[3]   <= line_update[2];
        line_usable[3]   <= line_usable[2];
        line_position[3] <= line_position[2];
        line_corrected_re <= 18'(20'(line_re[2]) + line_step_re);
        line_corrected_im <= 18'(20'(line_im[2]) + line_step_im);
    end

    for (genvar stage = 4; stage <= LINE; stage++) begin : g_line_stage
        logic signed [17:0] stage_re;
        logic signed [17:0] stage_im;

        always_ff @(posedge line_clock[stage]) begin
            line_update[stage]   <= line_update[stage-1];
            line_usable[stage]   <= line_usable[stage-1];
            line_position[stage] <= line_position[stage-1];
            stage_re             <= line_re[stage-1];
            stage_im             <= line_im[stage-1];
        end

        assign line_re[stage] = stage_re;
        assign line_im[stage] = stage_im;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            position_valid <= 1'b0;
        end else begin
            position_valid <= line_valid[LINE];
        end
    end

    // h' = hp + rs(k e)
    logic position_clock;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (line_valid[LINE]),
        .test_enable (test_enable),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
        position_index  <= line_position[LINE];
        position_usable <= line_usable[LINE];
        if (line_update[LINE]) begin
            position_estimate_re <= saturate(20'(line_re[LINE]) + 20'(round_saturate(accumulator_0, 16)));
            position_estimate_im <= saturate(20'(line_im[LINE]) + 20'(round_saturate(accumulator_1, 16)));
        end else if (line_usable[LINE]) begin
            position_estimate_re <= line_re[LINE];
            position_estimate_im <= line_im[LINE];
        end else begin
            position_estimate_re <= '0;
            position_estimate_im <= '0;
        end
    end

    // ------------------------------------------------------------
    // Write-back queues
    // ------------------------------------------------------------

    logic signed [17:0] power_update;
    logic signed [17:0] rate_update_re;
    logic signed [17:0] rate_update_im;
    logic signed [18:0] rate_lead;
    logic signed [18:0] rate_lag;
    logic               rate_restart;

    assign power_update   = saturate(20'(post_power) - 20'(round_saturate(accumulator_0, 16)));
    assign rate_update_re = saturate(20'(late_rate_re) + 20'(round_saturate(accumulator_0, 16)));
    assign rate_update_im = saturate(20'(late_rate_im) + 20'(round_saturate(accumulator_1, 16)));

    // A rate past 45 degrees per symbol, or with a real part below 0.25,
    // restarts at 1.0. |im| > re is taken as re - im < 0 or re + im < 0,
    // two 19-bit sums side by side, so im = -2^17 does not wrap. The real
    // part's test is a few gates beside them.
    assign rate_lead    = 19'(rate_update_re) - 19'(rate_update_im);
    assign rate_lag     = 19'(rate_update_re) + 19'(rate_update_im);
    assign rate_restart = rate_update_re < RESTART_FLOOR || rate_lead < 0 || rate_lag < 0;

    logic [1:0]       push_early;
    logic [1:0]       push_late;
    logic [1:0][7:0]  early_address;
    logic [1:0][63:0] early_data;
    logic [1:0][7:0]  late_address;
    logic [1:0][63:0] late_data;

    // Memory 0 takes {Pp, hp} or {R, y} on arrival and {P', h'} once
    // the gain step is done; memory 1 takes 1.0 or w'.
    always_comb begin
        push_early[0]    = predict_only | initialize;
        early_address[0] = head_position;
        early_data[0]    = initialize ? {10'd0, 2'd0, burst_noise, in_y_im, in_y_re}
                                      : {10'd0, head_power, head_h_im, head_h_re};
        push_late[0]     = post_at[7];
        late_address[0]  = post_position;
        late_data[0]     = {10'd0, power_update, position_estimate_im, position_estimate_re};

        push_early[1]    = initialize;
        early_address[1] = head_position;
        early_data[1]    = {28'd0, 18'd0, UNITY};
        push_late[1]     = post_at[15];
        late_address[1]  = late_position;
        late_data[1]     = rate_restart ? {28'd0, 18'd0, UNITY}
                                        : {28'd0, rate_update_im, rate_update_re};
    end

    for (genvar q = 0; q < 2; q++) begin : g_queue
        logic [3:0][7:0]  entry_address;
        logic [3:0][63:0] entry_data;
        logic [1:0]  write_pointer;
        logic [1:0]  read_pointer;
        logic [2:0]  count;
        logic        pop;
        logic [1:0]  pushes;
        logic [1:0]  late_pointer;

        assign pop          = queue_ready[q] & ~memory_read;
        assign pushes       = 2'(push_early[q]) + 2'(push_late[q]);
        assign late_pointer = write_pointer + 2'(push_early[q]);

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                write_pointer <= '0;
                read_pointer  <= '0;
                count         <= '0;
            end else begin
                write_pointer <= write_pointer + pushes;
                read_pointer  <= read_pointer + 2'(pop);
                count         <= count + 3'(pushes) - 3'(pop);
            end
        end

        // Both pushes of one cycle land in different entries. Each entry is
        // a register of its own, since entries on different gated clocks in
        // one array would read as a memory of many clocks.
        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic        early_write;
            logic        late_write;
            logic        entry_clock;
            logic [7:0]  address;
            logic [63:0] data;

            assign early_write = push_early[q] & write_pointer == 2'(e);
            assign late_write  = push_late[q] & late_pointer == 2'(e);

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (early_write | late_write),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                address <= late_write ? late_address[q] : early_address[q];
                data    <= late_write ? late_data[q] : early_data[q];
            end

            assign entry_address[e] = address;
            assign entry_data[e]    = data;
        end

        assign queue_ready[q]   = count != '0;
        assign queue_address[q] = entry_address[read_pointer];
        assign queue_data[q]    = entry_data[read_pointer];

        queue_room: assert property (@(posedge clk) disable iff (!reset_n)
            $past(reset_n) |-> count + 3'(pushes) <= 3'd4);
    end

    // ------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------

    // Every check also needs reset_n high at the edge before. A simulation
    // from a random start can show reset_n high, with random state, at the
    // first edge.
    pilot_agrees: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && take |-> in_pilot == head_pilot);

    // H lies between hp and y, so hp + rsh(K e2, 4) needs no saturation
    observation_in_range: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && line_valid[2] |-> 20'(line_re[2]) + line_step_re == 20'(18'(20'(line_re[2]) + line_step_re))
                        && 20'(line_im[2]) + line_step_im == 20'(18'(20'(line_im[2]) + line_step_im)));

    // a follower is 1 to 3 positions above its pilot
    observation_distance: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && observe |-> observe_distance != 2'd0);

    for (genvar level = 1; level < 4; level++) begin : g_level_cover
        for (genvar distance = 1; distance < 4; distance++) begin : g_distance_cover
            observation_used: cover property (@(posedge clk) disable iff (!reset_n)
                observe && observe_level == level && observe_distance == distance);
        end
    end

    schedule_alone: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) |-> $onehot0({post_at[12], post_at[11], post_at[9], post_at[8], post_at[7], post_at[6],
                                     post_at[5], post_at[4], post_at[3], post_at[2], post_at[1]}));

endmodule
