// ------------------------------------------------------------
// correction_loops_tb.sv: correction port buffer and lost words
// ------------------------------------------------------------

`timescale 1ns / 1ps

module correction_loops_tb;

    localparam int CAPACITY = 4096;

    localparam int KIND_ROOM     = 0;
    localparam int KIND_PORT     = 1;
    localparam int KIND_REPLACED = 2;
    localparam int KIND_NEWEST   = 3;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic [15:0] cfg_loop_gains = '0;
    logic        clear_loops = 1'b0;
    logic        clear_error = 1'b0;
    logic        error_pending = 1'b0;
    logic        error_valid = 1'b0;
    logic [15:0] alpha = '0;
    logic [15:0] beta = '0;
    logic        corr_valid;
    logic        corr_ready = 1'b0;
    logic [15:0] corr_frequency;
    logic [15:0] corr_timing;
    logic        correction_lost;

    always #5 clk = ~clk;

    correction_loops u_correction_loops (
        .clk             (clk),
        .reset_n         (reset_n),
        .test_enable     (1'b0),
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
    // Expected words
    // ------------------------------------------------------------

    logic [87:0] steps [CAPACITY];
    logic [31:0] expected [$];
    string       path;
    int          seed;
    int          failures = 0;
    int          checks = 0;
    int          delivered = 0;
    int          lost = 0;
    int          holds = 0;
    logic        hold_port = 1'b0;

    // Bits of the kept spare word seen at 0 and at 1 while a held port
    // loses the words before it
    logic [31:0] spare_zero = '0;
    logic [31:0] spare_one = '0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 10)
            $display("%0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------

    always @(posedge clk) begin
        if (reset_n && corr_valid && corr_ready) begin
            checks++;
            if (expected.size() == 0)
                fail($sformatf("extra correction word %08h", {corr_frequency, corr_timing}));
            else if ({corr_frequency, corr_timing} != expected[0])
                fail($sformatf("word %0d is %08h, expected %08h",
                               delivered, {corr_frequency, corr_timing}, expected[0]));
            if (expected.size() != 0)
                void'(expected.pop_front());
            delivered++;
        end
    end

    always @(posedge clk) begin
        #1 corr_ready = !hold_port && ($urandom_range(0, 9) < 7);
    end

    // ------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
        #2;
    endtask

    task automatic drain;
        int waited = 0;
        while (expected.size() != 0 && waited < 200) begin
            idle(1);
            waited++;
        end
        idle(3);
        if (expected.size() != 0)
            fail($sformatf("%0d words never left the port", expected.size()));
    endtask

    // Gains and a clear go in while no error is pending, as the phase
    // slope unit allows, then the pending flag covers the step
    task automatic step(input logic [87:0] line);
        cfg_loop_gains = line[79:64];
        clear_loops    = line[80];
        idle(1);
        clear_loops    = 1'b0;
        error_pending  = 1'b1;
        idle($urandom_range(1, 3));
        alpha          = line[63:48];
        beta           = line[47:32];
        error_valid    = 1'b1;
        idle(1);
        error_valid    = 1'b0;
        error_pending  = 1'b0;
    endtask

    initial begin
        int count;
        int index;
        int file;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        count = 0;
        index = 0;
        file  = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        while (count < CAPACITY && $fscanf(file, "%h", steps[count]) == 1)
            count++;
        $fclose(file);

        idle(4);
        reset_n = 1'b1;
        idle(3);

        while (index < count) begin
            int kind;
            kind = int'(steps[index][87:84]);

            // Room: at most one word ahead of this one
            if (kind == KIND_ROOM) begin
                while (expected.size() > 1)
                    idle(1);
                step(steps[index]);
                expected.push_back(steps[index][31:0]);
                index++;
                continue;
            end

            if (kind != KIND_PORT)
                $fatal(1, "step %0d of kind %0d starts no held port", index, kind);

            // Held port: the port keeps its word, and each later word
            // replaces the one waiting in the spare
            drain();
            if (correction_lost)
                fail("lost-word flag set before the port was held");
            hold_port = 1'b1;
            idle(2);
            holds++;
            step(steps[index]);
            expected.push_back(steps[index][31:0]);
            index++;
            if (index >= count || int'(steps[index][87:84]) != KIND_REPLACED)
                $fatal(1, "step %0d is not a word for the spare", index);
            idle($urandom_range(0, 3));
            step(steps[index]);
            index++;
            idle(4);
            if (correction_lost)
                fail($sformatf("lost-word flag set by the first spare word of hold %0d", holds));

            while (index < count && int'(steps[index][87:84]) == KIND_REPLACED) begin
                idle($urandom_range(0, 3));
                step(steps[index]);
                lost++;
                index++;
            end
            if (index >= count || int'(steps[index][87:84]) != KIND_NEWEST)
                $fatal(1, "step %0d is not the newest word of a hold", index);
            idle($urandom_range(0, 3));
            step(steps[index]);
            expected.push_back(steps[index][31:0]);
            spare_zero |= ~steps[index][31:0];
            spare_one  |= steps[index][31:0];
            lost++;
            index++;
            idle(4);
            if (!correction_lost)
                fail($sformatf("lost-word flag clear after hold %0d", holds));
            hold_port = 1'b0;
            drain();
            clear_error = 1'b1;
            idle(1);
            clear_error = 1'b0;
            idle(1);
            if (correction_lost)
                fail("lost-word flag survived clear_error");
        end

        drain();

        // The run must have kept every spare bit at both values
        for (int b = 0; b < 32; b++) begin
            if (!spare_zero[b])
                fail($sformatf("no kept spare word had bit %0d at 0", b));
            if (!spare_one[b])
                fail($sformatf("no kept spare word had bit %0d at 1", b));
        end

        $display("correction_loops %s: %0d words, %0d lost in %0d holds, %0d checks, %0d failures",
                 path, delivered, lost, holds, checks, failures);
        if (failures != 0)
            $fatal(1, "correction_loops mismatches");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "correction_loops bench timed out");
    end

endmodule
