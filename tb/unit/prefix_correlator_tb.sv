// ------------------------------------------------------------
// prefix_correlator_tb.sv: sample link and correlator bench
// ------------------------------------------------------------

`timescale 1ns / 1ps

module prefix_correlator_tb;

    localparam int CAPACITY       = 65536;
    localparam int STATUS_LIMIT   = 1024;
    localparam int START_LIMIT    = 4096;
    localparam int START_DELAY    = 13;
    localparam int DUE_SLOTS      = 32;
    localparam int DRAIN_CYCLES   = 200;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic [1:0]  cfg_mode = 2'd3;
    logic [1:0]  cfg_guard = 2'd3;
    logic        clear = 1'b0;
    logic        clear_error = 1'b0;
    logic        sample_valid = 1'b0;
    logic        sample_ready;
    logic [11:0] sample_re = '0;
    logic [11:0] sample_im = '0;
    logic        sample_hold;
    logic        word_valid;
    logic [11:0] word_re;
    logic [11:0] word_im;
    logic        sync_locked;
    logic        sync_symbol_start;
    logic [9:0]  sync_timing;
    logic [15:0] sync_frequency;
    logic        timing_slip;

    always #5 clk = ~clk;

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
        .test_enable       (1'b0),
        .reset_n           (reset_n),
        .scan_mode         (1'b0),
        .cfg_mode          (cfg_mode),
        .cfg_guard         (cfg_guard),
        .clear             (clear),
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

    // ------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------

    logic [27:0] inputs   [CAPACITY];
    logic [27:0] statuses [STATUS_LIMIT];
    logic [31:0] starts   [START_LIMIT];
    logic [31:0] counts   [4];
    string       prefix;
    int          seed;
    int          expect_starts = 0;
    int          failures = 0;
    int          checks = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 10)
            $display("%0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------

    int          accepted = 0;
    int          status_index = 1;
    int          starts_seen = 0;
    int          start_index = 0;
    longint      edges = 0;
    bit          start_due [DUE_SLOTS];
    logic [27:0] last_status = '0;
    logic        ready_seen = 1'b0;
    logic        accepted_last = 1'b0;

    always @(posedge clk) begin
        #1;
        if (reset_n) begin
            logic [27:0] status;

            // Link pacing
            if (accepted_last && sample_ready)
                fail("sample_ready high in the cycle after a transfer");
            accepted_last = 1'b0;

            // Status sequence
            status = {1'b0, sync_locked, sync_timing, sync_frequency};
            if (status != last_status) begin
                checks++;
                if (status_index >= counts[1])
                    fail($sformatf("extra status %07h", status));
                else if (status != statuses[status_index])
                    fail($sformatf("status %0d is %07h, expected %07h",
                                   status_index, status, statuses[status_index]));
                status_index++;
                last_status = status;
            end

            // Symbol start START_DELAY edges after the transfer of each
            // listed sample, and at no other edge
            if (sync_symbol_start !== start_due[edges % DUE_SLOTS])
                fail($sformatf("symbol start %b at edge %0d, expected %0d", sync_symbol_start,
                               edges, start_due[edges % DUE_SLOTS]));
            if (sync_symbol_start)
                starts_seen++;
            start_due[edges % DUE_SLOTS] = 1'b0;
        end
    end

    // Transfers are counted on the edge that takes them
    always @(posedge clk) begin
        edges++;
        if (reset_n && sample_valid && sample_ready) begin
            if (start_index < int'(counts[3]) && accepted == int'(starts[start_index])) begin
                start_due[(edges + START_DELAY) % DUE_SLOTS] = 1'b1;
                start_index++;
            end
            accepted++;
            accepted_last = 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------

    initial begin
        if (!$value$plusargs("prefix=%s", prefix))
            $fatal(1, "no +prefix");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($value$plusargs("expect_starts=%d", expect_starts));
        void'($urandom(seed));
        $readmemh({prefix, "_counts.hex"}, counts);
        $readmemh({prefix, "_in.hex"}, inputs);
        $readmemh({prefix, "_status.hex"}, statuses);
        $readmemh({prefix, "_starts.hex"}, starts);

        repeat (4) @(posedge clk);
        #2 reset_n = 1'b1;

        for (int i = 0; i < int'(counts[0]); i++) begin
            if (inputs[i][24]) begin
                repeat ($urandom_range(0, 30)) @(posedge clk);
                #2;
                cfg_mode    = inputs[i][3:2];
                cfg_guard   = inputs[i][1:0];
                clear       = inputs[i][4];
                clear_error = inputs[i][5];
                @(posedge clk);
                #2;
                clear       = 1'b0;
                clear_error = 1'b0;
            end else begin
                sample_re    = inputs[i][23:12];
                sample_im    = inputs[i][11:0];
                sample_valid = 1'b1;
                @(negedge clk);
                while (!sample_ready)
                    @(negedge clk);
                @(posedge clk);
                #2 sample_valid = 1'b0;
                case ($urandom_range(0, 9))
                    0, 1, 2, 3: ;
                    4, 5, 6:    repeat ($urandom_range(1, 3)) @(posedge clk);
                    7, 8:       repeat ($urandom_range(4, 40)) @(posedge clk);
                    default:    repeat ($urandom_range(100, 300)) @(posedge clk);
                endcase
                #2;
            end
        end

        repeat (DRAIN_CYCLES) @(posedge clk);
        #2;

        if (status_index != int'(counts[1]))
            fail($sformatf("%0d status values seen, %0d expected", status_index, counts[1]));
        if (expect_starts != 0 && starts_seen == 0)
            fail("no symbol start seen");
        if (starts_seen != int'(counts[3]))
            fail($sformatf("%0d symbol starts seen, %0d expected", starts_seen, counts[3]));
        if (timing_slip != counts[2][0])
            fail($sformatf("slip flag %0d, expected %0d", timing_slip, counts[2][0]));

        // Clear of the sticky flag
        clear_error = 1'b1;
        @(posedge clk);
        #2 clear_error = 1'b0;
        if (timing_slip)
            fail("slip flag survived clear_error");

        $display("prefix_correlator %s: %0d samples, %0d status values, %0d symbol starts, %0d failures",
                 prefix, accepted, checks, starts_seen, failures);
        if (failures != 0)
            $fatal(1, "prefix_correlator mismatches");
        $finish;
    end

endmodule
