// ------------------------------------------------------------
// pilot_extractor_tb.sv: PRBS, kinds and pilot values
// ------------------------------------------------------------

`timescale 1ns / 1ps

module pilot_extractor_tb;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic        test_enable = 1'b0;
    logic [1:0]  cfg_mode = 2'd3;
    logic        carrier_valid = 1'b0;
    logic [8:0]  carrier_index = '0;
    logic        carrier_first = 1'b0;
    logic        carrier_last = 1'b0;
    logic [1:0]  carrier_phase = '0;
    logic [11:0] carrier_re = '0;
    logic [11:0] carrier_im = '0;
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

    always #5 clk = ~clk;

    pilot_extractor dut (.*);

    // ------------------------------------------------------------
    // Reference, computed afresh for every carrier
    // ------------------------------------------------------------

    // Segment 0 initial values, stages 1 to 11 as printed in the standard
    function automatic logic [10:0] seed(input int mode);
        string  stages;
        logic [10:0] value;
        stages = mode == 1 ? "11001000010" : mode == 2 ? "01110001001" : "00100001011";
        for (int i = 0; i < 11; i++)
            value[i] = stages[i] == "1";
        return value;
    endfunction

    function automatic bit prbs_bit(input int mode, input int carrier);
        logic [10:0] d;
        d = seed(mode);
        for (int i = 0; i < carrier; i++)
            d = {d[9:0], d[10] ^ d[8]};
        return d[10];
    endfunction

    int tmcc [3][4] = '{'{49, -1, -1, -1}, '{23, 178, -1, -1}, '{101, 131, 286, 349}};
    int ac1  [3][8] = '{'{35, 79, -1, -1, -1, -1, -1, -1},
                        '{98, 101, 118, 136, -1, -1, -1, -1},
                        '{7, 89, 206, 209, 226, 244, 377, 407}};

    function automatic int kind_of(input int mode, input int carrier, input int phase);
        if (carrier == 0)
            return 2;
        if (carrier % 12 == 3 * phase)
            return 1;
        foreach (tmcc[mode-1][i])
            if (tmcc[mode-1][i] == carrier)
                return 3;
        foreach (ac1[mode-1][i])
            if (ac1[mode-1][i] == carrier)
                return 4;
        return 0;
    endfunction

    // ------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------

    int errors  = 0;
    int checked = 0;
    int slots   = 0;
    int mode_now;
    int phase_now;
    int slot_count;
    int ends_expected = 0;
    int ends_seen     = 0;

    task automatic check_word();
        int     c;
        int     kind;
        bit     w;
        longint y_re;
        longint y_im;
        c    = int'(pilot_index);
        kind = kind_of(mode_now, c, phase_now);
        w    = prbs_bit(mode_now, c);
        y_re = longint'($signed(pilot_re)) * 32;
        y_im = longint'($signed(pilot_im)) * 32;
        if (w) begin
            y_re = -y_re;
            y_im = -y_im;
        end
        if (c == 0)
            slot_count = 0;
        if (int'(pilot_kind) != kind || pilot_scattered != (c % 12 == 3 * phase_now) ||
            int'(pilot_column) != c % 3 || pilot_first != (c == 0)) begin
            $error("mode %0d phase %0d carrier %0d: kind %0d scattered %b column %0d, expected kind %0d",
                   mode_now, phase_now, c, pilot_kind, pilot_scattered, pilot_column, kind);
            errors++;
        end
        if (pilot_y_re !== 18'(y_re) || pilot_y_im !== 18'(y_im)) begin
            $error("mode %0d carrier %0d: y %h %h expected %h %h (w %b)", mode_now, c,
                   pilot_y_re, pilot_y_im, 18'(y_re), 18'(y_im), w);
            errors++;
        end
        if (pilot_slot_valid != (kind >= 3) || (kind >= 3 && int'(pilot_slot) != slot_count)) begin
            $error("mode %0d carrier %0d: slot %b %0d expected %b %0d", mode_now, c,
                   pilot_slot_valid, pilot_slot, kind >= 3, slot_count);
            errors++;
        end
        if (kind >= 3) begin
            slot_count++;
            slots++;
        end
        checked++;
    endtask

    always @(posedge clk) begin
        if (reset_n && pilot_valid)
            check_word();
        if (reset_n && burst_end)
            ends_seen++;
    end

    task automatic burst(input int mode, input int phase, input bit with_gaps);
        int carriers;
        carriers = mode == 1 ? 108 : mode == 2 ? 216 : 432;
        @(negedge clk);
        cfg_mode  = 2'(mode);
        mode_now  = mode;
        phase_now = phase;
        for (int c = 0; c < carriers; c++) begin
            if (with_gaps && $urandom() % 4 == 0) begin
                carrier_valid = 1'b0;
                repeat (1 + $urandom() % 3) @(negedge clk);
            end
            carrier_valid = 1'b1;
            carrier_index = 9'(c);
            carrier_first = c == 0;
            carrier_last  = c == carriers - 1;
            carrier_phase = 2'(phase);
            case ($urandom() % 4)
                0: {carrier_re, carrier_im} = {12'h800, 12'h800};
                1: {carrier_re, carrier_im} = {12'h7FF, 12'h801};
                default: {carrier_re, carrier_im} = 24'($urandom());
            endcase
            @(negedge clk);
        end
        carrier_valid = 1'b0;
        ends_expected++;
        repeat (3) @(negedge clk);
    endtask

    initial begin
        repeat (4) @(posedge clk);
        #1 reset_n = 1'b1;

        for (int mode = 1; mode <= 3; mode++)
            for (int phase = 0; phase < 4; phase++)
                burst(mode, phase, phase == 2);
        for (int i = 0; i < 6; i++)
            burst(1 + int'($urandom() % 3), int'($urandom() % 4), 1'b1);

        repeat (4) @(negedge clk);
        if (ends_seen != ends_expected) begin
            $error("%0d burst ends seen, %0d expected", ends_seen, ends_expected);
            errors++;
        end
        if (errors == 0)
            $display("PASS pilot_extractor: %0d carriers, %0d TMCC and AC1 slots", checked, slots);
        else
            $fatal(1, "FAIL pilot_extractor: %0d errors", errors);
        $finish;
    end

endmodule
