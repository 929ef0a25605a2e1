// ------------------------------------------------------------
// carrier_input_tb.sv: framing, packets, settle time and credits
// ------------------------------------------------------------

`timescale 1ns / 1ps

module carrier_input_tb;

    localparam int DEPTH      = 18;
    localparam int COUNT_BITS = 5;
    localparam int SETTLE     = 24;
    localparam int PIPELINE   = 13;
    localparam int WORDS      = 8192;

    logic                  clk = 1'b0;
    logic                  reset_n = 1'b0;
    logic                  test_enable = 1'b0;
    logic                  fft_valid = 1'b0;
    logic                  fft_ready;
    logic [11:0]           fft_re = '0;
    logic [11:0]           fft_im = '0;
    logic                  fft_first = 1'b0;
    logic                  fft_config = 1'b0;
    logic [1:0]            cfg_mode;
    logic [1:0]            cfg_guard;
    logic [1:0]            cfg_symbol;
    logic [15:0]           cfg_noise;
    logic [15:0]           cfg_process;
    logic [15:0]           cfg_rate_gain;
    logic [15:0]           cfg_loop_gains;
    logic                  symbol_load;
    logic                  clear_correlator;
    logic                  clear_tracker;
    logic                  clear_loops;
    logic                  clear_error;
    logic                  config_write;
    logic [2:0]            config_address;
    logic [15:0]           config_data;
    logic                  config_last;
    logic                  tracker_ready = 1'b1;
    logic                  burst_pending;
    logic [1:0]            burst_phase;
    logic                  carrier_valid;
    logic [8:0]            carrier_index;
    logic                  carrier_first;
    logic                  carrier_last;
    logic [1:0]            carrier_phase;
    logic [11:0]           carrier_re;
    logic [11:0]           carrier_im;
    logic [COUNT_BITS-1:0] delivered_count = '0;
    logic                  correction_lost = 1'b0;
    logic                  timing_slip = 1'b0;
    logic [3:0]            sync_error;

    always #5 clk = ~clk;

    carrier_input #(
        .OUTPUT_DEPTH  (DEPTH),
        .COUNT_BITS    (COUNT_BITS),
        .SETTLE_CYCLES (SETTLE)
    ) dut (.*);

    config_registers u_config_registers (.*);

    // ------------------------------------------------------------
    // Word list and its expected framing
    // ------------------------------------------------------------

    typedef struct {
        bit          first;
        bit          config_word;
        logic [11:0] re;
        logic [11:0] im;
        int          gap;
        bit          ends;
    } word_t;

    typedef struct {
        int          index;
        int          mode;
        int          phase;
        bit          last;
        logic [11:0] re;
        logic [11:0] im;
    } framed_t;

    word_t   words [$];
    framed_t framed [$];
    int      expected_error      = 0;
    int      expected_correlator = 0;
    int      expected_tracker    = 0;
    int      expected_loops      = 0;
    int      expected_clears     = 0;
    int      expected_loads      = 0;

    // Reference framing state, in word order
    int      model_state = 0;
    int      model_mode  = 3;
    int      model_guard = 3;
    int      model_symbol = 0;
    int      model_phase = 0;
    int      model_index = 0;
    logic [15:0] model_register [8];
    bit      model_staged [8];

    function automatic int carriers_of(input int mode);
        return mode == 1 ? 108 : mode == 2 ? 216 : 432;
    endfunction

    function automatic bit model_word(input word_t w);
        int     address;
        int     new_mode;
        int     new_guard;
        bit     mode_change;
        bit     guard_change;
        bit     reacquire;
        if (w.config_word) begin
            if (model_state == 2) begin
                expected_error |= 1;
                return 1'b0;
            end
            address = int'(w.re[10:8]);
            model_register[address] = {w.re[3:0], w.im};
            model_staged[address] = 1'b1;
            if (!w.re[11])
                return 1'b0;
            new_mode  = model_mode;
            new_guard = model_guard;
            if (model_staged[0]) begin
                if (model_register[0][1:0] != 0)
                    new_mode = int'(model_register[0][1:0]);
                new_guard = int'(model_register[0][3:2]);
            end
            mode_change  = new_mode != model_mode;
            guard_change = new_guard != model_guard;
            reacquire    = model_staged[6] && model_register[6][0];
            if (model_staged[1])
                model_symbol = int'(model_register[1][1:0]);
            if (model_staged[1] || mode_change) begin
                model_phase = model_symbol;
                expected_loads++;
            end
            if (model_staged[6] && model_register[6][1]) begin
                expected_error = 0;
                expected_clears++;
            end
            if (mode_change || guard_change || reacquire)
                expected_correlator++;
            if (mode_change || reacquire)
                expected_tracker++;
            if (reacquire)
                expected_loops++;
            model_mode  = new_mode;
            model_guard = new_guard;
            model_staged = '{default: 1'b0};
            model_state = 1;
            return 1'b1;
        end
        if (model_state == 0)
            return 1'b0;
        if (model_state == 1) begin
            if (!w.first)
                return 1'b0;
            model_state = 2;
            model_index = 0;
        end else begin
            model_index++;
            if (w.first)
                expected_error |= 2;
        end
        framed.push_back('{model_index, model_mode, model_phase,
                           model_index == carriers_of(model_mode) - 1, w.re, w.im});
        if (model_index == carriers_of(model_mode) - 1) begin
            model_state = 1;
            model_phase = (model_phase + 1) % 4;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic model_reset();
        framed.delete();
        expected_error      = 0;
        expected_correlator = 0;
        expected_tracker    = 0;
        expected_loops      = 0;
        expected_clears     = 0;
        expected_loads      = 0;
        model_state  = 0;
        model_mode   = 3;
        model_guard  = 3;
        model_symbol = 0;
        model_phase  = 0;
        model_staged = '{default: 1'b0};
    endtask

    task automatic add(input bit first, input bit config_word, input logic [23:0] payload, input int gap);
        word_t w;
        w = '{first, config_word, payload[23:12], payload[11:0], gap, 1'b0};
        w.ends = model_word(w);
        words.push_back(w);
    endtask

    task automatic add_config(input int address, input int data, input bit last);
        add(1'b0, 1'b1, {last, 3'(address), 4'($urandom()), 16'(data)}, 0);
    endtask

    task automatic add_burst(input int carriers, input int gap_chance, input int stray_first, input int stray_config);
        for (int c = 0; c < carriers; c++) begin
            if (c == stray_config)
                add_config(1, 3, 1'b1);
            add(c == 0 || c == stray_first, 1'b0, 24'($urandom()),
                gap_chance > 0 && $urandom() % 100 < gap_chance ? 1 + $urandom() % 4 : 0);
        end
    endtask

    // ------------------------------------------------------------
    // FFT driver
    // ------------------------------------------------------------

    longint cycle = 0;
    int     sent = 0;
    int     wait_cycles = 0;
    bit     stalls = 1'b0;
    bit     measure = 1'b0;
    longint burst_start_cycle;
    int     spans [$];

    always @(posedge clk) cycle++;

    always @(negedge clk) begin
        if (reset_n) begin
            if (fft_valid && fft_ready_at_edge) begin
                sent++;
                wait_cycles = sent < words.size() ? words[sent].gap : 0;
            end
            if (sent < words.size() && wait_cycles == 0) begin
                fft_valid  = 1'b1;
                fft_first  = words[sent].first;
                fft_config = words[sent].config_word;
                fft_re     = words[sent].re;
                fft_im     = words[sent].im;
            end else begin
                fft_valid = 1'b0;
                {fft_first, fft_config, fft_re, fft_im} = 26'($urandom());
                if (wait_cycles > 0)
                    wait_cycles--;
            end
        end
    end

    logic fft_ready_at_edge = 1'b0;

    always @(posedge clk) fft_ready_at_edge <= fft_ready;

    // ------------------------------------------------------------
    // Downstream stand-in: fixed pipeline, buffer and east register
    // ------------------------------------------------------------

    longint arrival [$];
    int     buffered = 0;
    int     worst_buffered = 0;
    bit     out_valid = 1'b0;
    bit     out_ready;
    int     errors = 0;

    always @(posedge clk) begin
        if (reset_n) begin
            out_ready = stalls ? ($urandom() % 3 == 0) : 1'b1;
            if (carrier_valid)
                arrival.push_back(cycle + PIPELINE);
            while (arrival.size() > 0 && arrival[0] <= cycle) begin
                void'(arrival.pop_front());
                buffered++;
            end
            if (!out_valid || out_ready) begin
                out_valid = buffered > 0;
                if (buffered > 0) begin
                    buffered--;
                    delivered_count <= delivered_count + 1'b1;
                end
            end
            if (buffered > worst_buffered)
                worst_buffered = buffered;
            if (buffered > DEPTH) begin
                $error("buffer holds %0d carriers, more than %0d", buffered, DEPTH);
                errors++;
            end
        end
    end

    // ------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------

    int  checked = 0;
    int  seen_correlator = 0;
    int  seen_tracker = 0;
    int  seen_loops = 0;
    int  seen_clears = 0;
    int  seen_loads = 0;
    bit  settling = 1'b0;
    int  settle_low = 0;
    int  settle_skid = 0;

    always @(posedge clk) begin
        framed_t f;
        if (reset_n) begin
            if (carrier_valid) begin
                if (framed.size() == 0) begin
                    $error("unexpected carrier %0d", carrier_index);
                    errors++;
                end else begin
                    f = framed.pop_front();
                    if (int'(carrier_index) != f.index || carrier_first != (f.index == 0) ||
                        carrier_last != f.last || int'(carrier_phase) != f.phase ||
                        int'(cfg_mode) != f.mode || carrier_re !== f.re || carrier_im !== f.im) begin
                        $error("carrier %0d: index %0d last %b phase %0d mode %0d, expected index %0d last %b phase %0d mode %0d",
                               checked, carrier_index, carrier_last, carrier_phase, cfg_mode,
                               f.index, f.last, f.phase, f.mode);
                        errors++;
                    end
                    if (f.index == 0)
                        burst_start_cycle = cycle;
                    if (f.last && f.index == 431 && measure)
                        spans.push_back(int'(cycle - burst_start_cycle) + 1);
                    checked++;
                end
            end
            seen_correlator += int'(clear_correlator);
            seen_tracker    += int'(clear_tracker);
            seen_loops      += int'(clear_loops);
            seen_clears     += int'(clear_error);
            seen_loads      += int'(symbol_load);

            // Settle: ready falls right after the word and stays low 24 cycles
            if (settling) begin
                if (fft_ready) begin
                    if (settle_skid > 0 && settle_low == 0) begin
                        settle_skid--;
                    end else begin
                        $error("fft_ready high after only %0d settle cycles", settle_low);
                        errors++;
                        settling = 1'b0;
                    end
                end else begin
                    settle_low++;
                    if (settle_low >= SETTLE)
                        settling = 1'b0;
                end
            end
            if (fft_valid && fft_ready && sent < words.size() && words[sent].ends) begin
                settling    = 1'b1;
                settle_low  = 0;
                settle_skid = 0;
            end
        end
    end

    // ------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------

    task automatic run_words();
        sent = 0;
        wait_cycles = 0;
        while (sent < words.size()) @(posedge clk);
        repeat (SETTLE + PIPELINE + 40) @(posedge clk);
    endtask

    task automatic check_pass(input string name);
        if (framed.size() != 0) begin
            $error("%s: %0d framed carriers never came", name, framed.size());
            errors++;
        end
        if (sync_error !== 4'(expected_error)) begin
            $error("%s: sync_error %b expected %b", name, sync_error, 4'(expected_error));
            errors++;
        end
        if (seen_correlator != expected_correlator || seen_tracker != expected_tracker ||
            seen_loops != expected_loops || seen_clears != expected_clears || seen_loads != expected_loads) begin
            $error("%s: strobes correlator %0d/%0d tracker %0d/%0d loops %0d/%0d clear %0d/%0d symbol %0d/%0d", name,
                   seen_correlator, expected_correlator, seen_tracker, expected_tracker,
                   seen_loops, expected_loops, seen_clears, expected_clears, seen_loads, expected_loads);
            errors++;
        end
        if (cfg_mode != 2'd3 || cfg_guard != 2'd0 || cfg_noise != 16'h1234 || cfg_process != 16'hBEEF ||
            cfg_rate_gain != 16'h0F0F || cfg_loop_gains != 16'h4321 || cfg_symbol != 2'd1) begin
            $error("%s: registers mode %0d guard %0d noise %h process %h rate %h loops %h symbol %0d", name,
                   cfg_mode, cfg_guard, cfg_noise, cfg_process, cfg_rate_gain, cfg_loop_gains, cfg_symbol);
            errors++;
        end
        $display("%s: %0d carriers framed, buffer peak %0d", name, checked, worst_buffered);
    endtask

    task automatic restart();
        @(negedge clk);
        reset_n = 1'b0;
        repeat (4) @(negedge clk);
        model_reset();
        foreach (words[i])
            void'(model_word(words[i]));
        arrival.delete();
        buffered        = 0;
        out_valid       = 1'b0;
        delivered_count = '0;
        checked         = 0;
        seen_correlator = 0;
        seen_tracker    = 0;
        seen_loops      = 0;
        seen_clears     = 0;
        seen_loads      = 0;
        settling        = 1'b0;
        reset_n = 1'b1;
    endtask

    initial begin
        // after reset: stray carriers, then a packet that changes the guard
        add(1'b1, 1'b0, 24'h123456, 0);
        add(1'b0, 1'b0, 24'h654321, 0);
        add_config(0, 4'b0111, 1'b0);
        add_config(2, 16'h1234, 1'b0);
        add_config(1, 2, 1'b1);
        add(1'b0, 1'b0, 24'h111111, 0);

        // two mode-3 bursts back to back, no gaps
        add_burst(432, 0, -1, -1);
        add_burst(432, 0, -1, -1);

        // stray first and a configuration word inside a burst
        add_burst(432, 0, 200, 300);

        // mode change to 1 with new gains, then bursts with gaps
        add_config(3, 16'hBEEF, 1'b0);
        add_config(5, 16'h4321, 1'b0);
        add_config(0, 4'b0001, 1'b0);
        add_config(0, 4'b1101, 1'b1);
        add_burst(108, 30, -1, -1);
        add_config(0, 4'b0100, 1'b1);
        add_burst(108, 30, -1, -1);

        // packets at the minimum spacing: reacquire, clear errors, reserved
        add_config(6, 1, 1'b1);
        add_config(4, 16'h0F0F, 1'b1);
        add_config(6, 2, 1'b1);
        add_config(7, 16'hFFFF, 1'b1);
        add_burst(108, 0, 50, -1);

        // mode 2 with a symbol phase, then back to mode 3
        add_config(0, 4'b0010, 1'b0);
        add_config(1, 1, 1'b1);
        add_burst(216, 10, -1, -1);
        add_config(0, 4'b0011, 1'b1);
        add_burst(432, 5, -1, -1);
        add_burst(432, 0, -1, -1);

        repeat (4) @(posedge clk);
        #1 reset_n = 1'b1;

        measure = 1'b1;
        run_words();
        check_pass("est_ready high");
        // the first two mode-3 bursts come without gaps
        if (spans.size() < 2 || spans[0] != 432 || spans[1] != 432) begin
            $error("gapless mode-3 bursts took %p cycles to accept, expected 432", spans);
            errors++;
        end

        // the same words under east stalls and tracker holds
        measure = 1'b0;
        stalls  = 1'b1;
        restart();
        fork
            begin
                while (sent < words.size()) begin
                    @(negedge clk);
                    tracker_ready = $urandom() % 4 != 0;
                end
                tracker_ready = 1'b1;
            end
        join_none
        run_words();
        check_pass("stalls");

        if (errors == 0)
            $display("PASS carrier_input: mode-3 bursts accepted in %p cycles", spans);
        else
            $fatal(1, "FAIL carrier_input: %0d errors", errors);
        $finish;
    end

endmodule
