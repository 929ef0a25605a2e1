// ------------------------------------------------------------
// link_timing_probe.sv: edge counts of the FFT, estimate, status and
// sample links in directed traffic, for the interface description
// ------------------------------------------------------------
//
// A measurement, not a test: it prints what the RTL does and judges
// nothing. Inputs change only at falling edges, and every transfer is
// read at the rising edge, so an edge's number names the transfer that
// takes place there. "+scenario=fft" runs the FFT link cases,
// "+scenario=samples" 400 correlator clears at shifting distances from
// the block ends, and "+scenario=pair +pair_gap=G" the first 54 of them
// and a second clear G idle cycles after the last. "+scenario=joined
// +second_words=N +gap_base=G +gap_step=S" runs 400 guard changes at
// shifting distances from the block ends (G + (S * c mod 400) idle
// cycles before change c), each followed, as soon as fft_ready rises, by a packet of N
// words (1: MODE_GUARD; 2: MODE_GUARD, then CONTROL) that changes the
// guard back. Besides the ports it reads four internal signals: the
// correlator's block end and period length, the framing logic's credit
// count and the tracker sequencer's restart.

`timescale 1ns/1ps

module link_timing_probe;

    localparam int MAX_EDGES = 600000;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        fft_valid, fft_ready, fft_first, fft_config;
    logic [11:0] fft_re, fft_im;
    logic        sample_valid, sample_ready;
    logic [11:0] sample_re, sample_im;
    logic        est_valid, est_ready;
    logic [11:0] est_carrier_re, est_carrier_im;
    logic [17:0] est_channel_re, est_channel_im;
    logic [8:0]  est_index;
    logic        est_first;
    logic [3:0]  est_kind;
    logic        corr_valid, corr_ready;
    logic [15:0] corr_frequency, corr_timing;
    logic        sync_locked, sync_symbol_start;
    logic [9:0]  sync_timing;
    logic [1:0]  sync_mode, sync_guard;
    logic [15:0] sync_frequency;
    logic [3:0]  sync_error;
    logic [7:0]  scan_out;

    always #5 clk = ~clk;

    oneseg_sync dut (
        .clk (clk), .rst_n (rst_n),
        .fft_valid (fft_valid), .fft_ready (fft_ready), .fft_re (fft_re), .fft_im (fft_im),
        .fft_first (fft_first), .fft_config (fft_config),
        .sample_valid (sample_valid), .sample_ready (sample_ready),
        .sample_re (sample_re), .sample_im (sample_im),
        .est_valid (est_valid), .est_ready (est_ready),
        .est_carrier_re (est_carrier_re), .est_carrier_im (est_carrier_im),
        .est_channel_re (est_channel_re), .est_channel_im (est_channel_im),
        .est_index (est_index), .est_first (est_first), .est_kind (est_kind),
        .corr_valid (corr_valid), .corr_ready (corr_ready),
        .corr_frequency (corr_frequency), .corr_timing (corr_timing),
        .sync_locked (sync_locked), .sync_symbol_start (sync_symbol_start),
        .sync_timing (sync_timing), .sync_mode (sync_mode), .sync_guard (sync_guard),
        .sync_frequency (sync_frequency), .sync_error (sync_error),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
    );

    // ------------------------------------------------------------
    // FFT word list: gap (idle cycles after the previous transfer),
    // word, and for a carrier its burst and index
    // ------------------------------------------------------------

    typedef struct {
        int          gap;
        logic        first;
        logic        config_word;
        logic [23:0] payload;
        int          burst;
        int          index;
        string       tag;
    } fft_item_t;

    fft_item_t items[$];
    int        item_edge[$];

    function automatic void add_config(int gap, bit last, int address, int data, string tag);
        fft_item_t item;
        item.gap         = gap;
        item.first       = 1'b0;
        item.config_word = 1'b1;
        item.payload     = {last, 3'(address), 4'd0, 16'(data)};
        item.burst       = -1;
        item.index       = -1;
        item.tag         = tag;
        items.push_back(item);
    endfunction

    function automatic void add_carrier(int gap, int burst, int index, bit first, string tag);
        fft_item_t item;
        item.gap         = gap;
        item.first       = first;
        item.config_word = 1'b0;
        item.payload     = 24'($urandom);
        item.burst       = burst;
        item.index       = index;
        item.tag         = tag;
        items.push_back(item);
    endfunction

    // ------------------------------------------------------------
    // Edge records
    // ------------------------------------------------------------

    int   edge_n = 0;
    bit   fft_taken_now;
    bit   sample_taken_now;
    bit   ready_at [MAX_EDGES];
    bit   sample_ready_at [MAX_EDGES];
    bit   sample_at [MAX_EDGES];
    bit   block_end_at [MAX_EDGES];
    bit   restart_at [MAX_EDGES];
    logic [9:0] period_at [MAX_EDGES];
    logic [1:0] guard_at [MAX_EDGES];
    logic [1:0] mode_at [MAX_EDGES];
    logic [3:0] error_at [MAX_EDGES];
    int   fft_item = 0;
    int   accept_edge [int][int];
    int   est_burst = -1;
    int   in_flight = 0;
    int   in_flight_max = 0;
    int   credit_max = 0;
    int   latency_max [int];
    int   latency_of [int][int];

    always @(posedge clk) begin
        edge_n = edge_n + 1;
        fft_taken_now    = 1'b0;
        sample_taken_now = 1'b0;
        if (edge_n < MAX_EDGES) begin
            ready_at[edge_n]        = fft_ready === 1'b1;
            sample_ready_at[edge_n] = sample_ready === 1'b1;
            block_end_at[edge_n]    = dut.u_prefix_correlator.block_end === 1'b1;
            restart_at[edge_n]      = dut.u_doppler_tracker.u_tracker_sequencer.restart === 1'b1;
            mode_at[edge_n]         = sync_mode;
            guard_at[edge_n]        = sync_guard;
            period_at[edge_n]       = dut.u_prefix_correlator.period_length;
            error_at[edge_n]        = sync_error;
        end
        if (rst_n) begin
            if (int'(dut.u_carrier_input.credit_used) > credit_max)
                credit_max = int'(dut.u_carrier_input.credit_used);
            if (fft_valid && fft_ready === 1'b1) begin
                fft_taken_now = 1'b1;
                item_edge.push_back(edge_n);
                if (!items[fft_item].config_word) begin
                    accept_edge[items[fft_item].burst][items[fft_item].index] = edge_n;
                    in_flight++;
                end
                fft_item++;
            end
            if (est_valid === 1'b1 && est_ready) begin
                int latency;
                if (est_first)
                    est_burst++;
                latency = edge_n - accept_edge[est_burst][int'(est_index)];
                latency_of[est_burst][int'(est_index)] = latency;
                if (!latency_max.exists(est_burst) || latency > latency_max[est_burst])
                    latency_max[est_burst] = latency;
                in_flight--;
            end
            if (in_flight > in_flight_max)
                in_flight_max = in_flight;
            if (sample_valid && sample_ready === 1'b1) begin
                sample_taken_now = 1'b1;
                if (edge_n < MAX_EDGES)
                    sample_at[edge_n] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------
    // Drivers, at falling edges
    // ------------------------------------------------------------

    int  fft_wait = 0;
    bit  fft_started = 1'b0;
    bit  samples_on = 1'b0;
    int  est_low_from = -1;
    int  est_low_for  = 0;
    int  corr_low_until_item = -1;

    always @(negedge clk) begin
        if (!rst_n) begin
            fft_valid = 1'b0;
        end else begin
            if (fft_taken_now) begin
                fft_taken_now = 1'b0;
                if (fft_item < items.size())
                    fft_wait = items[fft_item].gap;
            end else if (!fft_started) begin
                fft_started = 1'b1;
                fft_wait    = items.size() > 0 ? items[0].gap : 0;
            end
            fft_valid = 1'b0;
            if (fft_item < items.size()) begin
                if (fft_wait > 0) begin
                    fft_wait--;
                end else begin
                    fft_valid  = 1'b1;
                    fft_first  = items[fft_item].first;
                    fft_config = items[fft_item].config_word;
                    {fft_re, fft_im} = items[fft_item].payload;
                end
            end
        end
        if (!fft_valid)
            {fft_first, fft_config, fft_re, fft_im} = 26'($urandom);

        // Estimate link: low for a window from a given edge
        est_ready = !(est_low_from >= 0 && edge_n >= est_low_from && edge_n < est_low_from + est_low_for);

        // Correction link: low until a given FFT item has been taken
        corr_ready = !(corr_low_until_item >= 0 && fft_item <= corr_low_until_item);

        // Samples: offered in every cycle once switched on
        sample_valid = rst_n && samples_on;
        {sample_re, sample_im} = 24'($urandom);
    end

    // ------------------------------------------------------------
    // FFT scenario
    // ------------------------------------------------------------

    int burst_count = 0;
    int est_window_burst;
    int clear_item;
    int mode_item_1, mode_item_2;
    int burst_first_item[$];
    int burst_last_item[$];

    function automatic void add_burst(int gap_first, int k, int special, int special_gap, int config_before,
                                      int first_at, string tag, int config_count = 1);
        // special: index that waits special_gap idle cycles; config_before:
        // index before which config_count discarded configuration words
        // are offered back to back
        burst_first_item.push_back(items.size());
        for (int i = 0; i < k; i++) begin
            int gap;
            gap = (i == 0) ? gap_first : 0;
            if (i == special)
                gap = special_gap;
            if (i == config_before)
                for (int w = 0; w < config_count; w++)
                    add_config(0, 1'b0, 7, 0, "discarded");
            add_carrier(gap, burst_count, i, i == 0 || i == first_at, tag);
        end
        burst_last_item.push_back(items.size() - 1);
        burst_count++;
    endfunction

    task automatic report_fft();
        int k;
        int a;
        k = 216;
        // Packet and burst ends to the next word
        foreach (items[i]) begin
            if (i + 1 < items.size() && i + 1 < item_edge.size()) begin
                bit ends;
                ends = (items[i].config_word && items[i].payload[23]) ||
                       (!items[i].config_word && items[i].index == k - 1);
                if (ends && items[i + 1].gap == 0) begin
                    string restarts;
                    restarts = "";
                    for (int e = item_edge[i]; e <= item_edge[i + 1]; e++)
                        if (restart_at[e])
                            restarts = {restarts, $sformatf(" +%0d", e - item_edge[i])};
                    $display("PROBE settle: %s item %0d taken at edge %0d, next word at +%0d, tracker restart at edges%s",
                             items[i].config_word ? "LAST word" : "carrier K-1",
                             i, item_edge[i], item_edge[i + 1] - item_edge[i], restarts);
                end
            end
        end
        // fft_ready around the last carrier of each burst
        for (int b = 0; b < burst_count; b++) begin
            string line;
            if (!accept_edge.exists(b) || !accept_edge[b].exists(k - 2) || !accept_edge[b].exists(k - 1))
                continue;
            a = accept_edge[b][k - 4];
            line = "";
            for (int d = 1; d <= 11; d++)
                line = {line, $sformatf(" a+%0d:%0d", d, ready_at[a + d])};
            for (int i = burst_first_item[b]; i <= burst_last_item[b]; i++)
                if (items[i].config_word && i < item_edge.size())
                    line = {line, item_edge[i] >= a ? $sformatf("; discarded word taken at a+%0d", item_edge[i] - a)
                                                    : $sformatf("; discarded word taken at a-%0d", a - item_edge[i])};
            $display("PROBE burst %0d: K-4 taken at edge a=%0d, K-3, K-2, K-1 at a+%0d, a+%0d, a+%0d; fft_ready%s; worst latency %0d",
                     b, a, accept_edge[b][k - 3] - a, accept_edge[b][k - 2] - a, accept_edge[b][k - 1] - a, line,
                     latency_max.exists(b) ? latency_max[b] : -1);
            for (int i = 0; i < k; i++)
                if (latency_of.exists(b) && latency_of[b].exists(i) && latency_of[b][i] != 16)
                    $display("PROBE burst %0d: carrier %0d latency %0d", b, i, latency_of[b][i]);
        end
        $display("PROBE carriers accepted and not yet taken on the estimate link: at most %0d", in_flight_max);
        $display("PROBE credit count (carrier_input): at most %0d", credit_max);
    endtask

    task automatic report_packet(int item, string tag);
        int a;
        int first_mode_change;
        a = item_edge[item];
        $display("PROBE %s: LAST word taken at edge a=%0d", tag, a);
        for (int d = 0; d <= 4; d++)
            $display("PROBE %s: after edge a+%0d sync_mode=%0d sync_error=%b",
                     tag, d, mode_at[a + d + 1], error_at[a + d + 1]);
    endtask

    // ------------------------------------------------------------
    // Sample scenario
    // ------------------------------------------------------------

    task automatic report_samples(int first_clear_item);
        int hold_max = 0, hold_max_block = 0, hold_max_plain = 0;
        int after_last_min = 1 << 30, after_last_max = -(1 << 30);
        int low_run = 0, low_run_max = 0;
        int clears = 0, block_clears = 0;
        int release_max = 0;
        int hold_histogram [int];
        for (int i = first_clear_item; i < item_edge.size(); i++) begin
            int a, s_last, s_next, hold;
            bit block;
            s_next = -1;
            a = item_edge[i];
            // the first gap longer than two edges between samples after the LAST word
            s_last = -1;
            for (int e = a - 4; e < a + 80 && e < MAX_EDGES; e++) begin
                if (sample_at[e]) begin
                    if (s_last >= 0 && e - s_last > 2) begin
                        s_next = e;
                        break;
                    end
                    s_last = e;
                end
            end
            if (s_next < 0) begin
                $display("PROBE samples: clear item %0d, LAST at edge %0d: no gap in the samples within 80 edges, so its hold joins the one before",
                         i, a);
                continue;
            end
            hold  = s_next - s_last;
            block = block_end_at[s_last + 11];
            if (s_next - 1 - a > release_max) release_max = s_next - 1 - a;
            clears++;
            if (block) begin
                block_clears++;
                $display("PROBE samples: clear item %0d, LAST at edge %0d, last old sample at a+%0d ends a block, next sample at +%0d",
                         i, a, s_last - a, hold);
            end
            if (!hold_histogram.exists(hold)) hold_histogram[hold] = 0;
            hold_histogram[hold]++;
            if (hold > hold_max) hold_max = hold;
            if (block && hold > hold_max_block) hold_max_block = hold;
            if (!block && hold > hold_max_plain) hold_max_plain = hold;
            if (s_last - a < after_last_min) after_last_min = s_last - a;
            if (s_last - a > after_last_max) after_last_max = s_last - a;
        end
        for (int e = 1; e < edge_n && e < MAX_EDGES; e++) begin
            if (samples_on && !sample_ready_at[e]) low_run++;
            else low_run = 0;
            if (low_run > low_run_max) low_run_max = low_run;
        end
        $display("PROBE samples: %0d clears, %0d with the last old sample ending a block", clears, block_clears);
        $display("PROBE samples: last old sample at a+%0d to a+%0d of the LAST word's edge a",
                 after_last_min, after_last_max);
        $display("PROBE samples: next sample at most %0d edges after the last old one (%0d when it ended a block, %0d otherwise)",
                 hold_max, hold_max_block, hold_max_plain);
        foreach (hold_histogram[h])
            $display("PROBE samples: next sample %0d edges after the last old one in %0d clears", h, hold_histogram[h]);
        $display("PROBE samples: sample_ready loaded high again at most %0d edges after the LAST word's edge", release_max);
        $display("PROBE samples: sample_ready low at most %0d edges in a row", low_run_max);
    endtask

    // ------------------------------------------------------------
    // Joined scenario: a second clear during or at the end of a wait
    // ------------------------------------------------------------

    int joined_first[$];
    int joined_second[$];

    task automatic report_joined();
        int joined = 0, separate = 0;
        int after_second_joined [int];
        int after_second_separate [int];
        int low_run = 0, low_run_max = 0;
        for (int p = 0; p < joined_first.size(); p++) begin
            int a, a2, s_old, s_block, s_next, r, between;
            if (joined_second[p] >= item_edge.size())
                continue;
            a  = item_edge[joined_first[p]];
            a2 = item_edge[joined_second[p]];
            // the first clear's last sample and the latest block end among its samples
            s_old = -1;
            s_block = -1;
            for (int e = a - 4; e <= a + 2; e++)
                if (sample_at[e]) begin
                    s_old = e;
                    if (block_end_at[e + 11])
                        s_block = e;
                end
            between = 0;
            for (int e = a + 3; e <= a2 + 2; e++)
                if (sample_at[e])
                    between++;
            if (between == 0) begin
                // no sample between the two packets: the holds join
                s_next = -1;
                for (int e = a + 3; e < a2 + 80 && e < MAX_EDGES; e++)
                    if (sample_at[e]) begin
                        s_next = e;
                        break;
                    end
                if (s_next < 0) begin
                    $display("PROBE joined: pair %0d, no sample within 80 edges of the second LAST word", p);
                    continue;
                end
                r = s_next - 1;
                joined++;
                if (!after_second_joined.exists(r - a2)) after_second_joined[r - a2] = 0;
                after_second_joined[r - a2]++;
                $display("PROBE joined: pair %0d, LAST words at a=%0d and a+%0d, last old sample a+%0d, block-ending sample %s, sample_ready loaded high at a+%0d = second LAST+%0d, next sample a+%0d, then sync_guard=%0d period=%0d",
                         p, a, a2 - a, s_old - a,
                         s_block < 0 ? "none" : s_block >= a ? $sformatf("a+%0d", s_block - a) : $sformatf("a-%0d", a - s_block),
                         r - a, r - a2, s_next - a, guard_at[s_next + 2], period_at[s_next + 2]);
            end else begin
                // the second clear waits on its own
                int s_last;
                s_last = -1;
                s_next = -1;
                for (int e = a + 3; e < a2 + 80 && e < MAX_EDGES; e++)
                    if (sample_at[e]) begin
                        if (e > a2 && s_last >= 0 && e - s_last > 2) begin
                            s_next = e;
                            break;
                        end
                        s_last = e;
                    end
                if (s_next < 0) begin
                    $display("PROBE joined: pair %0d, second clear: no gap in the samples within 80 edges", p);
                    continue;
                end
                separate++;
                r = s_next - 1;
                if (!after_second_separate.exists(r - a2)) after_second_separate[r - a2] = 0;
                after_second_separate[r - a2]++;
            end
        end
        for (int e = 1; e < edge_n && e < MAX_EDGES; e++) begin
            if (samples_on && !sample_ready_at[e]) low_run++;
            else low_run = 0;
            if (low_run > low_run_max) low_run_max = low_run;
        end
        $display("PROBE joined: %0d pairs whose second clear ends with the first, %0d that wait on their own", joined, separate);
        foreach (after_second_joined[d])
            $display("PROBE joined: holds joined, sample_ready loaded high at the second LAST word's edge +%0d in %0d pairs", d, after_second_joined[d]);
        foreach (after_second_separate[d])
            $display("PROBE joined: waits apart, sample_ready loaded high at the second LAST word's edge +%0d in %0d pairs", d, after_second_separate[d]);
        $display("PROBE joined: sample_ready low at most %0d edges in a row", low_run_max);
    endtask

    // ------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------

    string scenario;
    int    pair_gap;
    int    second_words;
    int    gap_base;
    int    gap_step;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "fft";
        void'($urandom(7));
        rst_n = 1'b0;
        fft_valid = 1'b0;
        sample_valid = 1'b0;
        est_ready = 1'b1;
        corr_ready = 1'b1;

        if (scenario == "fft") begin
            // Mode 2 (K = 216), guard 1/32
            mode_item_1 = items.size();
            add_config(0, 1'b1, 0, 16'h0002, "mode 2");
            add_burst(0, 216, -1, 0, -1, -1, "back to back");
            add_burst(0, 216, 215, 1, -1, -1, "one idle cycle before K-1");
            add_burst(0, 216, 215, 2, -1, -1, "two idle cycles before K-1");
            add_burst(0, 216, 215, 3, -1, -1, "three idle cycles before K-1");
            add_burst(0, 216, -1, 0, 215, -1, "word discarded before K-1");
            add_burst(0, 216, 214, 1, -1, -1, "one idle cycle before K-2");
            add_burst(0, 216, 213, 1, -1, -1, "one idle cycle before K-3");
            add_burst(0, 216, 100, 1, -1, -1, "one idle cycle before carrier 100");
            add_burst(0, 216, 215, 4, -1, -1, "four idle cycles before K-1");
            add_burst(0, 216, -1, 0, 101, -1, "word discarded before carrier 101");
            add_burst(0, 216, -1, 0, -1, 50, "fft_first on carrier 50");
            add_burst(0, 216, -1, 0, 215, -1, "two words discarded before K-1", 2);
            add_burst(0, 216, -1, 0, 215, -1, "three words discarded before K-1", 3);
            est_window_burst = burst_count;
            add_burst(0, 216, -1, 0, -1, -1, "est_ready low for 120 cycles");
            // Clear the errors, from the cycle after the burst's end
            clear_item = items.size();
            add_config(0, 1'b1, 6, 16'h0002, "clear sync_error");
            add_burst(0, 216, -1, 0, -1, -1, "after a packet");
            add_config(0, 1'b1, 1, 16'h0002, "SYMBOL 2");
            add_config(0, 1'b1, 6, 16'h0001, "reacquire");
            add_config(0, 1'b0, 2, 16'h0300, "NOISE, not LAST");
            mode_item_2 = items.size();
            add_config(0, 1'b1, 0, 16'h000f, "mode 3, guard 1/4");
            corr_low_until_item = clear_item;
        end else if (scenario == "samples") begin
            // Mode 1, guard 1/4 (B = 1, P = 160), then reacquires
            add_config(0, 1'b1, 0, 16'h000d, "mode 1, guard 1/4");
            for (int c = 0; c < 400; c++)
                add_config(600 + c, 1'b1, 6, 16'h0001, "reacquire");
        end else if (scenario == "joined") begin
            // Mode 1, guard 1/4; guard 1/8 and back, 400 times
            if (!$value$plusargs("second_words=%d", second_words))
                second_words = 2;
            if (!$value$plusargs("gap_base=%d", gap_base))
                gap_base = 600;
            if (!$value$plusargs("gap_step=%d", gap_step))
                gap_step = 1;
            add_config(0, 1'b1, 0, 16'h000d, "mode 1, guard 1/4");
            for (int c = 0; c < 400; c++) begin
                joined_first.push_back(items.size());
                add_config(gap_base + (gap_step * c) % 400, 1'b1, 0, 16'h0009, "guard 1/8");
                if (second_words == 2) begin
                    add_config(0, 1'b0, 0, 16'h000d, "guard 1/4, not LAST");
                    joined_second.push_back(items.size());
                    add_config(0, 1'b1, 6, 16'h0000, "CONTROL");
                end else begin
                    joined_second.push_back(items.size());
                    add_config(0, 1'b1, 0, 16'h000d, "guard 1/4");
                end
            end
        end else begin
            // The samples scenario's first 54 reacquires, the last of
            // which comes just after a block's last sample, then a second
            // reacquire pair_gap idle cycles after it
            if (!$value$plusargs("pair_gap=%d", pair_gap))
                pair_gap = 28;
            add_config(0, 1'b1, 0, 16'h000d, "mode 1, guard 1/4");
            for (int c = 0; c < 54; c++)
                add_config(600 + c, 1'b1, 6, 16'h0001, "reacquire");
            add_config(pair_gap, 1'b1, 6, 16'h0001, "second reacquire");
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        samples_on = scenario != "fft";

        if (scenario == "fft") begin
            // est_ready low from the window burst's first carrier
            wait (accept_edge.exists(est_window_burst));
            est_low_from = edge_n + 1;
            est_low_for  = 120;
            wait (fft_item >= items.size());
            repeat (200) @(negedge clk);
            report_fft();
            report_packet(mode_item_1, "mode 2 packet");
            report_packet(clear_item, "error clear packet");
            report_packet(mode_item_2, "mode 3 packet");
        end else if (scenario == "joined") begin
            wait (fft_item >= items.size());
            repeat (200) @(negedge clk);
            report_joined();
        end else begin
            wait (fft_item >= items.size());
            repeat (200) @(negedge clk);
            report_samples(1);
        end
        $display("PROBE done at edge %0d", edge_n);
        $finish;
    end

endmodule
