// ------------------------------------------------------------
// oneseg_sync_tb.sv: self-checking top-level testbench
// ------------------------------------------------------------

`timescale 1ns / 1ps

module oneseg_sync_tb;

    // Limits
    localparam int FFT_CAPACITY    = 65536;
    localparam int SAMPLE_CAPACITY = 262144;
    localparam int EST_CAPACITY    = 65536;
    localparam int CORR_CAPACITY   = 4096;
    localparam int SYNC_CAPACITY   = 4096;
    localparam int START_CAPACITY  = 4096;
    localparam int SLIP_CAPACITY   = 256;
    localparam int READY_CAPACITY  = 256;
    localparam int LOSS_CAPACITY   = 256;
    localparam int CHAIN_LIMIT     = 2;

    localparam int LATENCY_LIMIT   = 20;
    localparam int SYMBOL_CARRIERS = 432;
    localparam int SETTLE_EDGES    = 25;
    localparam int RESET_CYCLES    = 4;
    localparam int START_RESET     = 8;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int DRAIN_CYCLES    = 1000;
    localparam int PULSE_DELAY     = 13;
    localparam int PULSE_QUEUE     = 16;
    localparam int CLEAR_DELAY     = 2;
    localparam int LOCK_BLOCKS     = 8;
    localparam int ERROR_LIMIT     = 10;
    localparam int SCAN_PULSES     = 6;
    localparam int SCAN_LIMIT      = 4000;
    localparam int SCAN_HOLD       = 40;

    // Slip flag: the edge at which a block's decision registers after its
    // last sample, the two cycles the flag may take after it, and the last
    // edge at which an error clear's LAST word may still leave it set (the
    // strobe acts a cycle after the word leaves its port register)
    localparam int SLIP_DECISION     = 13;
    localparam int FLAG_SLACK        = 2;
    localparam int ERROR_CLEAR_LIMIT = 4;

    // A correction word is loaded into the buffer at the 46th edge after
    // the edge that accepts its burst's last TMCC or AC1 carrier. The
    // corr_ready changes of a case count edges from that carrier too.
    localparam int CORRECTION_DELAY  = 46;

    // Framing roles of FFT words
    localparam int ROLE_DISCARD    = 0;
    localparam int ROLE_CARRIER    = 1;
    localparam int ROLE_BURST_END  = 2;
    localparam int ROLE_CONFIG     = 3;
    localparam int ROLE_PACKET_END = 4;
    localparam int ROLE_STRAY      = 5;

    // ------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        fft_valid;
    logic        fft_ready;
    logic [11:0] fft_re;
    logic [11:0] fft_im;
    logic        fft_first;
    logic        fft_config;
    logic        sample_valid;
    logic        sample_ready;
    logic [11:0] sample_re;
    logic [11:0] sample_im;
    logic        est_valid;
    logic        est_ready;
    logic [11:0] est_carrier_re;
    logic [11:0] est_carrier_im;
    logic [17:0] est_channel_re;
    logic [17:0] est_channel_im;
    logic [8:0]  est_index;
    logic        est_first;
    logic [3:0]  est_kind;
    logic        corr_valid;
    logic        corr_ready;
    logic [15:0] corr_frequency;
    logic [15:0] corr_timing;
    logic        sync_locked;
    logic        sync_symbol_start;
    logic [9:0]  sync_timing;
    logic [1:0]  sync_mode;
    logic [1:0]  sync_guard;
    logic [15:0] sync_frequency;
    logic [3:0]  sync_error;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    oneseg_sync dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .fft_valid         (fft_valid),
        .fft_ready         (fft_ready),
        .fft_re            (fft_re),
        .fft_im            (fft_im),
        .fft_first         (fft_first),
        .fft_config        (fft_config),
        .sample_valid      (sample_valid),
        .sample_ready      (sample_ready),
        .sample_re         (sample_re),
        .sample_im         (sample_im),
        .est_valid         (est_valid),
        .est_ready         (est_ready),
        .est_carrier_re    (est_carrier_re),
        .est_carrier_im    (est_carrier_im),
        .est_channel_re    (est_channel_re),
        .est_channel_im    (est_channel_im),
        .est_index         (est_index),
        .est_first         (est_first),
        .est_kind          (est_kind),
        .corr_valid        (corr_valid),
        .corr_ready        (corr_ready),
        .corr_frequency    (corr_frequency),
        .corr_timing       (corr_timing),
        .sync_locked       (sync_locked),
        .sync_symbol_start (sync_symbol_start),
        .sync_timing       (sync_timing),
        .sync_mode         (sync_mode),
        .sync_guard        (sync_guard),
        .sync_frequency    (sync_frequency),
        .sync_error        (sync_error),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------

    real period_ns;

    initial begin
        period_ns = 7.27;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------

    string test_name;
    string cases_dir;
    string case_chain [CHAIN_LIMIT];
    int    chain_length;
    int    seed;
    bit    stall_run;
    bit    workload_run;
    bit    cut_run;
    bit    random_start;
    bit    scan_run;

    longint cycle;
    int     errors;
    int unsigned random_state;

    // Case contents
    logic [35:0] fft_words    [FFT_CAPACITY];
    logic [35:0] sample_words [SAMPLE_CAPACITY];
    logic [75:0] est_words    [EST_CAPACITY];
    logic [35:0] corr_words   [CORR_CAPACITY];
    logic [27:0] sync_words   [SYNC_CAPACITY];
    logic [35:0] count_words  [6];

    int fft_count;
    int sample_count;
    int est_expected;
    int corr_expected;
    int sync_expected;
    logic [3:0] final_error;
    logic [1:0] final_mode;
    logic [1:0] final_guard;

    int fft_role     [FFT_CAPACITY];
    int fft_position [FFT_CAPACITY];
    int fft_burst    [FFT_CAPACITY];
    int fft_size     [FFT_CAPACITY];
    bit fft_clear    [FFT_CAPACITY];
    bit fft_error_clear [FFT_CAPACITY];
    int fft_mode     [FFT_CAPACITY];
    int fft_guard    [FFT_CAPACITY];
    int burst_total;

    // Link progress
    int fft_index;
    int fft_wait;
    int sample_index;
    int sample_wait;
    int est_count;
    int corr_count;
    int sync_count;
    logic [26:0] sync_last;
    bit offer_at_release;

    // Transfers decided for the coming edge
    bit          fft_taken;
    bit          sample_taken;
    bit          est_taken;
    bit          corr_taken;
    bit          est_held;
    bit          corr_held;
    logic [73:0] est_captured;
    logic [31:0] corr_captured;

    // Reset bookkeeping
    int  reset_countdown;
    bit  reset_seen;
    bit  judging;
    int  release_age;

    // Latency bookkeeping
    longint accept_cycle [EST_CAPACITY];
    int     carriers_passed;
    int     worst_latency;
    longint burst_start_cycle;
    int     worst_symbol_accept;
    int     full_bursts;
    int     bursts_ended;
    int     slots_ended;

    // Settle bookkeeping
    bit  settle_active;
    longint settle_origin;
    int  settle_word;

    // Sample and clear bookkeeping
    longint      last_sample_cycle;
    bit          have_sample;
    int          clear_ordinal;
    bit          clear_pending;
    longint      clear_due;
    int          pending_mode;
    int          pending_guard;

    // Symbol-start pulses: the listed samples, and the pulses due
    int          start_words  [START_CAPACITY];
    int          start_count;
    int          start_next;
    longint      pulse_due    [PULSE_QUEUE];
    int          pulse_sample [PULSE_QUEUE];
    int          pulse_head;
    int          pulse_fill;
    int          pulses_seen;
    int          pulses_listed;

    // Slip flag: the listed samples whose block raises it, and the window
    // in which sync_error[3] may change after a slip or an error clear
    int          slip_words   [SLIP_CAPACITY];
    int          slip_count;
    int          slip_next;
    logic        slip_flag;
    bit          flag_window;
    longint      flag_from;
    longint      flag_until;
    logic        flag_target;

    // Sample stream since the last clear or reset
    int          stream_number;
    int          stream_mode;
    int          stream_guard;
    int          stream_lock;
    logic        locked_before;
    int          stream_pulses;
    int          first_pulse;
    int          last_pulse;
    bit          timing_known;
    logic [9:0]  held_timing;
    int          frequency_count;
    int          frequencies  [SYNC_CAPACITY];
    bit          bound_run;

    // Correction link: the case's corr_ready changes, the bursts whose
    // word is lost, and the window in which sync_error[2] may change
    logic [31:0] ready_words  [READY_CAPACITY];
    int          ready_count;
    int          ready_next;
    bit          ready_pattern;
    logic        pattern_level;
    int          loss_words   [LOSS_CAPACITY];
    int          loss_count;
    int          loss_next;
    longint      slot_cycle;
    logic        corr_valid_before;
    logic        loss_flag;
    bit          loss_window;
    longint      loss_from;
    longint      loss_until;
    logic        loss_target;

    // Stall state
    int est_stall;
    int corr_stall;

    // Progress
    longint last_progress;
    bit     cut_done;

    // Scan-mode replay
    int scan_accepted [SCAN_LIMIT + 1];

    // ------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int carriers_of_mode(input int mode);
        case (mode)
            1:       return 108;
            2:       return 216;
            default: return 432;
        endcase
    endfunction

    // Last TMCC or AC1 carrier of segment 0
    function automatic int last_slot(input int size);
        case (size)
            108:     return 79;
            216:     return 178;
            default: return 407;
        endcase
    endfunction

    function automatic int symbol_period(input logic [1:0] mode, input logic [1:0] guard);
        int size;
        size = 64 << ((mode == 2'd0) ? 3 : mode);
        return size + (size >> (5 - guard));
    endfunction

    // Periods per search block: 32 / G while the delay line leaves delay
    // memory 1 free (modes 1 and 2) and G < 32
    function automatic int block_periods(input int mode, input int guard);
        int size;
        int guard_samples;
        size          = 64 << mode;
        guard_samples = size >> (5 - guard);
        return (mode != 3 && guard_samples < 32) ? 32 / guard_samples : 1;
    endfunction

    // The specification's bound on sync_frequency while locked, in LSB
    // from its circular mean
    function automatic int frequency_bound(input int mode);
        case (mode)
            1:       return 2048;
            2:       return 3072;
            default: return 4096;
        endcase
    endfunction

    function automatic string est_text(input logic [73:0] word);
        return $sformatf("index %0d first %0d kind %0d unusable %0d channel (%0d, %0d) carrier (%0d, %0d)",
                         word[68:60], word[69], word[72:70], word[73],
                         $signed(word[41:24]), $signed(word[59:42]),
                         $signed(word[11:0]), $signed(word[23:12]));
    endfunction

    function automatic string sync_text(input logic [26:0] value);
        return $sformatf("locked %0d timing %0d frequency %0d",
                         value[26], value[25:16], $signed(value[15:0]));
    endfunction

    function automatic string settle_cause();
        return fft_role[settle_word] == ROLE_PACKET_END ? "packet's LAST word" : "burst's last carrier";
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("[%0t] cycle %0d ERROR %s: %s", $time, cycle, test_name, message);
        if (errors >= ERROR_LIMIT)
            finish_run();
    endtask

    // ------------------------------------------------------------
    // Case loading
    // ------------------------------------------------------------

    // The cases lie in the tree that holds this bench, so a patched copy
    // of the sources reads its own cases while the runs start from the
    // project's root
    function automatic string case_folder(input string bench_path);
        string tail;
        int    head_length;
        tail        = "tb/oneseg_sync_tb.sv";
        head_length = bench_path.len() - tail.len();
        if (head_length < 0 || bench_path.substr(head_length, bench_path.len() - 1) != tail)
            return "";
        if (head_length == 0)
            return "tests/cases";
        return {bench_path.substr(0, head_length - 1), "tests/cases"};
    endfunction

    task automatic load_case(input string name);
        string folder;
        folder = {cases_dir, "/", name, "/"};

        for (int i = 0; i < 6; i++)
            count_words[i] = {36{1'b1}};
        $readmemh({folder, "counts.hex"}, count_words);
        for (int i = 0; i < 6; i++)
            if (count_words[i][35:32] !== 4'd0) begin
                fail($sformatf("%scounts.hex is missing or has fewer than 6 lines", folder));
                finish_run();
            end

        fft_count     = int'(count_words[0][31:0]);
        sample_count  = int'(count_words[1][31:0]);
        est_expected  = int'(count_words[2][31:0]);
        corr_expected = int'(count_words[3][31:0]);
        sync_expected = int'(count_words[4][31:0]);
        final_error   = count_words[5][11:8];
        final_mode    = count_words[5][5:4];
        final_guard   = count_words[5][1:0];

        if (fft_count > FFT_CAPACITY || sample_count > SAMPLE_CAPACITY || est_expected > EST_CAPACITY ||
            corr_expected > CORR_CAPACITY || sync_expected > SYNC_CAPACITY) begin
            fail($sformatf("case %s is larger than the testbench holds", name));
            finish_run();
        end

        // Sentinels in the spare high bits show a short or missing file
        for (int i = 0; i < fft_count; i++)
            fft_words[i] = {36{1'b1}};
        for (int i = 0; i < sample_count; i++)
            sample_words[i] = {36{1'b1}};
        for (int i = 0; i < est_expected; i++)
            est_words[i] = {76{1'b1}};
        for (int i = 0; i < corr_expected; i++)
            corr_words[i] = {36{1'b1}};
        for (int i = 0; i < sync_expected; i++)
            sync_words[i] = {28{1'b1}};

        if (fft_count > 0)
            $readmemh({folder, "fft_in.hex"}, fft_words, 0, fft_count - 1);
        if (sample_count > 0)
            $readmemh({folder, "sample_in.hex"}, sample_words, 0, sample_count - 1);
        if (est_expected > 0)
            $readmemh({folder, "est_out.hex"}, est_words, 0, est_expected - 1);
        if (corr_expected > 0)
            $readmemh({folder, "corr_out.hex"}, corr_words, 0, corr_expected - 1);
        if (sync_expected > 0)
            $readmemh({folder, "sync_out.hex"}, sync_words, 0, sync_expected - 1);

        for (int i = 0; i < fft_count; i++)
            if (fft_words[i][35:34] !== 2'd0) begin
                fail($sformatf("%sfft_in.hex line %0d is missing or malformed", folder, i + 1));
                finish_run();
            end
        for (int i = 0; i < sample_count; i++)
            if (sample_words[i][35:32] !== 4'd0) begin
                fail($sformatf("%ssample_in.hex line %0d is missing or malformed", folder, i + 1));
                finish_run();
            end
        for (int i = 0; i < est_expected; i++)
            if (est_words[i][75:74] !== 2'd0) begin
                fail($sformatf("%sest_out.hex line %0d is missing or malformed", folder, i + 1));
                finish_run();
            end
        for (int i = 0; i < corr_expected; i++)
            if (corr_words[i][35:32] !== 4'd0) begin
                fail($sformatf("%scorr_out.hex line %0d is missing or malformed", folder, i + 1));
                finish_run();
            end
        for (int i = 0; i < sync_expected; i++)
            if (sync_words[i][27] !== 1'b0) begin
                fail($sformatf("%ssync_out.hex line %0d is missing or malformed", folder, i + 1));
                finish_run();
            end
        if (sync_expected == 0) begin
            fail($sformatf("%ssync_out.hex must hold at least the value after reset", folder));
            finish_run();
        end

        load_sample_list(folder, 1'b0);
        load_sample_list(folder, 1'b1);
        ready_pattern = name inside {"corr_hold"};
        ready_count   = 0;
        loss_count    = 0;
        if (ready_pattern) begin
            load_correction_list(folder, 1'b0);
            load_correction_list(folder, 1'b1);
        end
        frame_case(name);

        // doppler80 and jumps move the symbol timing under a held lock, so
        // T_lock lies on data for some blocks and the frequency is free
        bound_run = !(name inside {"doppler80", "jumps"});
        $display("[%0t] case %s: %0d FFT words, %0d samples, %0d estimates, %0d corrections, %0d status values, %0d symbol starts, %0d slip decisions",
                 $time, name, fft_count, sample_count, est_expected, corr_expected, sync_expected, start_count, slip_count);
        if (ready_pattern)
            $display("[%0t] case %s: %0d corr_ready changes, %0d correction words lost", $time, name, ready_count, loss_count);
    endtask

    function automatic bit hex_text(input string text);
        for (int i = 0; i < text.len(); i++)
            if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
                return 1'b0;
        return 1'b1;
    endfunction

    // start_out.hex and slip_out.hex have no line count in counts.hex, so
    // they are read line by line and every line is checked
    task automatic load_sample_list(input string folder, input bit slips);
        int    handle;
        int    line_number;
        int    count;
        int    capacity;
        int    value;
        int    previous;
        string file;
        string line;

        file     = slips ? "slip_out.hex" : "start_out.hex";
        capacity = slips ? SLIP_CAPACITY : START_CAPACITY;
        handle   = $fopen({folder, file}, "r");
        if (handle == 0) begin
            fail($sformatf("%s%s is missing", folder, file));
            finish_run();
        end
        count       = 0;
        line_number = 0;
        previous    = -1;
        while (!$feof(handle)) begin
            line = "";
            if ($fgets(line, handle) == 0)
                break;
            line_number++;
            if (line.len() > 0 && line[line.len() - 1] == "\n")
                line = line.substr(0, line.len() - 2);
            if (line.len() != 8 || !hex_text(line)) begin
                fail($sformatf("%s%s line %0d is malformed: \"%s\"", folder, file, line_number, line));
                finish_run();
            end
            if (count == capacity) begin
                fail($sformatf("%s%s has more than %0d lines", folder, file, capacity));
                finish_run();
            end
            value = line.atohex();
            if (value >= sample_count || value <= previous) begin
                fail($sformatf("%s%s line %0d: sample %0d is not above the previous line and below the %0d samples",
                               folder, file, line_number, value, sample_count));
                finish_run();
            end
            if (slips)
                slip_words[count] = value;
            else
                start_words[count] = value;
            previous = value;
            count++;
        end
        $fclose(handle);
        if (slips)
            slip_count = count;
        else
            start_count = count;
    endtask

    // ready_in.hex lists corr_ready changes as {level[3:0], burst[11:0],
    // edge[15:0]}, and lost_out.hex the bursts whose word replaces the
    // spare. Both are in burst order and read line by line.
    task automatic load_correction_list(input string folder, input bit losses);
        int          handle;
        int          line_number;
        int          count;
        int          capacity;
        logic [31:0] value;
        logic [31:0] previous;
        string       file;
        string       line;

        file     = losses ? "lost_out.hex" : "ready_in.hex";
        capacity = losses ? LOSS_CAPACITY : READY_CAPACITY;
        handle   = $fopen({folder, file}, "r");
        if (handle == 0) begin
            fail($sformatf("%s%s is missing", folder, file));
            finish_run();
        end
        count       = 0;
        line_number = 0;
        previous    = '0;
        while (!$feof(handle)) begin
            line = "";
            if ($fgets(line, handle) == 0)
                break;
            line_number++;
            if (line.len() > 0 && line[line.len() - 1] == "\n")
                line = line.substr(0, line.len() - 2);
            if (line.len() != 8 || !hex_text(line)) begin
                fail($sformatf("%s%s line %0d is malformed: \"%s\"", folder, file, line_number, line));
                finish_run();
            end
            if (count == capacity) begin
                fail($sformatf("%s%s has more than %0d lines", folder, file, capacity));
                finish_run();
            end
            value = line.atohex();
            if (losses ? (value == 0 || value <= previous || value > 32'hFFF)
                       : (value[31:28] > 4'd1 || value[27:16] == 12'd0 || value[15:0] == 16'd0 ||
                          value[27:0] <= previous[27:0])) begin
                fail($sformatf("%s%s line %0d: %h is out of range or not after the line before",
                               folder, file, line_number, value));
                finish_run();
            end
            if (losses)
                loss_words[count] = int'(value);
            else
                ready_words[count] = value;
            previous = value;
            count++;
        end
        $fclose(handle);
        if (losses)
            loss_count = count;
        else
            ready_count = count;
    endtask

    // Burst framing of the FFT words, so that every estimate can be paired
    // with the carrier it came from and settle times can be checked.
    task automatic frame_case(input string name);
        int state;
        int mode;
        int position;
        int size;
        int burst;
        int passed;
        int guard;
        bit staged_mode_guard;
        bit staged_control;
        logic [15:0] mode_guard_data;
        logic [15:0] control_data;
        int new_mode;
        int new_guard;
        logic [35:0] word;

        state       = 0;
        mode        = 3;
        position    = 0;
        size        = 432;
        burst       = -1;
        passed      = 0;
        guard       = 3;
        staged_mode_guard = 1'b0;
        staged_control    = 1'b0;
        mode_guard_data   = '0;
        control_data      = '0;

        for (int i = 0; i < fft_count; i++) begin
            word            = fft_words[i];
            fft_position[i] = -1;
            fft_burst[i]    = -1;
            fft_size[i]     = 0;
            fft_clear[i]    = 1'b0;
            fft_error_clear[i] = 1'b0;
            fft_mode[i]     = 0;
            fft_guard[i]    = 0;

            if (word[24]) begin
                if (state == 2) begin
                    fft_role[i] = ROLE_STRAY;
                end else begin
                    if (word[22:20] == 3'd0) begin
                        staged_mode_guard = 1'b1;
                        mode_guard_data   = word[15:0];
                    end
                    if (word[22:20] == 3'd6) begin
                        staged_control = 1'b1;
                        control_data   = word[15:0];
                    end
                    if (word[23]) begin
                        new_mode  = mode;
                        new_guard = guard;
                        if (staged_mode_guard) begin
                            if (mode_guard_data[1:0] != 2'd0)
                                new_mode = int'(mode_guard_data[1:0]);
                            new_guard = int'(mode_guard_data[3:2]);
                        end
                        fft_clear[i]  = new_mode != mode || new_guard != guard ||
                                        (staged_control && control_data[0]);
                        fft_error_clear[i] = staged_control && control_data[1];
                        fft_mode[i]   = new_mode;
                        fft_guard[i]  = new_guard;
                        mode          = new_mode;
                        guard         = new_guard;
                        staged_mode_guard = 1'b0;
                        staged_control    = 1'b0;
                        state       = 1;
                        fft_role[i] = ROLE_PACKET_END;
                    end else begin
                        fft_role[i] = ROLE_CONFIG;
                    end
                end
            end else if (state == 0 || (state == 1 && !word[25])) begin
                fft_role[i] = ROLE_DISCARD;
            end else begin
                if (state == 1) begin
                    state    = 2;
                    position = 0;
                    size     = carriers_of_mode(mode);
                    burst++;
                end else begin
                    position++;
                end
                fft_role[i]     = (position == size - 1) ? ROLE_BURST_END : ROLE_CARRIER;
                fft_position[i] = position;
                fft_burst[i]    = burst;
                fft_size[i]     = size;
                if (position == size - 1)
                    state = 1;

                if (passed < est_expected) begin
                    if (est_words[passed][68:60] != position[8:0] ||
                        est_words[passed][23:0] != {word[11:0], word[23:12]})
                        fail($sformatf("case %s: estimate %0d does not belong to FFT word %0d (carrier %0d) by the burst framing",
                                       name, passed, i, position));
                end
                passed++;
            end
        end

        burst_total = burst + 1;
        if (passed != est_expected)
            fail($sformatf("case %s: burst framing passes %0d carriers but est_out.hex holds %0d",
                           name, passed, est_expected));
    endtask

    // ------------------------------------------------------------
    // Link bookkeeping
    // ------------------------------------------------------------

    task automatic restart_links();
        fft_index             = 0;
        sample_index          = 0;
        fft_wait              = (fft_count > 0) ? int'(fft_words[0][33:26]) : 0;
        sample_wait           = (sample_count > 0) ? int'(sample_words[0][31:24]) : 0;
        est_count             = 0;
        corr_count            = 0;
        sync_count            = 0;
        carriers_passed       = 0;
        bursts_ended          = 0;
        slots_ended           = 0;
        fft_taken             = 1'b0;
        sample_taken          = 1'b0;
        est_taken             = 1'b0;
        corr_taken            = 1'b0;
        est_held              = 1'b0;
        corr_held             = 1'b0;
        settle_active         = 1'b0;
        have_sample           = 1'b0;
        clear_ordinal         = 0;
        clear_pending         = 1'b0;
        start_next            = 0;
        slip_next             = 0;
        slip_flag             = 1'b0;
        flag_window           = 1'b0;
        pulse_head            = 0;
        pulse_fill            = 0;
        ready_next            = 0;
        pattern_level         = 1'b1;
        loss_next             = 0;
        slot_cycle            = 0;
        corr_valid_before     = 1'b0;
        loss_flag             = 1'b0;
        loss_window           = 1'b0;
        stream_number         = 0;
        open_stream(3, 3);
    endtask

    function automatic int extra_fft_gap();
        int unsigned pick;
        if (!stall_run)
            return 0;
        pick = next_random() % 256;
        if (pick == 0)
            return 30 + int'(next_random() % 70);
        if (pick < 16)
            return 1 + int'(next_random() % 6);
        return 0;
    endfunction

    // Stall runs also offer some samples back to back, so that only the
    // pacing of sample_ready keeps them two cycles apart. Longer case gaps
    // are pauses around a clear and are kept.
    function automatic int sample_gap(input int case_gap);
        int unsigned pick;
        if (!stall_run)
            return case_gap;
        pick = next_random() % 8;
        if (pick == 0)
            return case_gap + 1 + int'(next_random() % 5);
        if (pick < 3 && case_gap <= 1)
            return 0;
        return case_gap;
    endfunction

    task automatic accept_fft();
        int role;
        role = fft_role[fft_index];

        if (role == ROLE_CARRIER || role == ROLE_BURST_END) begin
            accept_cycle[carriers_passed] = cycle;
            carriers_passed++;
            if (fft_position[fft_index] == 0)
                burst_start_cycle = cycle;
        end

        if ((role == ROLE_CARRIER || role == ROLE_BURST_END) &&
            fft_position[fft_index] == last_slot(fft_size[fft_index])) begin
            slots_ended++;
            slot_cycle = cycle;

            // This burst's word is listed as lost, so sync_error[2] is set
            // within two cycles of the edge that loads it
            if (loss_next < loss_count && slots_ended == loss_words[loss_next]) begin
                open_loss_window(cycle + CORRECTION_DELAY, cycle + CORRECTION_DELAY + FLAG_SLACK, 1'b1);
                loss_next++;
            end
        end

        if (role == ROLE_BURST_END) begin
            bursts_ended++;
            if (fft_position[fft_index] == SYMBOL_CARRIERS - 1) begin
                full_bursts++;
                if (int'(cycle - burst_start_cycle) + 1 > worst_symbol_accept)
                    worst_symbol_accept = int'(cycle - burst_start_cycle) + 1;
            end
        end

        // Samples up to two edges after the LAST word keep the old setting
        if (role == ROLE_PACKET_END && fft_clear[fft_index]) begin
            clear_pending  = 1'b1;
            clear_due      = cycle + CLEAR_DELAY;
            pending_mode   = fft_mode[fft_index];
            pending_guard  = fft_guard[fft_index];
        end

        if (role == ROLE_PACKET_END && fft_error_clear[fft_index]) begin
            open_flag_window(cycle + 1, cycle + ERROR_CLEAR_LIMIT, 1'b0);
            open_loss_window(cycle + 1, cycle + ERROR_CLEAR_LIMIT, 1'b0);
        end

        if (role == ROLE_BURST_END || role == ROLE_PACKET_END) begin
            settle_active = 1'b1;
            settle_origin = cycle;
            settle_word   = fft_index;
        end

        fft_index++;
        if (fft_index < fft_count)
            fft_wait = int'(fft_words[fft_index][33:26]) + extra_fft_gap();
    endtask

    task automatic accept_sample();
        if (have_sample && cycle - last_sample_cycle < 2)
            fail($sformatf("samples accepted %0d cycle apart, at most one every 2 cycles is allowed",
                           cycle - last_sample_cycle));
        have_sample       = 1'b1;
        last_sample_cycle = cycle;

        // A listed sample's pulse is due PULSE_DELAY edges after this one
        if (start_next < start_count && sample_index == start_words[start_next]) begin
            if (pulse_fill == PULSE_QUEUE) begin
                fail($sformatf("more than %0d symbol-start pulses due at once", PULSE_QUEUE));
                finish_run();
            end
            pulse_due[(pulse_head + pulse_fill) % PULSE_QUEUE]    = cycle + PULSE_DELAY;
            pulse_sample[(pulse_head + pulse_fill) % PULSE_QUEUE] = sample_index;
            pulse_fill++;
            start_next++;
            note_pulse_phase(sample_index - clear_ordinal);
        end

        // A listed slip sample's block decision registers at the 13th edge
        // after this one, and the flag follows within two cycles
        if (slip_next < slip_count && sample_index == slip_words[slip_next]) begin
            open_flag_window(cycle + SLIP_DECISION, cycle + SLIP_DECISION + FLAG_SLACK, 1'b1);
            slip_next++;
        end

        sample_index++;
        if (sample_index < sample_count)
            sample_wait = sample_gap(int'(sample_words[sample_index][31:24]));
    endtask

    task automatic check_est(input logic [73:0] word);
        int latency;
        if (est_count >= est_expected) begin
            fail($sformatf("extra estimate %0d after the expected %0d: %s", est_count, est_expected, est_text(word)));
        end else begin
            if (word !== est_words[est_count][73:0])
                fail($sformatf("estimate %0d mismatch\n    expected %s\n    got      %s",
                               est_count, est_text(est_words[est_count][73:0]), est_text(word)));
            if (est_count < carriers_passed) begin
                latency = int'(cycle - accept_cycle[est_count]);
                if (latency > worst_latency)
                    worst_latency = latency;
                if (!stall_run && latency > LATENCY_LIMIT)
                    fail($sformatf("estimate %0d left %0d cycles after its carrier, the limit is %0d",
                                   est_count, latency, LATENCY_LIMIT));
            end else begin
                fail($sformatf("estimate %0d left before its carrier was accepted", est_count));
            end
        end
        est_count++;
    endtask

    task automatic check_corr(input logic [31:0] word);
        if (corr_count >= corr_expected) begin
            fail($sformatf("extra correction word %0d: frequency %0d timing %0d",
                           corr_count, $signed(word[31:16]), $signed(word[15:0])));
        end else if (word !== corr_words[corr_count][31:0]) begin
            fail($sformatf("correction word %0d mismatch: expected frequency %0d timing %0d, got frequency %0d timing %0d",
                           corr_count, $signed(corr_words[corr_count][31:16]), $signed(corr_words[corr_count][15:0]),
                           $signed(word[31:16]), $signed(word[15:0])));
        end
        corr_count++;
    endtask

    task automatic record_status(input logic [26:0] value);
        if (sync_count > 0 && value === sync_last)
            return;
        sync_last = value;
        note_status(value);
        if (sync_count >= sync_expected)
            fail($sformatf("extra status value %0d: %s", sync_count, sync_text(value)));
        else if (value !== sync_words[sync_count][26:0])
            fail($sformatf("status value %0d mismatch: expected %s, got %s",
                           sync_count, sync_text(sync_words[sync_count][26:0]), sync_text(value)));
        sync_count++;
        last_progress = cycle;
    endtask

    // ------------------------------------------------------------
    // Sample streams
    // ------------------------------------------------------------

    task automatic open_stream(input int mode, input int guard);
        stream_number++;
        stream_mode     = mode;
        stream_guard    = guard;
        stream_lock     = -1;
        stream_pulses   = 0;
        first_pulse     = -1;
        last_pulse      = -1;
        timing_known    = 1'b0;
        frequency_count = 0;
    endtask

    // Listed samples of one stream must lie one period apart
    task automatic note_pulse_phase(input int offset);
        int period;
        period = symbol_period(2'(stream_mode), 2'(stream_guard));
        if (stream_pulses > 0 && offset - last_pulse != period)
            fail($sformatf("stream %0d: listed samples %0d and %0d after the clear are not one period (%0d) apart",
                           stream_number, last_pulse, offset, period));
        if (stream_pulses == 0)
            first_pulse = offset;
        last_pulse = offset;
        stream_pulses++;
    endtask

    task automatic note_status(input logic [26:0] value);
        if (value[26] !== 1'b1)
            return;
        if (timing_known && value[25:16] !== held_timing)
            fail($sformatf("stream %0d: sync_timing moved from %0d to %0d while locked",
                           stream_number, held_timing, value[25:16]));
        held_timing  = value[25:16];
        timing_known = 1'b1;
        if (frequency_count < SYNC_CAPACITY) begin
            frequencies[frequency_count] = int'($signed(value[15:0]));
            frequency_count++;
        end
    endtask

    // Largest distance of the locked status values' frequencies from their
    // circular mean
    task automatic frequency_spread(output real mean, output real worst);
        real radians;
        real sum_cos;
        real sum_sin;
        real distance;
        radians = 2.0 * 3.141592653589793 / 65536.0;
        sum_cos = 0.0;
        sum_sin = 0.0;
        for (int i = 0; i < frequency_count; i++) begin
            sum_cos += $cos(frequencies[i] * radians);
            sum_sin += $sin(frequencies[i] * radians);
        end
        mean  = $atan2(sum_sin, sum_cos) / radians;
        worst = 0.0;
        for (int i = 0; i < frequency_count; i++) begin
            distance = frequencies[i] - mean;
            distance = distance - 65536.0 * $floor((distance + 32768.0) / 65536.0);
            if (distance < 0.0)
                distance = -distance;
            if (distance > worst)
                worst = distance;
        end
    endtask

    // At a clear and at the end of a run: the lock within the lock time at
    // a block's end, the pulses at (T_lock + 1) mod P from the sample after
    // the locking block to the stream's end, and the frequency bound
    task automatic close_stream(input bit cut);
        int    samples;
        int    period;
        int    blocks;
        int    lock_time;
        int    lock_period;
        int    first_due;
        real   mean;
        real   worst;
        string text;

        samples = sample_index - clear_ordinal;
        if (samples == 0) begin
            stream_number--;
            return;
        end
        period      = symbol_period(2'(stream_mode), 2'(stream_guard));
        blocks      = block_periods(stream_mode, stream_guard);
        lock_time   = 1 + LOCK_BLOCKS * blocks;
        lock_period = (stream_lock < 0) ? -1 : stream_lock / period;
        text = $sformatf("stream %0d, mode %0d, guard 1/%0d, B = %0d: %0d samples (%0d periods)",
                         stream_number, stream_mode, 32 >> stream_guard, blocks, samples, samples / period);
        if (cut) begin
            $display("[%0t] %s, cut by the reset", $time, text);
            return;
        end

        if (samples < lock_time * period)
            fail($sformatf("%s, shorter than the lock time of %0d periods", text, lock_time));
        if (lock_period < 0 || lock_period > lock_time)
            fail($sformatf("%s, no lock within the lock time of %0d periods (lock after %0d samples)",
                           text, lock_time, stream_lock));
        else if ((lock_period - 1) % blocks != 0)
            fail($sformatf("%s, lock at period %0d, which ends no block", text, lock_period));

        if (lock_period >= 0 && timing_known) begin
            first_due = lock_period * period + (int'(held_timing) + 1) % period;
            if (first_due < samples && (stream_pulses == 0 || first_pulse != first_due))
                fail($sformatf("%s, first listed pulse at sample %0d after the clear, %0d expected from T_lock %0d and the lock at period %0d",
                               text, first_pulse, first_due, held_timing, lock_period));
            else if (first_due < samples && last_pulse < samples - period)
                fail($sformatf("%s, the listed pulses stop at sample %0d after the clear", text, last_pulse));
            else if (first_due >= samples && stream_pulses > 0)
                fail($sformatf("%s, pulses listed with no sample at the pulse phase after the locking block", text));
        end else if (stream_pulses > 0) begin
            fail($sformatf("%s, pulses listed in a stream that never shows sync_locked", text));
        end

        if (frequency_count > 0) begin
            frequency_spread(mean, worst);
            text = $sformatf("%s, locked at period %0d of the lock time %0d, T_lock %0d, %0d pulses, frequency within %0d LSB of its mean %0d",
                             text, lock_period, lock_time, held_timing, stream_pulses, $rtoi(worst + 0.5),
                             $rtoi(mean + ((mean < 0.0) ? -0.5 : 0.5)));
            if (bound_run && worst > real'(frequency_bound(stream_mode)))
                fail($sformatf("%s, beyond the bound of %0d LSB", text, frequency_bound(stream_mode)));
            if (bound_run)
                text = $sformatf("%s (bound %0d)", text, frequency_bound(stream_mode));
            else
                text = $sformatf("%s (bound %0d, not held in this run)", text, frequency_bound(stream_mode));
        end
        $display("[%0t] %s", $time, text);
    endtask

    // Two events that meet are merged, and the later one decides
    task automatic open_flag_window(input longint first_edge, input longint last_edge, input logic target);
        if (flag_window) begin
            if (flag_from < first_edge)
                first_edge = flag_from;
            if (flag_until > last_edge) begin
                last_edge = flag_until;
                target = flag_target;
            end
        end
        flag_window = 1'b1;
        flag_from   = first_edge;
        flag_until  = last_edge;
        flag_target = target;
    endtask

    // sync_error[3] holds its expected value at every edge outside a
    // window, and takes the window's target by its last edge
    task automatic check_slip_flag();
        if (!rst_n) begin
            slip_flag   = 1'b0;
            flag_window = 1'b0;
            return;
        end
        if (flag_window && cycle > flag_until) begin
            slip_flag   = flag_target;
            flag_window = 1'b0;
        end
        if (flag_window && cycle >= flag_from)
            return;
        if (sync_error[3] !== slip_flag) begin
            if (slip_flag === 1'b1)
                fail($sformatf("sync_error[3] %b at edge %0d, expected set since the slip decision of a listed sample",
                               sync_error[3], cycle));
            else
                fail($sformatf("sync_error[3] %b at edge %0d with no listed slip decision due (next listed slip sample %0d, %0d samples accepted)",
                               sync_error[3], cycle,
                               (slip_next < slip_count) ? slip_words[slip_next] : -1, sample_index));
            slip_flag = sync_error[3];
        end
    endtask

    // The same for sync_error[2], from the lost words and error clears
    task automatic open_loss_window(input longint first_edge, input longint last_edge, input logic target);
        if (loss_window) begin
            if (loss_from < first_edge)
                first_edge = loss_from;
            if (loss_until > last_edge) begin
                last_edge = loss_until;
                target = loss_target;
            end
        end
        loss_window = 1'b1;
        loss_from   = first_edge;
        loss_until  = last_edge;
        loss_target = target;
    endtask

    task automatic check_loss_flag();
        if (!rst_n) begin
            loss_flag   = 1'b0;
            loss_window = 1'b0;
            return;
        end
        if (loss_window && cycle > loss_until) begin
            loss_flag   = loss_target;
            loss_window = 1'b0;
        end
        if (loss_window && cycle >= loss_from)
            return;
        if (sync_error[2] !== loss_flag) begin
            fail($sformatf("sync_error[2] %b at edge %0d, expected %b (%0d of %0d listed lost words due, %0d bursts past their last TMCC or AC1 carrier)",
                           sync_error[2], cycle, loss_flag, loss_next, loss_count, slots_ended));
            loss_flag = sync_error[2];
        end
    endtask

    // corr_ready of a case with its own changes, for the coming edge
    task automatic follow_ready_pattern();
        logic [31:0] change;
        while (ready_next < ready_count) begin
            change = ready_words[ready_next];
            if (slots_ended < int'(change[27:16]) ||
                (slots_ended == int'(change[27:16]) && cycle + 1 < slot_cycle + longint'(change[15:0])))
                break;
            pattern_level = change[28];
            ready_next++;
        end
        corr_ready = pattern_level;
    endtask

    // Every listed sample gives exactly one pulse, PULSE_DELAY edges after
    // the edge that accepts it, and no other edge has one.
    task automatic check_pulse();
        bit due;
        due = pulse_fill > 0 && pulse_due[pulse_head] == cycle;
        if (sync_symbol_start === 1'b1) begin
            pulses_seen++;
            if (!due)
                fail($sformatf("sync_symbol_start high at edge %0d with no listed sample accepted %0d edges before (next listed sample %0d, %0d samples accepted)",
                               cycle, PULSE_DELAY,
                               (pulse_fill > 0) ? pulse_sample[pulse_head]
                                                : (start_next < start_count) ? start_words[start_next] : -1,
                               sample_index));
        end else if (due) begin
            fail($sformatf("sync_symbol_start %b at edge %0d, expected the pulse of sample %0d, accepted at edge %0d",
                           sync_symbol_start, cycle, pulse_sample[pulse_head], cycle - PULSE_DELAY));
        end
        if (due) begin
            pulse_head = (pulse_head + 1) % PULSE_QUEUE;
            pulse_fill--;
            pulses_listed++;
        end
    endtask

    // ------------------------------------------------------------
    // Observe one clock edge
    // ------------------------------------------------------------

    task automatic observe();
        logic [73:0] est_now;
        logic [31:0] corr_now;
        logic [26:0] status_now;
        int          period;

        cycle++;
        est_now    = {est_kind, est_first, est_index, est_channel_im, est_channel_re, est_carrier_im, est_carrier_re};
        corr_now   = {corr_frequency, corr_timing};
        status_now = {sync_locked, sync_timing, sync_frequency};

        // Transfers of the last edge
        if (sample_taken) begin
            accept_sample();
            last_progress = cycle;
        end
        if (clear_pending && cycle >= clear_due) begin
            clear_pending = 1'b0;
            close_stream(1'b0);
            clear_ordinal = sample_index;
            open_stream(pending_mode, pending_guard);
        end
        if (fft_taken) begin
            accept_fft();
            last_progress = cycle;
        end
        if (est_taken) begin
            check_est(est_captured);
            last_progress = cycle;
        end
        if (corr_taken) begin
            check_corr(corr_captured);
            last_progress = cycle;
        end

        if (!judging)
            return;

        // Unknown outputs
        if ($isunknown({fft_ready, sample_ready, est_valid, corr_valid}))
            fail($sformatf("valid or ready unknown: fft_ready %b sample_ready %b est_valid %b corr_valid %b",
                           fft_ready, sample_ready, est_valid, corr_valid));
        if ($isunknown({sync_locked, sync_symbol_start, sync_timing, sync_mode, sync_guard, sync_frequency, sync_error}))
            fail($sformatf("status unknown: locked %b start %b timing %h mode %b guard %b frequency %h error %b",
                           sync_locked, sync_symbol_start, sync_timing, sync_mode, sync_guard, sync_frequency, sync_error));
        if (est_valid === 1'b1 && $isunknown(est_now))
            fail($sformatf("estimate %0d offered with unknown bits: %h", est_count, est_now));
        if (corr_valid === 1'b1 && $isunknown(corr_now))
            fail($sformatf("correction word %0d offered with unknown bits: %h", corr_count, corr_now));

        // Output held while not taken
        if (est_held && (est_valid !== 1'b1 || est_now !== est_captured))
            fail($sformatf("estimate %0d changed or withdrew while est_ready was low\n    offered %s\n    now     valid %b %s",
                           est_count, est_text(est_captured), est_valid, est_text(est_now)));
        if (corr_held && (corr_valid !== 1'b1 || corr_now !== corr_captured))
            fail($sformatf("correction word %0d changed or withdrew while corr_ready was low", corr_count));

        // Ready during reset and synchronizer release
        if ((!rst_n || release_age <= 2) && (fft_ready !== 1'b0 || sample_ready !== 1'b0))
            fail($sformatf("ready high while the logic is in reset: fft_ready %b sample_ready %b", fft_ready, sample_ready));
        if ((!rst_n || release_age <= 2) && (est_valid !== 1'b0 || corr_valid !== 1'b0 || sync_symbol_start !== 1'b0))
            fail($sformatf("output valid high while the logic is in reset: est_valid %b corr_valid %b sync_symbol_start %b",
                           est_valid, corr_valid, sync_symbol_start));
        if (!rst_n && ({sync_locked, sync_timing, sync_frequency, sync_error} !== '0 ||
                       sync_mode !== 2'd3 || sync_guard !== 2'd3))
            fail($sformatf("status not at its reset value: locked %b timing %0d frequency %0d error %b mode %0d guard %0d",
                           sync_locked, sync_timing, sync_frequency, sync_error, sync_mode, sync_guard));

        // Outputs that no accepted input can have caused yet
        if (est_valid === 1'b1 && carriers_passed == 0)
            fail($sformatf("est_valid high before any carrier of a burst was accepted: %s", est_text(est_now)));
        if (corr_valid === 1'b1 && slots_ended < 2)
            fail($sformatf("corr_valid high before a second burst's last TMCC or AC1 carrier, after %0d complete bursts",
                           bursts_ended));

        // Settle after a burst or a packet
        if (settle_active) begin
            if (fft_ready !== 1'b0) begin
                fail($sformatf("fft_ready %b %0d edges after the %s at edge %0d, the next word must wait until edge %0d",
                               fft_ready, cycle + 1 - settle_origin, settle_cause(), settle_origin,
                               settle_origin + SETTLE_EDGES + 1));
                settle_active = 1'b0;
            end else if (cycle + 1 >= settle_origin + SETTLE_EDGES) begin
                settle_active = 1'b0;
            end
        end

        // Status sequence
        record_status(status_now);
        if (sync_locked === 1'b1 && locked_before !== 1'b1 && stream_lock < 0)
            stream_lock = sample_index - clear_ordinal;
        locked_before = sync_locked;

        // The ready changes of a case count on a word that finds the port
        // empty being offered exactly CORRECTION_DELAY edges after its
        // burst's last TMCC or AC1 carrier
        if (ready_pattern && corr_valid === 1'b1 && corr_valid_before !== 1'b1 &&
            cycle != slot_cycle + CORRECTION_DELAY)
            fail($sformatf("correction word %0d offered %0d edges after the last TMCC or AC1 carrier of burst %0d, %0d expected",
                           corr_count, cycle - slot_cycle, slots_ended, CORRECTION_DELAY));
        corr_valid_before = corr_valid;

        // Symbol start pulses and the error flags
        check_pulse();
        check_slip_flag();
        check_loss_flag();
    endtask

    // ------------------------------------------------------------
    // Drive the next clock edge
    // ------------------------------------------------------------

    task automatic drive();
        logic [35:0] word;

        // Reset sequence
        if (reset_countdown > 0) begin
            rst_n = 1'b0;
            reset_countdown--;
            release_age = 0;
        end else if (!rst_n) begin
            rst_n       = 1'b1;
            release_age = 1;
        end else if (release_age < 1000) begin
            release_age++;
        end
        if (!rst_n)
            reset_seen = 1'b1;

        // Output readiness
        if (!stall_run) begin
            est_ready  = 1'b1;
            corr_ready = 1'b1;
        end else begin
            if (est_stall > 0) begin
                est_ready = 1'b0;
                est_stall--;
            end else begin
                case (next_random() % 64)
                    0, 1, 2, 3, 4, 5: est_ready = 1'b0;
                    6:                begin est_ready = 1'b0; est_stall = int'(next_random() % 48); end
                    default:          est_ready = 1'b1;
                endcase
            end
            if (corr_stall > 0) begin
                corr_ready = 1'b0;
                corr_stall--;
            end else begin
                case (next_random() % 64)
                    0, 1, 2, 3: corr_ready = 1'b0;
                    4:          begin corr_ready = 1'b0; corr_stall = int'(next_random() % 64); end
                    default:    corr_ready = 1'b1;
                endcase
            end
        end
        if (ready_pattern)
            follow_ready_pattern();

        // FFT link
        fft_valid  = 1'b0;
        {fft_first, fft_config, fft_re, fft_im} = 26'(next_random());
        if (rst_n && fft_index < fft_count) begin
            if (release_age == 1 && offer_at_release)
                fft_wait = 0;
            if (fft_wait > 0) begin
                fft_wait--;
            end else begin
                word       = fft_words[fft_index];
                fft_valid  = 1'b1;
                fft_first  = word[25];
                fft_config = word[24];
                fft_re     = word[23:12];
                fft_im     = word[11:0];
            end
        end

        // Sample link
        sample_valid = 1'b0;
        {sample_re, sample_im} = 24'(next_random());
        if (rst_n && sample_index < sample_count) begin
            if (release_age == 1 && offer_at_release)
                sample_wait = 0;
            if (sample_wait > 0) begin
                sample_wait--;
            end else begin
                word         = sample_words[sample_index];
                sample_valid = 1'b1;
                sample_re    = word[23:12];
                sample_im    = word[11:0];
            end
        end

        // Transfers at the coming edge
        fft_taken     = rst_n && fft_valid && (fft_ready === 1'b1);
        sample_taken  = rst_n && sample_valid && (sample_ready === 1'b1);
        est_taken     = rst_n && reset_seen && (est_valid === 1'b1) && est_ready;
        corr_taken    = rst_n && reset_seen && (corr_valid === 1'b1) && corr_ready;
        est_held      = rst_n && reset_seen && (est_valid === 1'b1) && !est_ready;
        corr_held     = rst_n && reset_seen && (corr_valid === 1'b1) && !corr_ready;
        est_captured  = {est_kind, est_first, est_index, est_channel_im, est_channel_re, est_carrier_im, est_carrier_re};
        corr_captured = {corr_frequency, corr_timing};
        judging       = reset_seen;
    endtask

    // Idle traffic with random contents, used before the first reset
    task automatic drive_random();
        rst_n        = 1'b1;
        fft_valid    = next_random() % 2 == 0;
        {fft_first, fft_config, fft_re, fft_im} = 26'(next_random());
        sample_valid = next_random() % 2 == 0;
        {sample_re, sample_im} = 24'(next_random());
        est_ready    = next_random() % 4 != 0;
        corr_ready   = next_random() % 4 != 0;
    endtask

    // ------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------

    task automatic step();
        @(negedge clk);
        observe();
        if (cut_run && !cut_done && cut_point())
            start_cut();
        drive();
        if (cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
            fail($sformatf("no progress for %0d cycles: FFT word %0d of %0d, sample %0d of %0d, estimate %0d of %0d, correction %0d of %0d",
                           WATCHDOG_CYCLES, fft_index, fft_count, sample_index, sample_count,
                           est_count, est_expected, corr_count, corr_expected));
            finish_run();
        end
    endtask

    // Cut reset_a halfway through its second-to-last burst, in a cycle where
    // a sample is offered, so that estimates, correction state and the
    // correlator are all in flight.
    function automatic bit cut_point();
        int last;
        int target;
        last   = fft_index - 1;
        target = (burst_total >= 2) ? burst_total - 2 : 0;
        if (fft_index == 0 || fft_index >= fft_count || sample_index >= sample_count - 1)
            return 1'b0;
        return fft_burst[last] == target && fft_role[last] == ROLE_CARRIER &&
               fft_position[last] >= fft_size[last] / 2 && fft_valid && sample_valid;
    endfunction

    task automatic start_cut();
        $display("[%0t] cycle %0d: reset in mid-traffic at FFT word %0d (carrier %0d of burst %0d), sample %0d, after %0d estimates and %0d corrections",
                 $time, cycle, fft_index, fft_position[fft_index - 1] + 1, fft_burst[fft_index - 1],
                 sample_index, est_count, corr_count);
        cut_done = 1'b1;
        close_stream(1'b1);
        load_case("reset_b");
        restart_links();
        offer_at_release = 1'b1;
        reset_countdown  = RESET_CYCLES;
        last_progress    = cycle;
    endtask

    // ------------------------------------------------------------
    // Scan-mode reset pulses
    // ------------------------------------------------------------

    // In scan mode rst_n reaches every flip-flop directly, so a pulse that
    // falls and rises between two clock edges must clear all of them. The
    // first replay finds the edge of the first correction word, and each
    // later one cuts the same traffic with a pulse a few edges before it,
    // while the step is in flight. Estimates are not judged, because scan
    // mode holds the SRAMs off.
    function automatic bit reset_outputs();
        return {fft_ready, sample_ready, est_valid, est_carrier_re, est_carrier_im, est_channel_re,
                est_channel_im, est_index, est_first, est_kind, corr_valid, corr_frequency, corr_timing,
                sync_locked, sync_symbol_start, sync_timing, sync_frequency, sync_error} === '0 &&
               sync_mode === 2'd3 && sync_guard === 2'd3;
    endfunction

    function automatic bit quiet_outputs();
        return {est_valid, est_carrier_re, est_carrier_im, est_channel_re, est_channel_im, est_index,
                est_first, est_kind, corr_valid, corr_frequency, corr_timing, sync_locked,
                sync_symbol_start, sync_timing, sync_frequency, sync_error} === '0 &&
               sync_mode === 2'd3 && sync_guard === 2'd3;
    endfunction

    task automatic scan_pass(input int pulse_edge, output int word_edge);
        int          index;
        int          gap;
        bit          accepted;
        int          released;
        logic [35:0] word;

        index = 0;
        while (index < fft_count && !fft_words[index][24])
            index++;
        gap       = (index < fft_count) ? int'(fft_words[index][33:26]) : 0;
        accepted  = 1'b0;
        released  = -1;
        word_edge = -1;

        // Reset in scan mode
        fft_valid    = 1'b0;
        sample_valid = 1'b0;
        est_ready    = 1'b1;
        corr_ready   = 1'b1;
        scan_mode    = 1'b1;
        rst_n        = 1'b0;
        repeat (RESET_CYCLES) begin
            @(negedge clk);
            cycle++;
        end
        rst_n = 1'b1;

        for (int rising = 1; rising <= SCAN_LIMIT; rising++) begin
            @(negedge clk);
            cycle++;

            // Transfer at the edge just passed
            if (accepted) begin
                index++;
                if (index < fft_count)
                    gap = int'(fft_words[index][33:26]);
            end
            if (corr_valid === 1'b1 && word_edge < 0)
                word_edge = rising;

            // After a pulse every output but the readies keeps its reset value
            if (released >= 0) begin
                if (!quiet_outputs())
                    fail($sformatf("outputs left their reset values %0d edges after a scan-mode reset pulse: est_valid %b corr_valid %b frequency %0d timing %0d locked %b error %b",
                                   rising - released, est_valid, corr_valid, $signed(corr_frequency),
                                   $signed(corr_timing), sync_locked, sync_error));
                if (rising - released >= SCAN_HOLD)
                    return;
            end else if (pulse_edge <= 0) begin
                scan_accepted[rising] = index;
                if (word_edge > 0)
                    return;
            end

            // FFT link
            fft_valid = 1'b0;
            {fft_first, fft_config, fft_re, fft_im} = 26'(next_random());
            if (released < 0 && index < fft_count) begin
                if (gap > 0) begin
                    gap--;
                end else begin
                    word       = fft_words[index];
                    fft_valid  = 1'b1;
                    fft_first  = word[25];
                    fft_config = word[24];
                    fft_re     = word[23:12];
                    fft_im     = word[11:0];
                end
            end
            accepted = fft_valid && fft_ready === 1'b1;

            // Pulse between this falling edge and the next rising one
            if (rising == pulse_edge) begin
                if (index != scan_accepted[rising])
                    fail($sformatf("scan-mode replay diverged: %0d FFT words accepted at edge %0d, %0d in the first replay",
                                   index, rising, scan_accepted[rising]));
                fft_valid = 1'b0;
                accepted  = 1'b0;
                #(period_ns / 8.0);
                rst_n = 1'b0;
                #(period_ns / 8.0);
                if (!reset_outputs())
                    fail($sformatf("outputs not at their reset values while rst_n is low in scan mode: fft_ready %b sample_ready %b est_valid %b corr_valid %b locked %b timing %0d frequency %0d error %b mode %0d guard %0d",
                                   fft_ready, sample_ready, est_valid, corr_valid, sync_locked, sync_timing,
                                   $signed(sync_frequency), sync_error, sync_mode, sync_guard));
                rst_n    = 1'b1;
                released = rising;
            end
        end

        if (pulse_edge <= 0)
            fail($sformatf("no correction word within %0d edges of the scan-mode replay", SCAN_LIMIT));
        else
            fail($sformatf("scan-mode replay did not reach its pulse at edge %0d", pulse_edge));
    endtask

    task automatic scan_reset_phase();
        int word_edge;
        int unused_edge;

        scan_pass(0, word_edge);
        if (word_edge <= SCAN_PULSES) begin
            if (word_edge > 0)
                fail($sformatf("scan-mode replay gives its correction word at edge %0d, too early for %0d pulses",
                               word_edge, SCAN_PULSES));
            return;
        end
        $display("[%0t] cycle %0d: scan-mode replay gives its first correction word at edge %0d, pulses at the %0d edges before it",
                 $time, cycle, word_edge, SCAN_PULSES);
        for (int k = 1; k <= SCAN_PULSES; k++)
            scan_pass(word_edge - k, unused_edge);

        // Back to functional mode under reset
        rst_n     = 1'b0;
        scan_mode = 1'b0;
        repeat (RESET_CYCLES) begin
            @(negedge clk);
            cycle++;
        end
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------

    task automatic finish_run();
        $display("[%0t] symbol starts: %0d seen, %0d listed pulses due, %0d listed in the last case", $time,
                 pulses_seen, pulses_listed, start_count);
        $display("FIGURE cycles %0d", cycle);
        if (!stall_run && worst_latency >= 0)
            $display("FIGURE estimate_latency_cycles %0d", worst_latency);
        if (workload_run && full_bursts > 0)
            $display("FIGURE symbol_accept_cycles %0d", worst_symbol_accept);
        if (errors > 0) begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
            $error("BENCH FAIL %s: %0d errors", test_name, errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    task automatic final_checks();
        if (est_count != est_expected)
            fail($sformatf("%0d estimates received, %0d expected", est_count, est_expected));
        if (corr_count != corr_expected)
            fail($sformatf("%0d correction words received, %0d expected", corr_count, corr_expected));
        if (sync_count != sync_expected)
            fail($sformatf("%0d status values seen, %0d expected", sync_count, sync_expected));
        if (start_next != start_count || pulse_fill != 0)
            fail($sformatf("%0d of the %0d listed samples accepted, %0d pulses still due",
                           start_next, start_count, pulse_fill));
        if (ready_next != ready_count || loss_next != loss_count)
            fail($sformatf("%0d of the %0d corr_ready changes made, %0d of the %0d lost words due",
                           ready_next, ready_count, loss_next, loss_count));
        close_stream(1'b0);
        if (sync_error !== final_error || sync_mode !== final_mode || sync_guard !== final_guard)
            fail($sformatf("final sync_error %b mode %0d guard %0d, expected sync_error %b mode %0d guard %0d",
                           sync_error, sync_mode, sync_guard, final_error, final_mode, final_guard));
        if (!stall_run && est_expected > 0 && worst_latency < 0)
            fail("no estimate latency was measured");
        if (workload_run) begin
            if (full_bursts == 0)
                fail("no mode-3 burst was completed, symbol_accept_cycles not measured");
            else if (worst_symbol_accept != SYMBOL_CARRIERS)
                fail($sformatf("a mode-3 burst took %0d cycles to accept, %0d required",
                               worst_symbol_accept, SYMBOL_CARRIERS));
        end
    endtask

    // ------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------

    task automatic play_case();
        while (fft_index < fft_count || sample_index < sample_count ||
               est_count < est_expected || corr_count < corr_expected || reset_countdown > 0 || !rst_n)
            step();
        if (cut_run && !cut_done)
            fail("reset_a ended before the mid-traffic reset point");

        // Drain
        repeat (DRAIN_CYCLES)
            step();

        final_checks();
    endtask

    // The reset falls at the coming edge, so drive() runs again for it
    task automatic next_case(input string name);
        $display("[%0t] cycle %0d: reset, then case %s", $time, cycle, name);
        load_case(name);
        restart_links();
        reset_countdown = START_RESET;
        last_progress   = cycle;
        drive();
    endtask

    initial begin
        rst_n        = 1'b0;
        fft_valid    = 1'b0;
        sample_valid = 1'b0;
        est_ready    = 1'b1;
        corr_ready   = 1'b1;
        {fft_first, fft_config, fft_re, fft_im} = '0;
        {sample_re, sample_im} = '0;
        scan_en      = 1'b0;
        scan_mode    = 1'b0;
        scan_in      = '0;

        cycle               = 0;
        errors              = 0;
        worst_latency       = -1;
        worst_symbol_accept = 0;
        full_bursts         = 0;
        reset_seen          = 1'b0;
        judging             = 1'b0;
        release_age         = 0;
        cut_done            = 1'b0;
        est_stall           = 0;
        corr_stall          = 0;
        pulses_seen         = 0;
        pulses_listed       = 0;
        locked_before       = 1'b0;
        last_progress       = 0;
        offer_at_release    = 1'b0;

        // Selection
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        cases_dir = case_folder(`__FILE__);
        if (cases_dir == "") begin
            fail($sformatf("bench path %s does not end in tb/oneseg_sync_tb.sv", `__FILE__));
            finish_run();
        end
        void'($value$plusargs("cases=%s", cases_dir));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h01000193);
        if (random_state == 0)
            random_state = 32'h1;

        stall_run    = (test_name == "stalls");
        workload_run = (test_name == "workload");
        cut_run      = (test_name == "reset_traffic");
        random_start = (test_name == "reset_min");
        scan_run     = (test_name == "reset_traffic");

        // The sign-off takes twelve runs at most, so the stalls run also
        // plays corr_hold, the doppler80 run tu6 and the fullscale run
        // tu6m2, each after a reset of its own
        chain_length  = 1;
        case_chain[0] = test_name;
        case (test_name)
            "stalls": begin
                case_chain[0] = "workload";
                case_chain[1] = "corr_hold";
                chain_length  = 2;
            end
            "reset_traffic": case_chain[0] = "reset_a";
            "reset_min":     case_chain[0] = "reset_b";
            "doppler80": begin
                case_chain[1] = "tu6";
                chain_length  = 2;
            end
            "fullscale": begin
                case_chain[1] = "tu6m2";
                chain_length  = 2;
            end
            "workload", "m1g0", "m2g1", "m3g2", "packets", "changes", "jumps", "tu6", "tu6m2", "corr_hold": ;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        $display("[%0t] test %s, case %s%s, seed %0d, clock period %0.3f ns", $time, test_name, case_chain[0],
                 (chain_length > 1) ? {" then ", case_chain[1]} : "", seed, period_ns);

        load_case(case_chain[0]);
        restart_links();

        // Random state before the first reset
        if (random_start) begin
            int prelude;
            prelude = 64 + int'(next_random() % 256);
            repeat (prelude) begin
                @(negedge clk);
                cycle++;
                drive_random();
            end
            offer_at_release = 1'b1;
            reset_countdown  = RESET_CYCLES;
        end else begin
            reset_countdown  = START_RESET;
        end
        last_progress = cycle;

        for (int part = 0; part < chain_length; part++) begin
            if (part > 0)
                next_case(case_chain[part]);
            play_case();
        end
        if (scan_run && errors == 0)
            scan_reset_phase();
        finish_run();
    end

endmodule
