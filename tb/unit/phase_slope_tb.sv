// ------------------------------------------------------------
// phase_slope_tb.sv: phase slope and correction loop bench
// ------------------------------------------------------------

`timescale 1ns / 1ps

module phase_slope_tb;

    localparam int CAPACITY     = 4096;
    localparam int SETTLE       = 24;

    localparam int EVENT_SLOT     = 0;
    localparam int EVENT_END      = 1;
    localparam int EVENT_SETTINGS = 2;
    localparam int EVENT_GAINS    = 4;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic [1:0]  cfg_mode = 2'd3;
    logic [15:0] cfg_loop_gains = 16'h7352;
    logic        clear_tracker = 1'b0;
    logic        clear_loops = 1'b0;
    logic        clear_error = 1'b0;
    logic        carrier_valid = 1'b0;
    logic [11:0] carrier_re = '0;
    logic [11:0] carrier_im = '0;
    logic        carrier_slot_valid = 1'b0;
    logic [3:0]  carrier_slot = '0;
    logic        burst_end = 1'b0;
    logic        error_pending;
    logic        error_valid;
    logic [15:0] alpha;
    logic [15:0] beta;
    logic        corr_valid;
    logic        corr_ready = 1'b0;
    logic [15:0] corr_frequency;
    logic [15:0] corr_timing;
    logic        correction_lost;

    always #5 clk = ~clk;

    phase_slope u_phase_slope (
        .clk                (clk),
        .reset_n            (reset_n),
        .test_enable        (1'b0),
        .cfg_mode           (cfg_mode),
        .clear              (clear_tracker),
        .carrier_valid      (carrier_valid),
        .carrier_re         (carrier_re),
        .carrier_im         (carrier_im),
        .carrier_slot_valid (carrier_slot_valid),
        .carrier_slot       (carrier_slot),
        .burst_end          (burst_end),
        .error_pending      (error_pending),
        .error_valid        (error_valid),
        .alpha              (alpha),
        .beta               (beta)
    );

    correction_loops u_correction_loops (
        .clk             (clk),
        .reset_n         (reset_n),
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
    // Slot carriers by mode
    // ------------------------------------------------------------

    function automatic int carriers_of(input int mode);
        return mode == 1 ? 108 : mode == 2 ? 216 : 432;
    endfunction

    // With +bunched the slots sit on consecutive carriers, which the
    // standard never does, to show that the queue check can fail
    int bunched = 0;

    function automatic int slot_carrier(input int mode, input int slot);
        int mode_1 [3]  = '{35, 49, 79};
        int mode_2 [6]  = '{23, 98, 101, 118, 136, 178};
        int mode_3 [12] = '{7, 89, 101, 131, 206, 209, 226, 244, 286, 349, 377, 407};
        if (bunched != 0)
            return 20 + slot;
        return mode == 1 ? mode_1[slot] : mode == 2 ? mode_2[slot] : mode_3[slot];
    endfunction

    function automatic int slots_of(input int mode);
        return mode == 1 ? 3 : mode == 2 ? 6 : 12;
    endfunction

    // ------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------

    logic [27:0] events [CAPACITY];
    logic [31:0] errors [CAPACITY];
    logic [31:0] words  [CAPACITY];
    logic [31:0] counts [3];
    string       prefix;
    int          seed;
    int          failures = 0;
    int          checks = 0;
    int          errors_seen = 0;
    int          lost = 0;
    int          words_seen = 0;
    logic        hold_port = 1'b0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 10)
            $display("%0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------

    always @(posedge clk) begin
        if (reset_n && error_valid) begin
            checks++;
            if (errors_seen >= int'(counts[1]))
                fail("extra error pair");
            else if ({alpha, beta} != errors[errors_seen])
                fail($sformatf("error %0d is %08h, expected %08h",
                               errors_seen, {alpha, beta}, errors[errors_seen]));
            errors_seen++;
            if (lost != 0 && errors_seen == int'(counts[1]) - lost - 1)
                hold_port = 1'b1;
        end
        if (reset_n && corr_valid && corr_ready) begin
            checks++;
            if (words_seen >= int'(counts[2]) - lost)
                fail("extra correction word");
            else if ({corr_frequency, corr_timing} != words[kept_word(words_seen)])
                fail($sformatf("word %0d is %08h, expected %08h of word %0d",
                               words_seen, {corr_frequency, corr_timing}, words[kept_word(words_seen)],
                               kept_word(words_seen)));
            words_seen++;
        end
    end

    // The held port keeps word N-4 of N, and the spare ends with the
    // newest, N-1, so words N-3 and N-2 are lost
    function automatic int kept_word(input int delivered);
        if (lost != 0 && delivered == int'(counts[2]) - lost - 1)
            return int'(counts[2]) - 1;
        return delivered;
    endfunction

    // Pair queue never overflows at the standard's slot positions
    always @(posedge clk) begin
        if (reset_n && u_phase_slope.push && !u_phase_slope.pop
                && u_phase_slope.queue_count == 2'd2)
            fail("pair queue overflow");
    end

    // Random stalls on the correction port, then a long hold to fill it
    always @(posedge clk) begin
        #2 corr_ready = !hold_port && ($urandom_range(0, 9) < 7);
    end

    // ------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
        #2;
    endtask

    initial begin
        int mode = 3;
        int index = 0;

        if (!$value$plusargs("prefix=%s", prefix))
            $fatal(1, "no +prefix");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($value$plusargs("bunched=%d", bunched));
        void'($urandom(seed));
        $readmemh({prefix, "_counts.hex"}, counts);
        $readmemh({prefix, "_events.hex"}, events);
        $readmemh({prefix, "_errors.hex"}, errors);
        $readmemh({prefix, "_words.hex"}, words);

        // The port is held for the last four words where there are that
        // many, so that two of them are lost
        lost = (counts[2] >= 4) ? 2 : 0;

        idle(4);
        reset_n = 1'b1;
        idle(3);

        while (index < int'(counts[0])) begin
            int kind;
            kind = int'(events[index][27:24]);

            // Settings between bursts, often sooner than the settle time so
            // that they land while the last burst's angles are still due
            if (kind != EVENT_SLOT) begin
                idle($urandom_range(0, 2) != 0 ? $urandom_range(1, 4) : $urandom_range(1, 60));
                if (kind == EVENT_SETTINGS) begin
                    mode          = int'(events[index][1:0]);
                    cfg_mode      = events[index][1:0];
                    clear_tracker = events[index][2];
                    clear_loops   = events[index][3];
                end else begin
                    cfg_loop_gains = events[index][15:0];
                end
                idle(1);
                clear_tracker = 1'b0;
                clear_loops   = 1'b0;
                index++;
                continue;
            end

            // One burst, back to back after the settle time or later
            if ($urandom_range(0, 3) == 0)
                idle($urandom_range(SETTLE + 1, 400));
            else
                idle(SETTLE + 1);
            for (int c = 0, slot = 0; c < carriers_of(mode); c++) begin
                carrier_valid      = 1'b1;
                carrier_slot_valid = 1'b0;
                carrier_re         = 12'($urandom);
                carrier_im         = 12'($urandom);
                if (slot < slots_of(mode) && c == slot_carrier(mode, slot)) begin
                    if (int'(events[index][27:24]) != EVENT_SLOT)
                        $fatal(1, "event %0d is not a slot carrier", index);
                    carrier_slot_valid = 1'b1;
                    carrier_slot       = 4'(slot);
                    carrier_re         = events[index][11:0];
                    carrier_im         = events[index][23:12];
                    slot++;
                    index++;
                end
                idle(1);
                carrier_valid      = 1'b0;
                carrier_slot_valid = 1'b0;
                if ($urandom_range(0, 19) == 0)
                    idle($urandom_range(1, 3));
            end
            if (int'(events[index][27:24]) != EVENT_END)
                $fatal(1, "event %0d is not a burst end", index);
            burst_end = 1'b1;
            idle(1);
            burst_end = 1'b0;
            index++;
        end

        idle(600);
        hold_port = 1'b0;
        idle(20);

        if (errors_seen != int'(counts[1]))
            fail($sformatf("%0d error pairs seen, %0d expected", errors_seen, counts[1]));
        if (words_seen != int'(counts[2]) - lost)
            fail($sformatf("%0d words seen, %0d expected", words_seen, int'(counts[2]) - lost));
        if (correction_lost != (lost != 0))
            fail($sformatf("lost-word flag %0d", correction_lost));
        clear_error = 1'b1;
        idle(1);
        clear_error = 1'b0;
        if (correction_lost)
            fail("lost-word flag survived clear_error");

        $display("phase_slope and correction_loops %s: %0d checks, %0d failures", prefix, checks + 4, failures);
        if (failures != 0)
            $fatal(1, "phase_slope mismatches");
        $finish;
    end

endmodule
