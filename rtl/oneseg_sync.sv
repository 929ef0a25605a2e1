// ------------------------------------------------------------
// oneseg_sync.sv: one-segment synchronizer and channel estimator
// ------------------------------------------------------------

module oneseg_sync #(
    parameter int REGFILE_ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fft_valid,
    output logic        fft_ready,
    input  logic [11:0] fft_re,
    input  logic [11:0] fft_im,
    input  logic        fft_first,
    input  logic        fft_config,

    input  logic        sample_valid,
    output logic        sample_ready,
    input  logic [11:0] sample_re,
    input  logic [11:0] sample_im,

    output logic        est_valid,
    input  logic        est_ready,
    output logic [11:0] est_carrier_re,
    output logic [11:0] est_carrier_im,
    output logic [17:0] est_channel_re,
    output logic [17:0] est_channel_im,
    output logic [8:0]  est_index,
    output logic        est_first,
    output logic [3:0]  est_kind,

    output logic        corr_valid,
    input  logic        corr_ready,
    output logic [15:0] corr_frequency,
    output logic [15:0] corr_timing,

    output logic        sync_locked,
    output logic        sync_symbol_start,
    output logic [9:0]  sync_timing,
    output logic [1:0]  sync_mode,
    output logic [1:0]  sync_guard,
    output logic [15:0] sync_frequency,
    output logic [3:0]  sync_error,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------

    localparam int TRACKER_DELAY   = 7;
    localparam int SETTLE_CYCLES   = 24;

    // Room for every carrier between the FFT port and the east port
    // register, plus the held and in-flight words and the stale credit.
    localparam int OUTPUT_DEPTH    = TRACKER_DELAY + 11;
    localparam int COUNT_BITS      = $clog2(OUTPUT_DEPTH + 4);

    // ------------------------------------------------------------
    // Reset and scan
    // ------------------------------------------------------------

    logic reset_n;

    reset_synchronizer u_reset_synchronizer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset_n   (reset_n)
    );

    // Every clock gate's test enable. scan_en opens the gates for shift,
    // and the internal reset opens them while it is asserted, so that a
    // register behind a gate sees rising edges with its reset low and
    // clears as in silicon, where the asynchronous reset acts by level.
    // The gates close at the edge after the release, when the enables
    // that the reset cleared take over. Each unit's test_enable input
    // carries this net, not the scan port, and feeds only its gates' test
    // enables.
    logic gate_test_enable;

    assign gate_test_enable = scan_en | ~reset_n;

    // Every gate is open at every rising edge with the internal reset low;
    // the clock gate wrapper checks that an open test enable passes the edge
    gates_open_in_reset: assert property (@(posedge clk) !reset_n |-> gate_test_enable);

    // Chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------

    logic        config_write;
    logic [2:0]  config_address;
    logic [15:0] config_data;
    logic        config_last;
    logic [1:0]  cfg_mode;
    logic [1:0]  cfg_guard;
    logic [1:0]  cfg_symbol;
    logic [15:0] cfg_noise;
    logic [15:0] cfg_process;
    logic [15:0] cfg_rate_gain;
    logic [15:0] cfg_loop_gains;
    logic        symbol_load;
    logic        clear_correlator;
    logic        clear_tracker;
    logic        clear_loops;
    logic        clear_error;

    config_registers u_config_registers (
        .clk              (clk),
        .reset_n          (reset_n),
        .test_enable      (gate_test_enable),
        .config_write     (config_write),
        .config_address   (config_address),
        .config_data      (config_data),
        .config_last      (config_last),
        .cfg_mode         (cfg_mode),
        .cfg_guard        (cfg_guard),
        .cfg_symbol       (cfg_symbol),
        .cfg_noise        (cfg_noise),
        .cfg_process      (cfg_process),
        .cfg_rate_gain    (cfg_rate_gain),
        .cfg_loop_gains   (cfg_loop_gains),
        .symbol_load      (symbol_load),
        .clear_correlator (clear_correlator),
        .clear_tracker    (clear_tracker),
        .clear_loops      (clear_loops),
        .clear_error      (clear_error)
    );

    assign sync_mode  = cfg_mode;
    assign sync_guard = cfg_guard;

    // ------------------------------------------------------------
    // Carrier input
    // ------------------------------------------------------------

    logic                  tracker_ready;
    logic                  burst_pending;
    logic [1:0]            burst_phase;
    logic                  framed_valid;
    logic [8:0]            framed_index;
    logic                  framed_first;
    logic                  framed_last;
    logic [1:0]            framed_phase;
    logic [11:0]           framed_re;
    logic [11:0]           framed_im;
    logic [COUNT_BITS-1:0] delivered_count;
    logic                  correction_lost;
    logic                  timing_slip;

    carrier_input #(
        .OUTPUT_DEPTH  (OUTPUT_DEPTH),
        .COUNT_BITS    (COUNT_BITS),
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) u_carrier_input (
        .clk             (clk),
        .reset_n         (reset_n),
        .test_enable     (gate_test_enable),
        .fft_valid       (fft_valid),
        .fft_ready       (fft_ready),
        .fft_re          (fft_re),
        .fft_im          (fft_im),
        .fft_first       (fft_first),
        .fft_config      (fft_config),
        .cfg_mode        (cfg_mode),
        .cfg_symbol      (cfg_symbol),
        .symbol_load     (symbol_load),
        .clear_error     (clear_error),
        .config_write    (config_write),
        .config_address  (config_address),
        .config_data     (config_data),
        .config_last     (config_last),
        .tracker_ready   (tracker_ready),
        .burst_pending   (burst_pending),
        .burst_phase     (burst_phase),
        .carrier_valid   (framed_valid),
        .carrier_index   (framed_index),
        .carrier_first   (framed_first),
        .carrier_last    (framed_last),
        .carrier_phase   (framed_phase),
        .carrier_re      (framed_re),
        .carrier_im      (framed_im),
        .delivered_count (delivered_count),
        .correction_lost (correction_lost),
        .timing_slip     (timing_slip),
        .sync_error      (sync_error)
    );

    // ------------------------------------------------------------
    // Pilot extraction
    // ------------------------------------------------------------

    logic        pilot_valid;
    logic [8:0]  pilot_index;
    logic        pilot_first;
    logic        pilot_last;
    logic [1:0]  pilot_column;
    logic [11:0] pilot_re;
    logic [11:0] pilot_im;
    logic [2:0]  pilot_kind;
    logic        pilot_scattered;
    logic [17:0] pilot_y_re;
    logic [17:0] pilot_y_im;
    logic        pilot_slot_valid;
    logic [3:0]  pilot_slot;
    logic        burst_end;

    pilot_extractor u_pilot_extractor (
        .clk              (clk),
        .reset_n          (reset_n),
        .test_enable      (gate_test_enable),
        .cfg_mode         (cfg_mode),
        .carrier_valid    (framed_valid),
        .carrier_index    (framed_index),
        .carrier_first    (framed_first),
        .carrier_last     (framed_last),
        .carrier_phase    (framed_phase),
        .carrier_re       (framed_re),
        .carrier_im       (framed_im),
        .pilot_valid      (pilot_valid),
        .pilot_index      (pilot_index),
        .pilot_first      (pilot_first),
        .pilot_last       (pilot_last),
        .pilot_column     (pilot_column),
        .pilot_re         (pilot_re),
        .pilot_im         (pilot_im),
        .pilot_kind       (pilot_kind),
        .pilot_scattered  (pilot_scattered),
        .pilot_y_re       (pilot_y_re),
        .pilot_y_im       (pilot_y_im),
        .pilot_slot_valid (pilot_slot_valid),
        .pilot_slot       (pilot_slot),
        .burst_end        (burst_end)
    );

    // ------------------------------------------------------------
    // Doppler tracker
    // ------------------------------------------------------------

    logic        position_valid;
    logic [7:0]  position_index;
    logic [17:0] position_estimate_re;
    logic [17:0] position_estimate_im;
    logic        position_usable;

    doppler_tracker #(
        .REGFILE_ENTRIES (REGFILE_ENTRIES)
    ) u_doppler_tracker (
        .clk                  (clk),
        .reset_n              (reset_n),
        .test_enable          (gate_test_enable),
        .scan_mode            (scan_mode),
        .cfg_mode             (cfg_mode),
        .cfg_noise            (cfg_noise),
        .cfg_process          (cfg_process),
        .cfg_rate_gain        (cfg_rate_gain),
        .clear_tracker        (clear_tracker),
        .burst_phase          (burst_phase),
        .burst_pending        (burst_pending),
        .carrier_valid        (pilot_valid),
        .carrier_index        (pilot_index),
        .carrier_pilot        (pilot_scattered),
        .carrier_y_re         (pilot_y_re),
        .carrier_y_im         (pilot_y_im),
        .position_valid       (position_valid),
        .position_index       (position_index),
        .position_estimate_re (position_estimate_re),
        .position_estimate_im (position_estimate_im),
        .position_usable      (position_usable)
    );

    assign tracker_ready = 1'b1;

    // ------------------------------------------------------------
    // Interpolation and east port
    // ------------------------------------------------------------

    logic        estimate_valid;
    logic [8:0]  estimate_index;
    logic        estimate_first;
    logic [3:0]  estimate_kind;
    logic [11:0] estimate_carrier_re;
    logic [11:0] estimate_carrier_im;
    logic [17:0] estimate_channel_re;
    logic [17:0] estimate_channel_im;

    frequency_interpolator #(
        .ALIGN_DELAY (TRACKER_DELAY)
    ) u_frequency_interpolator (
        .clk                  (clk),
        .reset_n              (reset_n),
        .test_enable          (gate_test_enable),
        .carrier_valid        (pilot_valid),
        .carrier_index        (pilot_index),
        .carrier_first        (pilot_first),
        .carrier_last         (pilot_last),
        .carrier_column       (pilot_column),
        .carrier_re           (pilot_re),
        .carrier_im           (pilot_im),
        .carrier_kind         (pilot_kind),
        .position_valid       (position_valid),
        .position_index       (position_index),
        .position_estimate_re (position_estimate_re),
        .position_estimate_im (position_estimate_im),
        .position_usable      (position_usable),
        .estimate_valid       (estimate_valid),
        .estimate_index       (estimate_index),
        .estimate_first       (estimate_first),
        .estimate_kind        (estimate_kind),
        .estimate_carrier_re  (estimate_carrier_re),
        .estimate_carrier_im  (estimate_carrier_im),
        .estimate_channel_re  (estimate_channel_re),
        .estimate_channel_im  (estimate_channel_im)
    );

    estimate_output #(
        .DEPTH      (OUTPUT_DEPTH),
        .COUNT_BITS (COUNT_BITS)
    ) u_estimate_output (
        .clk                 (clk),
        .reset_n             (reset_n),
        .test_enable         (gate_test_enable),
        .estimate_valid      (estimate_valid),
        .estimate_index      (estimate_index),
        .estimate_first      (estimate_first),
        .estimate_kind       (estimate_kind),
        .estimate_carrier_re (estimate_carrier_re),
        .estimate_carrier_im (estimate_carrier_im),
        .estimate_channel_re (estimate_channel_re),
        .estimate_channel_im (estimate_channel_im),
        .est_valid           (est_valid),
        .est_ready           (est_ready),
        .est_carrier_re      (est_carrier_re),
        .est_carrier_im      (est_carrier_im),
        .est_channel_re      (est_channel_re),
        .est_channel_im      (est_channel_im),
        .est_index           (est_index),
        .est_first           (est_first),
        .est_kind            (est_kind),
        .delivered_count     (delivered_count)
    );

    // ------------------------------------------------------------
    // Phase slope and correction loops
    // ------------------------------------------------------------

    logic        error_pending;
    logic        error_valid;
    logic [15:0] alpha;
    logic [15:0] beta;

    phase_slope u_phase_slope (
        .clk                (clk),
        .reset_n            (reset_n),
        .test_enable        (gate_test_enable),
        .cfg_mode           (cfg_mode),
        .clear              (clear_tracker),
        .carrier_valid      (pilot_valid),
        .carrier_re         (pilot_re),
        .carrier_im         (pilot_im),
        .carrier_slot_valid (pilot_slot_valid),
        .carrier_slot       (pilot_slot),
        .burst_end          (burst_end),
        .error_pending      (error_pending),
        .error_valid        (error_valid),
        .alpha              (alpha),
        .beta               (beta)
    );

    correction_loops u_correction_loops (
        .clk             (clk),
        .reset_n         (reset_n),
        .test_enable     (gate_test_enable),
        .cfg_loop_gains  (cfg_loop_gains),
        .clear_loops     (clear_loops),
        .clear_error     (clear_error),
        .error_pending   (error_pending),
        .error_valid     (error_valid),
        .alpha           (alpha),
        .beta            (beta),
        .corr_valid      (corr_valid),
        .corr_ready      (corr_ready),
        .corr_frequency  (corr_frequency),
        .corr_timing     (corr_timing),
        .correction_lost (correction_lost)
    );

    // ------------------------------------------------------------
    // Time-domain synchronization
    // ------------------------------------------------------------

    logic        sample_hold;
    logic        word_valid;
    logic [11:0] word_re;
    logic [11:0] word_im;

    sample_input u_sample_input (
        .clk          (clk),
        .reset_n      (reset_n),
        .sample_valid (sample_valid),
        .sample_ready (sample_ready),
        .sample_re    (sample_re),
        .sample_im    (sample_im),
        .hold         (sample_hold),
        .word_valid   (word_valid),
        .word_re      (word_re),
        .word_im      (word_im)
    );

    prefix_correlator u_prefix_correlator (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_enable       (gate_test_enable),
        .scan_mode         (scan_mode),
        .cfg_mode          (cfg_mode),
        .cfg_guard         (cfg_guard),
        .clear             (clear_correlator),
        .clear_error       (clear_error),
        .word_valid        (word_valid),
        .word_re           (word_re),
        .word_im           (word_im),
        .sample_hold       (sample_hold),
        .sync_locked       (sync_locked),
        .sync_symbol_start (sync_symbol_start),
        .sync_timing       (sync_timing),
        .sync_frequency    (sync_frequency),
        .timing_slip       (timing_slip)
    );

endmodule
