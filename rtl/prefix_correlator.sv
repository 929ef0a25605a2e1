// ------------------------------------------------------------
// prefix_correlator.sv: cyclic-prefix timing and frequency search
// ------------------------------------------------------------

module prefix_correlator (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        scan_mode,
    input  logic [1:0]  cfg_mode,
    input  logic [1:0]  cfg_guard,
    input  logic        clear,
    input  logic        clear_error,
    input  logic        word_valid,
    input  logic [11:0] word_re,
    input  logic [11:0] word_im,
    output logic        sample_hold,
    output logic        sync_locked,
    output logic        sync_symbol_start,
    output logic [9:0]  sync_timing,
    output logic [15:0] sync_frequency,
    output logic        timing_slip
);

    localparam int SUM_WIDTH    = 33;
    localparam int METRIC_WIDTH = 34;
    localparam int BLOCK_WIDTH  = 16;
    localparam int BLOCK_SHIFT  = 12;

    function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
        if (value > 25'sh07fffff)
            return 24'sh7fffff;
        if (value < -25'sh0800000)
            return 24'sh800000;
        return value[23:0];
    endfunction

    function automatic logic signed [15:0] saturate_16(input logic signed [21:0] value);
        if (value > 22'sh007fff)
            return 16'sh7fff;
        if (value < -22'sh008000)
            return 16'sh8000;
        return value[15:0];
    endfunction

    // ------------------------------------------------------------
    // Geometry and restart
    // ------------------------------------------------------------

    // A clear waits until every sample taken before it has left the
    // pipeline and its block result is out. The sample link is held
    // meanwhile, so each sample belongs wholly to one setting.
    logic       clear_pending;
    logic       pipeline_busy;
    logic       restart;
    logic [8:0] delay_last;
    logic [6:0] window_last;
    logic [9:0] period_last;
    logic [9:0] period_length;
    logic [9:0] wrap_limit;
    logic [3:0] tolerance;
    logic [2:0] block_last;
    logic       block_sums;
    logic       even_phases;
    logic [7:0] address_last;
    logic       one_stray;
    logic [9:0] fft_size;
    logic [7:0] guard_length;
    logic [3:0] tolerance_next;
    logic [2:0] block_last_next;
    logic [9:0] period_next;

    assign sample_hold = clear | clear_pending;
    assign restart     = clear_pending & ~pipeline_busy;

    // Blocks of 32 / G periods while the delay line leaves delay memory 1
    // free (modes 1 and 2) and G < 32
    always_comb begin
        case (cfg_mode)
            2'd1:    fft_size = 10'd128;
            2'd2:    fft_size = 10'd256;
            default: fft_size = 10'd512;
        endcase
        guard_length = 8'(fft_size >> (3'd5 - {1'b0, cfg_guard}));
        tolerance_next = (guard_length[7:4] > 4'd4) ? guard_length[7:4] : 4'd4;
        period_next = fft_size + 10'(guard_length);
        case ({cfg_mode, cfg_guard})
            4'b01_00: block_last_next = 3'd7;
            4'b01_01: block_last_next = 3'd3;
            4'b01_10: block_last_next = 3'd1;
            4'b10_00: block_last_next = 3'd3;
            4'b10_01: block_last_next = 3'd1;
            default:  block_last_next = 3'd0;
        endcase
    end

    // The settings, the running sums and the lock state keep the free
    // clock. Their reset values are used, and a gate that is shut through
    // reset would leave them unreset in a simulation that starts in reset.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_pending <= 1'b0;
            delay_last    <= 9'd511;
            window_last   <= 7'd127;
            period_last   <= 10'd639;
            period_length <= 10'd640;
            tolerance     <= 4'd8;
            wrap_limit    <= 10'd632;
            block_last    <= 3'd0;
            block_sums    <= 1'b0;
            even_phases   <= 1'b0;
            address_last  <= 8'd0;
            one_stray     <= 1'b1;
        end else if (restart) begin
            clear_pending <= 1'b0;
            delay_last    <= 9'(fft_size - 10'd1);
            window_last   <= 7'(guard_length - 8'd1);
            period_last   <= period_next - 10'd1;
            period_length <= period_next;
            tolerance     <= tolerance_next;
            wrap_limit    <= period_next - 10'(tolerance_next);
            block_last    <= block_last_next;
            block_sums    <= block_last_next != 3'd0;
            even_phases   <= (cfg_mode == 2'd2) & (block_last_next != 3'd0);
            address_last  <= (cfg_mode == 2'd2) ? 8'(period_next[9:1] - 9'd1) : 8'(period_next - 10'd1);
            one_stray     <= (cfg_mode != 2'd1) & (cfg_mode != 2'd2);
        end else if (clear) begin
            clear_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------

    // A sample enters in stage 0 with word_valid and moves one stage a
    // cycle. Samples are at least two cycles apart, which every stage
    // below relies on to hold its operands for two cycles.
    logic valid_s1, valid_s2, valid_s3, valid_s4, valid_s5, valid_s6;
    logic valid_s7, valid_s8, valid_s9, valid_s10, valid_s11, valid_s12;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_s1  <= 1'b0;
            valid_s2  <= 1'b0;
            valid_s3  <= 1'b0;
            valid_s4  <= 1'b0;
            valid_s5  <= 1'b0;
            valid_s6  <= 1'b0;
            valid_s7  <= 1'b0;
            valid_s8  <= 1'b0;
            valid_s9  <= 1'b0;
            valid_s10 <= 1'b0;
            valid_s11 <= 1'b0;
            valid_s12 <= 1'b0;
        end else begin
            valid_s1  <= word_valid;
            valid_s2  <= valid_s1;
            valid_s3  <= valid_s2;
            valid_s4  <= valid_s3;
            valid_s5  <= valid_s4;
            valid_s6  <= valid_s5;
            valid_s7  <= valid_s6;
            valid_s8  <= valid_s7;
            valid_s9  <= valid_s8;
            valid_s10 <= valid_s9;
            valid_s11 <= valid_s10;
            valid_s12 <= valid_s11;
        end
    end

    // ------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------

    // Read x[n-N] in stage 0 and write x[n] in stage 1, both at the same
    // address, which advances after the write. Only mode 3 reaches delay
    // memory 1, which holds the block sums in modes 1 and 2.
    logic [8:0]  delay_address;
    logic        delay_filled;
    logic        delay_select_0;
    logic [31:0] delay_read_0;
    logic [31:0] delay_read_1;
    logic [23:0] delay_data_0;
    logic [31:0] delay_data_1;
    logic [7:0]  unused_delay_bits;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            delay_address <= '0;
            delay_filled  <= 1'b0;
        end else if (restart) begin
            delay_address <= '0;
            delay_filled  <= 1'b0;
        end else if (valid_s1) begin
            if (delay_address == delay_last) begin
                delay_address <= '0;
                delay_filled  <= 1'b1;
            end else begin
                delay_address <= delay_address + 9'd1;
            end
        end
    end

    assign delay_select_0 = (word_valid | valid_s1) & ~delay_address[8];

    sram_single_port #(.WORDS(256), .BITS(32)) u_delay_memory_0 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .select     (delay_select_0),
        .write      (valid_s1),
        .address    (delay_address[7:0]),
        .write_data ({8'd0, word_im, word_re}),
        .read_data  (delay_read_0)
    );

    // Read registers at the pins, nothing in front. The memory holds its
    // output until the next read, so they still hold x[n-N] in stage 3.
    // Memory 1 also serves the block sums, read in stage 7, so its
    // register keeps the free-running clock.
    logic stage_1_clock;

    clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (valid_s1),
        .test_enable (test_enable),
        .gated_clk   (stage_1_clock)
    );

    // Memory 0 is read only in stage 0, so its output changes only in
    // stage 1 cycles and the register misses nothing while the gate is shut.
    always_ff @(posedge stage_1_clock) begin
        delay_data_0 <= delay_read_0[23:0];
    end

    always_ff @(posedge clk) begin
        delay_data_1 <= delay_read_1;
    end

    assign unused_delay_bits = delay_read_0[31:24];

    // ------------------------------------------------------------
    // Delayed product
    // ------------------------------------------------------------

    // One pair of multipliers serves both components: stage 2 forms
    // xr*dr + xi*di and stage 3 forms xi*dr - xr*di as xi*dr + ~xr*di + di
    logic        [23:0] sample_s2;
    logic               delay_bank_s2;
    logic               delay_filled_s2;
    logic        [23:0] delayed;
    logic signed [11:0] x_re, x_im, d_re, d_im;
    logic signed [11:0] factor_a, factor_c;
    logic signed [24:0] addend;
    logic signed [24:0] product_sum;
    logic signed [24:0] product_raw;
    logic signed [23:0] lag_re_early;
    logic signed [23:0] lag_re, lag_im;

    always_ff @(posedge stage_1_clock) begin
        sample_s2       <= {word_im, word_re};
        delay_bank_s2   <= delay_address[8];
        delay_filled_s2 <= delay_filled;
    end

    assign delayed = !delay_filled_s2 ? 24'd0
                   : delay_bank_s2    ? delay_data_1[23:0]
                   :                    delay_data_0;
    assign x_re    = sample_s2[11:0];
    assign x_im    = sample_s2[23:12];
    assign d_re    = delayed[11:0];
    assign d_im    = delayed[23:12];

    assign factor_a    = valid_s2 ? x_re : x_im;
    assign factor_c    = valid_s2 ? x_im : ~x_re;
    assign addend      = valid_s2 ? 25'sd0 : 25'(d_im);
    assign product_sum = 25'(factor_a * d_re) + 25'(factor_c * d_im) + addend;

    logic stage_3_clock;
    logic stage_4_clock;

    clock_gate u_stage_3_gate (
        .clk         (clk),
        .enable      (valid_s3),
        .test_enable (test_enable),
        .gated_clk   (stage_3_clock)
    );

    clock_gate u_stage_4_gate (
        .clk         (clk),
        .enable      (valid_s4),
        .test_enable (test_enable),
        .gated_clk   (stage_4_clock)
    );

    // Loaded in stages 2 and 3, which no single valid covers
    always_ff @(posedge clk) begin
        product_raw <= product_sum;
    end

    always_ff @(posedge stage_3_clock) begin
        lag_re_early <= saturate_24(product_raw);
    end

    // Saturated once, so the sum adds and later subtracts the same value
    always_ff @(posedge stage_4_clock) begin
        lag_re <= lag_re_early;
        lag_im <= saturate_24(product_raw);
    end

    // ------------------------------------------------------------
    // Correlation window
    // ------------------------------------------------------------

    // Read p[n-G] in stage 4 and write p[n] in stage 5 at the same
    // address. The read and the write, one cycle apart, never meet
    // another sample's access.
    logic [6:0]  window_address;
    logic        window_filled;
    logic        window_filled_s6;
    logic [47:0] window_read;
    logic [47:0] window_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_address   <= '0;
            window_filled    <= 1'b0;
            window_filled_s6 <= 1'b0;
        end else if (restart) begin
            window_address   <= '0;
            window_filled    <= 1'b0;
            window_filled_s6 <= 1'b0;
        end else if (valid_s5) begin
            window_filled_s6 <= window_filled;
            if (window_address == window_last) begin
                window_address <= '0;
                window_filled  <= 1'b1;
            end else begin
                window_address <= window_address + 7'd1;
            end
        end
    end

    sram_single_port #(.WORDS(256), .BITS(48)) u_window_memory (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .select     (valid_s4 | valid_s5),
        .write      (valid_s5),
        .address    ({1'b0, window_address}),
        .write_data ({lag_im, lag_re}),
        .read_data  (window_read)
    );

    logic stage_5_clock;

    clock_gate u_stage_5_gate (
        .clk         (clk),
        .enable      (valid_s5),
        .test_enable (test_enable),
        .gated_clk   (stage_5_clock)
    );

    // The window memory is read only in stage 4, so its output changes
    // only in stage 5 cycles and the register misses nothing while the
    // gate is shut.
    always_ff @(posedge stage_5_clock) begin
        window_data <= window_read;
    end

    // ------------------------------------------------------------
    // Running sum
    // ------------------------------------------------------------

    logic signed [23:0]          old_re, old_im;
    logic signed [SUM_WIDTH-1:0] sum_re, sum_im;

    assign old_re = window_filled_s6 ? window_data[23:0]  : 24'd0;
    assign old_im = window_filled_s6 ? window_data[47:24] : 24'd0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_re <= '0;
            sum_im <= '0;
        end else if (restart) begin
            sum_re <= '0;
            sum_im <= '0;
        end else if (valid_s6) begin
            sum_re <= sum_re + SUM_WIDTH'(lag_re) - SUM_WIDTH'(old_re);
            sum_im <= sum_im + SUM_WIDTH'(lag_im) - SUM_WIDTH'(old_im);
        end
    end

    // ------------------------------------------------------------
    // Phase and block position
    // ------------------------------------------------------------

    // These follow the sample in stages 7 and 8 and advance at the end of
    // stage 8. The search starts with the second period, and block_period
    // counts the periods of a block.
    logic [9:0] phase;
    logic       searching;
    logic [2:0] block_period;
    logic       first_period;
    logic       last_period;
    logic       period_end;
    logic       stored;

    assign first_period = block_period == 3'd0;
    assign last_period  = block_period == block_last;
    assign period_end   = phase == period_last;
    assign stored       = ~even_phases | ~phase[0];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase        <= '0;
            searching    <= 1'b0;
            block_period <= '0;
        end else if (restart) begin
            phase        <= '0;
            searching    <= 1'b0;
            block_period <= '0;
        end else if (valid_s8) begin
            if (period_end) begin
                phase     <= '0;
                searching <= 1'b1;
                if (searching)
                    block_period <= last_period ? 3'd0 : block_period + 3'd1;
            end else begin
                phase <= phase + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------
    // Block sums
    // ------------------------------------------------------------

    // Delay memory 1 holds A at the stored phase's address. A stored
    // sample reads A' of the next stored phase in stage 7, so that the
    // word waits in the pin register for that sample's stage 7, and
    // writes its own A in stage 8. The read and the write, one cycle
    // apart, never meet another sample's access.
    logic [7:0]                  sum_address;
    logic [7:0]                  next_address;
    logic                        next_in_period;
    logic                        sum_read;
    logic                        sum_write;
    logic                        memory_1_select;
    logic                        memory_1_write;
    logic [7:0]                  memory_1_address;
    logic [31:0]                 memory_1_data;
    logic signed [15:0]          prior_re, prior_im;
    logic signed [20:0]          scaled_re, scaled_im;
    logic                        round_re, round_im;
    logic signed [21:0]          block_wide_re, block_wide_im;
    logic signed [15:0]          block_re, block_im;
    logic signed [SUM_WIDTH-1:0] value_re, value_im;

    assign sum_address    = even_phases ? phase[8:1] : phase[7:0];
    assign next_in_period = sum_address != address_last;
    assign next_address   = next_in_period ? sum_address + 8'd1 : 8'd0;
    assign sum_write      = block_sums & searching & stored;

    // The next stored sample reads nothing in a block's first period
    assign sum_read = sum_write & (next_in_period ? ~first_period : ~last_period);

    // The first period of a block writes without reading
    assign prior_re = first_period ? 16'sd0 : delay_data_1[15:0];
    assign prior_im = first_period ? 16'sd0 : delay_data_1[31:16];

    // rsh(S, 12), ties away from zero, with the increment as a carry
    assign scaled_re = sum_re[SUM_WIDTH-1:BLOCK_SHIFT];
    assign scaled_im = sum_im[SUM_WIDTH-1:BLOCK_SHIFT];
    assign round_re  = sum_re[BLOCK_SHIFT-1] & (~sum_re[SUM_WIDTH-1] | (sum_re[BLOCK_SHIFT-2:0] != '0));
    assign round_im  = sum_im[BLOCK_SHIFT-1] & (~sum_im[SUM_WIDTH-1] | (sum_im[BLOCK_SHIFT-2:0] != '0));

    assign block_wide_re = 22'(prior_re) + 22'(scaled_re) + 22'(round_re);
    assign block_wide_im = 22'(prior_im) + 22'(scaled_im) + 22'(round_im);
    assign block_re      = saturate_16(block_wide_re);
    assign block_im      = saturate_16(block_wide_im);

    // V, the value searched, is S itself in blocks of one period. It is
    // taken at the end of stage 7 and used only in stages 8 and 9, and the
    // next sample replaces it no earlier than the end of stage 9.
    logic stage_7_clock;

    clock_gate u_stage_7_gate (
        .clk         (clk),
        .enable      (valid_s7),
        .test_enable (test_enable),
        .gated_clk   (stage_7_clock)
    );

    always_ff @(posedge stage_7_clock) begin
        value_re <= block_sums ? SUM_WIDTH'(block_re) : sum_re;
        value_im <= block_sums ? SUM_WIDTH'(block_im) : sum_im;
    end

    assign memory_1_select  = block_sums ? (valid_s7 & sum_read) | (valid_s8 & sum_write)
                                         : (word_valid | valid_s1) & delay_address[8];
    assign memory_1_write   = block_sums ? valid_s8 : valid_s1;
    assign memory_1_address = !block_sums ? delay_address[7:0]
                            : valid_s8    ? sum_address
                            :               next_address;
    assign memory_1_data    = block_sums ? {value_im[BLOCK_WIDTH-1:0], value_re[BLOCK_WIDTH-1:0]}
                                         : {8'd0, word_im, word_re};

    sram_single_port #(.WORDS(256), .BITS(32)) u_delay_memory_1 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .select     (memory_1_select),
        .write      (memory_1_write),
        .address    (memory_1_address),
        .write_data (memory_1_data),
        .read_data  (delay_read_1)
    );

    // ------------------------------------------------------------
    // Metric
    // ------------------------------------------------------------

    // Phase and flags of the sample in stage 8, held through stage 10
    logic [9:0]              phase_s9;
    logic                    search_s9;
    logic                    search_start_s9;
    logic                    block_end_s9;
    logic [METRIC_WIDTH-1:0] magnitude_re, magnitude_im;
    logic [METRIC_WIDTH-1:0] metric_s9;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            search_s9       <= 1'b0;
            search_start_s9 <= 1'b0;
            block_end_s9    <= 1'b0;
        end else if (restart) begin
            search_s9       <= 1'b0;
            search_start_s9 <= 1'b0;
            block_end_s9    <= 1'b0;
        end else if (valid_s8) begin
            search_s9       <= searching & last_period & stored;
            search_start_s9 <= phase == 10'd0;
            block_end_s9    <= searching & last_period & period_end;
        end
    end

    logic stage_8_clock;

    clock_gate u_stage_8_gate (
        .clk         (clk),
        .enable      (valid_s8),
        .test_enable (test_enable),
        .gated_clk   (stage_8_clock)
    );

    // Absolute values as inverted bits plus a carry each
    assign magnitude_re = METRIC_WIDTH'(value_re ^ {SUM_WIDTH{value_re[SUM_WIDTH-1]}});
    assign magnitude_im = METRIC_WIDTH'(value_im ^ {SUM_WIDTH{value_im[SUM_WIDTH-1]}});

    // The metric is compared only in stage 9, so it is taken with the
    // phase at the end of stage 8.
    always_ff @(posedge stage_8_clock) begin
        phase_s9  <= phase;
        metric_s9 <= magnitude_re + magnitude_im
                   + METRIC_WIDTH'(value_re[SUM_WIDTH-1]) + METRIC_WIDTH'(value_im[SUM_WIDTH-1]);
    end

    // ------------------------------------------------------------
    // Candidate search
    // ------------------------------------------------------------

    // Compare in stage 9. While locked the peak value registers take V at
    // the held timing instead of the candidate's, which is what the angle
    // unit then needs, and the candidate keeps only its phase.
    logic [METRIC_WIDTH-1:0]     best_metric;
    logic [9:0]                  best_phase;
    logic signed [SUM_WIDTH-1:0] best_re, best_im;
    logic [9:0]                  held_timing;
    logic                        locked;
    logic                        take_peak;
    logic                        take_held;
    logic                        take_value;
    logic                        block_end;
    logic [9:0]                  phase_s11;

    assign take_peak  = valid_s9 & search_s9 & (search_start_s9 | (metric_s9 > best_metric));
    assign take_held  = valid_s9 & search_s9 & (phase_s9 == held_timing);
    assign take_value = locked ? take_held : take_peak;

    logic peak_clock;
    logic best_value_clock;
    logic stage_10_clock;

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (take_peak),
        .test_enable (test_enable),
        .gated_clk   (peak_clock)
    );

    clock_gate u_best_value_gate (
        .clk         (clk),
        .enable      (take_value),
        .test_enable (test_enable),
        .gated_clk   (best_value_clock)
    );

    clock_gate u_stage_10_gate (
        .clk         (clk),
        .enable      (valid_s10),
        .test_enable (test_enable),
        .gated_clk   (stage_10_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            block_end <= 1'b0;
        else
            block_end <= valid_s9 & block_end_s9;
    end

    always_ff @(posedge peak_clock or negedge reset_n) begin
        if (!reset_n) begin
            best_metric <= '0;
            best_phase  <= '0;
        end else begin
            best_metric <= metric_s9;
            best_phase  <= phase_s9;
        end
    end

    always_ff @(posedge best_value_clock or negedge reset_n) begin
        if (!reset_n) begin
            best_re <= '0;
            best_im <= '0;
        end else begin
            best_re <= value_re;
            best_im <= value_im;
        end
    end

    always_ff @(posedge stage_10_clock) begin
        phase_s11 <= phase_s9;
    end

    // ------------------------------------------------------------
    // Frequency
    // ------------------------------------------------------------

    // The angle unit loads the peak registers in the cycle after the
    // block's last sample. The next sample can replace them only at the
    // end of the cycle after that.
    logic        cordic_busy;
    logic        cordic_done;
    logic [15:0] block_angle;

    angle_cordic #(.INPUT_WIDTH(SUM_WIDTH)) u_angle_cordic (
        .clk     (clk),
        .reset_n (reset_n),
        .test_enable (test_enable),
        .start   (block_end),
        .x_in    (best_re),
        .y_in    (best_im),
        .busy    (cordic_busy),
        .done    (cordic_done),
        .angle   (block_angle)
    );

    // ------------------------------------------------------------
    // Lock detector
    // ------------------------------------------------------------

    // The candidate is compared with T_lock while locked and with the
    // previous candidate otherwise, around the period, so a peak that
    // straddles the period boundary still agrees with itself. Offset,
    // wrap and compare take one stage each after the block end. The
    // angle unit takes 17 cycles, so the status outputs already see the
    // new lock state.
    logic [1:0]  lock_count;
    logic [2:0]  slip_count;
    logic        miss;
    logic [9:0]  previous_timing;
    logic        previous_valid;
    logic [9:0]  pulse_phase;
    logic [9:0]  reference;
    logic        offset_ready;
    logic        distance_ready;
    logic [10:0] offset;
    logic [9:0]  distance;
    logic        near;

    assign reference = locked ? held_timing : previous_timing;

    logic offset_load;
    logic offset_clock;
    logic distance_clock;

    assign offset_load = restart | block_end;

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_load),
        .test_enable (test_enable),
        .gated_clk   (offset_clock)
    );

    clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (offset_ready),
        .test_enable (test_enable),
        .gated_clk   (distance_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            offset_ready <= 1'b0;
        else if (restart)
            offset_ready <= 1'b0;
        else
            offset_ready <= block_end;
    end

    // Offset. While unlocked the held timing follows the candidate, so
    // that a lock finds it, and the value at it, already in place.
    always_ff @(posedge offset_clock or negedge reset_n) begin
        if (!reset_n) begin
            offset      <= '0;
            held_timing <= '0;
            pulse_phase <= 10'd1;
        end else if (restart) begin
            offset      <= '0;
            held_timing <= '0;
            pulse_phase <= 10'd1;
        end else begin
            offset <= {1'b0, best_phase} - {1'b0, reference};
            if (!locked) begin
                held_timing <= best_phase;
                pulse_phase <= (best_phase == period_last) ? 10'd0 : best_phase + 10'd1;
            end
        end
    end

    // Wrap into one period
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            distance_ready <= 1'b0;
        else
            distance_ready <= offset_ready;
    end

    always_ff @(posedge distance_clock or negedge reset_n) begin
        if (!reset_n)
            distance <= '0;
        else
            distance <= offset[10] ? offset[9:0] + period_length : offset[9:0];
    end

    // Compare and decide. Mode 3 passes over one stray candidate while
    // unlocked.
    assign near = (distance <= 10'(tolerance)) | (distance >= wrap_limit);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            locked          <= 1'b0;
            lock_count      <= '0;
            slip_count      <= '0;
            miss            <= 1'b0;
            previous_timing <= '0;
            previous_valid  <= 1'b0;
        end else if (restart) begin
            locked          <= 1'b0;
            lock_count      <= '0;
            slip_count      <= '0;
            miss            <= 1'b0;
            previous_timing <= '0;
            previous_valid  <= 1'b0;
        end else if (distance_ready) begin
            if (!locked) begin
                if (previous_valid & near) begin
                    lock_count      <= lock_count + 2'd1;
                    miss            <= 1'b0;
                    previous_timing <= held_timing;
                    if (lock_count == 2'd2) begin
                        locked     <= 1'b1;
                        slip_count <= '0;
                    end
                end else if (previous_valid & one_stray & ~miss) begin
                    miss <= 1'b1;
                end else begin
                    lock_count      <= '0;
                    miss            <= 1'b0;
                    previous_timing <= held_timing;
                    previous_valid  <= 1'b1;
                end
            end else if (near) begin
                slip_count <= '0;
            end else if (slip_count != 3'd4) begin
                slip_count <= slip_count + 3'd1;
            end
        end
    end

    // Slip flag, sticky until cleared
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            timing_slip <= 1'b0;
        else if (distance_ready & locked & ~near & (slip_count >= 3'd3))
            timing_slip <= 1'b1;
        else if (clear_error)
            timing_slip <= 1'b0;
    end

    // Nothing left in flight for a clear
    assign pipeline_busy = word_valid | valid_s1 | valid_s2 | valid_s3 | valid_s4 | valid_s5
                         | valid_s6 | valid_s7 | valid_s8 | valid_s9 | valid_s10 | valid_s11
                         | valid_s12 | block_end | offset_ready | distance_ready
                         | cordic_busy | cordic_done;

    // ------------------------------------------------------------
    // Symbol start
    // ------------------------------------------------------------

    // The pulse is decided in stage 12 from the lock flag, not from
    // sync_locked. A block's decision sets the flag at the end of its last
    // sample's stage 12, so that sample sees it clear and the next one, two
    // or more cycles later, sees it set.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            sync_symbol_start <= 1'b0;
        else
            sync_symbol_start <= valid_s12 & locked & (phase_s11 == pulse_phase);
    end

    // ------------------------------------------------------------
    // Status outputs
    // ------------------------------------------------------------

    // Lock, timing and frequency change together when the angle is ready
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sync_locked    <= 1'b0;
            sync_timing    <= '0;
            sync_frequency <= '0;
        end else if (restart) begin
            sync_locked    <= 1'b0;
            sync_timing    <= '0;
            sync_frequency <= '0;
        end else if (cordic_done) begin
            sync_locked    <= locked;
            sync_timing    <= held_timing;
            sync_frequency <= block_angle;
        end
    end

endmodule
