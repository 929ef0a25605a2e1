// ------------------------------------------------------------
// doppler_tracker_tb.sv: tracker bench against the reference model
// ------------------------------------------------------------

`timescale 1ns/1ps

module doppler_tracker_tb;

    parameter int REGFILE_ENTRIES = 24;

    localparam int TRACKER_DELAY = 7;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic [1:0]  cfg_mode = 2'd3;
    logic [15:0] cfg_noise = 16'h0200;
    logic [15:0] cfg_process = 16'h0400;
    logic [15:0] cfg_rate_gain = 16'h2666;
    logic        clear_tracker = 1'b0;
    logic [1:0]  burst_phase = 2'd0;
    logic        carrier_valid = 1'b0;
    logic [8:0]  carrier_index = '0;
    logic        carrier_pilot = 1'b0;
    logic [17:0] carrier_y_re = '0;
    logic [17:0] carrier_y_im = '0;
    logic        position_valid;
    logic [7:0]  position_index;
    logic [17:0] position_estimate_re;
    logic [17:0] position_estimate_im;
    logic        position_usable;

    always #3.635 clk = ~clk;

    doppler_tracker #(
        .REGFILE_ENTRIES (REGFILE_ENTRIES)
    ) u_doppler_tracker (
        .clk                  (clk),
        .reset_n              (reset_n),
        .test_enable          (1'b0),
        .scan_mode            (1'b0),
        .cfg_mode             (cfg_mode),
        .cfg_noise            (cfg_noise),
        .cfg_process          (cfg_process),
        .cfg_rate_gain        (cfg_rate_gain),
        .clear_tracker        (clear_tracker),
        .burst_phase          (burst_phase),
        .burst_pending        (1'b0),
        .carrier_valid        (carrier_valid),
        .carrier_index        (carrier_index),
        .carrier_pilot        (carrier_pilot),
        .carrier_y_re         (carrier_y_re),
        .carrier_y_im         (carrier_y_im),
        .position_valid       (position_valid),
        .position_index       (position_index),
        .position_estimate_re (position_estimate_re),
        .position_estimate_im (position_estimate_im),
        .position_usable      (position_usable)
    );

    // ------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------

    string  folder;
    int     stimulus_file;
    int     expected_file;
    longint cycle = 0;
    longint carrier_cycle [$];
    bit     stimulus_done = 1'b0;

    // Both the carrier and its position are taken at the clock edge
    // that samples them
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (carrier_valid && carrier_index % 3 == 0) begin
            carrier_cycle.push_back(cycle);
        end
    end

    initial begin
        string kind;
        int    gap;
        int    index;
        int    pilot;
        int    y_re;
        int    y_im;
        int    mode;
        int    noise;
        int    process;
        int    gain;
        int    clear;
        int    phase;

        if (!$value$plusargs("cases=%s", folder)) begin
            folder = ".";
        end
        stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
        expected_file = $fopen({folder, "/expected.txt"}, "r");
        if (stimulus_file == 0 || expected_file == 0) begin
            $fatal(1, "cannot open the case files in %s", folder);
        end

        repeat (4) @(posedge clk);
        reset_n <= 1'b1;
        repeat (2) @(posedge clk);

        while ($fscanf(stimulus_file, "%s", kind) == 1) begin
            if (kind == "C") begin
                void'($fscanf(stimulus_file, "%d %d %d %d %d", gap, index, pilot, y_re, y_im));
                repeat (gap) @(posedge clk);
                carrier_valid <= 1'b1;
                carrier_index <= 9'(index);
                carrier_pilot <= pilot[0];
                carrier_y_re  <= 18'(y_re);
                carrier_y_im  <= 18'(y_im);
                @(posedge clk);
                carrier_valid <= 1'b0;
            end else if (kind == "S") begin
                void'($fscanf(stimulus_file, "%d", phase));
                burst_phase <= 2'(phase);
            end else if (kind == "K") begin
                void'($fscanf(stimulus_file, "%d %d %d %d %d", mode, noise, process, gain, clear));
                cfg_mode      <= 2'(mode);
                cfg_noise     <= 16'(noise);
                cfg_process   <= 16'(process);
                cfg_rate_gain <= 16'(gain);
                clear_tracker <= clear[0];
                @(posedge clk);
                clear_tracker <= 1'b0;
            end else begin
                $fatal(1, "unknown stimulus line %s", kind);
            end
        end
        repeat (40) @(posedge clk);
        stimulus_done = 1'b1;
    end

    // ------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------

    int checked = 0;
    int errors = 0;

    always @(posedge clk) begin
        if (reset_n && position_valid) begin
            int     index;
            int     usable;
            int     re;
            int     im;
            longint presented;

            if ($fscanf(expected_file, "%d %d %d %d", index, usable, re, im) != 4) begin
                $display("ERROR position %0d beyond the expected list", position_index);
                errors++;
            end else begin
                presented = carrier_cycle.pop_front();
                if (cycle - presented != TRACKER_DELAY) begin
                    $display("ERROR position %0d after %0d cycles", index, cycle - presented);
                    errors++;
                end
                if (position_index != 8'(index) || position_usable != usable[0] ||
                    (usable != 0 && (position_estimate_re != 18'(re) || position_estimate_im != 18'(im)))) begin
                    if (errors < 20) begin
                        $display("ERROR position %0d: got %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                               checked, position_index, position_usable,
                               $signed(position_estimate_re), $signed(position_estimate_im),
                               index, usable, re, im);
                    end
                    errors++;
                end
            end
            checked++;
        end
    end

    initial begin
        wait (stimulus_done);
        if (carrier_cycle.size() != 0) begin
            $display("ERROR %0d positions never came out", carrier_cycle.size());
            errors++;
        end
        if (errors == 0) begin
            $display("PASS %0d positions, %0d register file entries", checked, REGFILE_ENTRIES);
        end else begin
            $display("FAIL %0d of %0d positions", errors, checked);
        end
        $finish;
    end

endmodule
