// ------------------------------------------------------------
// frequency_interpolator.sv: channel estimate for every carrier
// ------------------------------------------------------------

module frequency_interpolator #(
    parameter int ALIGN_DELAY = 7
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    input  logic        carrier_valid,
    input  logic [8:0]  carrier_index,
    input  logic        carrier_first,
    input  logic        carrier_last,
    input  logic [1:0]  carrier_column,
    input  logic [11:0] carrier_re,
    input  logic [11:0] carrier_im,
    input  logic [2:0]  carrier_kind,

    input  logic        position_valid,
    input  logic [7:0]  position_index,
    input  logic [17:0] position_estimate_re,
    input  logic [17:0] position_estimate_im,
    input  logic        position_usable,

    output logic        estimate_valid,
    output logic [8:0]  estimate_index,
    output logic        estimate_first,
    output logic [3:0]  estimate_kind,
    output logic [11:0] estimate_carrier_re,
    output logic [11:0] estimate_carrier_im,
    output logic [17:0] estimate_channel_re,
    output logic [17:0] estimate_channel_im
);

    typedef struct packed {
        logic [8:0]  index;
        logic        first;
        logic        last;
        logic [1:0]  column;
        logic [11:0] re;
        logic [11:0] im;
        logic [2:0]  kind;
    } carrier_t;

    carrier_t incoming;

    assign incoming = '{index:  carrier_index,
                        first:  carrier_first,
                        last:   carrier_last,
                        column: carrier_column,
                        re:     carrier_re,
                        im:     carrier_im,
                        kind:   carrier_kind};

    // ------------------------------------------------------------
    // Alignment with the tracker's position output
    // ------------------------------------------------------------

    carrier_t head;
    logic     head_valid;

    if (ALIGN_DELAY == 0) begin : g_no_delay
        assign head       = incoming;
        assign head_valid = carrier_valid;
    end else begin : g_delay
        carrier_t [ALIGN_DELAY-1:0] line;
        carrier_t [ALIGN_DELAY-1:0] entering;
        logic [ALIGN_DELAY-1:0]   line_valid;
        logic [ALIGN_DELAY-1:0]   line_valid_next;

        assign line_valid_next = ALIGN_DELAY'({line_valid, carrier_valid});

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                line_valid <= '0;
            end else begin
                line_valid <= line_valid_next;
            end
        end

        // A place is clocked only when a carrier moves into it. An empty
        // place keeps a stale carrier, which is marked invalid wherever it goes.
        // Each place is a register of its own, since places on different
        // gated clocks in one array would read as a memory of many clocks.
        for (genvar i = 0; i < ALIGN_DELAY; i++) begin : g_place
            logic     place_clock;
            carrier_t stored;

            if (i == 0) begin : g_first
                assign entering[i] = incoming;
            end else begin : g_next
                assign entering[i] = line[i-1];
            end

            clock_gate u_place_gate (
                .clk         (clk),
                .enable      (line_valid_next[i]),
                .test_enable (test_enable),
                .gated_clk   (place_clock)
            );

            always_ff @(posedge place_clock) begin
                stored <= entering[i];
            end

            assign line[i] = stored;
        end

        assign head       = line[ALIGN_DELAY-1];
        assign head_valid = line_valid[ALIGN_DELAY-1];
    end

    logic head_position;

    assign head_position = head_valid & head.column == 2'd0;

    // ------------------------------------------------------------
    // Nearest usable position at or below
    // ------------------------------------------------------------

    logic signed [17:0] current_re;
    logic signed [17:0] current_im;
    logic               current_ok;
    logic signed [17:0] previous_re;
    logic signed [17:0] previous_im;
    logic               previous_ok;
    logic signed [17:0] right_re;
    logic signed [17:0] right_im;

    assign right_re = position_usable ? position_estimate_re : current_re;
    assign right_im = position_usable ? position_estimate_im : current_im;

    logic position_clock;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (head_position),
        .test_enable (test_enable),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            current_ok  <= 1'b0;
            previous_ok <= 1'b0;
        end else if (head_position) begin
            current_ok  <= position_usable | (current_ok & ~head.first);
            previous_ok <= current_ok;
        end
    end

    always_ff @(posedge position_clock) begin
        current_re  <= right_re;
        current_im  <= right_im;
        previous_re <= current_re;
        previous_im <= current_im;
    end

    // ------------------------------------------------------------
    // Wait for the right-hand position
    // ------------------------------------------------------------

    // A carrier leaves this window when the carrier two places later
    // arrives, which brings position m+1 for carriers 3m+1 and 3m+2. The
    // last two carriers of a burst are pushed out without waiting.
    carrier_t   near;
    carrier_t   far;
    logic       near_valid;
    logic       far_valid;
    logic [1:0] flush_count;
    logic       flush;
    logic       advance;

    assign flush   = flush_count != 2'd0;
    assign advance = head_valid | flush;

    logic advance_clock;

    clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (advance_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            near_valid  <= 1'b0;
            far_valid   <= 1'b0;
            flush_count <= '0;
        end else begin
            if (advance) begin
                near_valid <= head_valid;
                far_valid  <= near_valid;
            end
            if (head_valid && head.last) begin
                flush_count <= 2'd2;
            end else if (flush) begin
                flush_count <= flush_count - 2'd1;
            end
        end
    end

    always_ff @(posedge advance_clock) begin
        near <= head;
        far  <= near;
    end

    // ------------------------------------------------------------
    // Interpolation sum
    // ------------------------------------------------------------

    // Both weights take twice the nearer position plus the other one
    logic               emit;
    logic               emit_interpolate;
    logic               emit_unusable;
    logic signed [17:0] other_re;
    logic signed [17:0] other_im;

    assign emit             = advance & far_valid;
    assign emit_interpolate = ~flush & (far.column == 2'd1 | far.column == 2'd2);
    assign emit_unusable    = (~flush & far.column == 2'd2) ? ~previous_ok : ~current_ok;
    assign other_re         = far.column == 2'd1 ? right_re : previous_re;
    assign other_im         = far.column == 2'd1 ? right_im : previous_im;

    typedef struct packed {
        logic [8:0]  index;
        logic        first;
        logic [3:0]  kind;
        logic [11:0] re;
        logic [11:0] im;
        logic        interpolate;
    } estimate_t;

    estimate_t          sum_estimate;
    logic               sum_valid;
    logic signed [19:0] sum_re;
    logic signed [19:0] sum_im;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= emit;
        end
    end

    logic sum_clock;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (test_enable),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_estimate <= '{index:       far.index,
                          first:       far.first,
                          kind:        {emit_unusable, far.kind},
                          re:          far.re,
                          im:          far.im,
                          interpolate: emit_interpolate};
        if (emit_unusable) begin
            sum_re <= '0;
            sum_im <= '0;
        end else if (emit_interpolate) begin
            sum_re <= 20'(current_re) * 20'sd2 + 20'(other_re);
            sum_im <= 20'(current_im) * 20'sd2 + 20'(other_im);
        end else begin
            sum_re <= 20'(current_re);
            sum_im <= 20'(current_im);
        end
    end

    // ------------------------------------------------------------
    // Weight by one third, round and saturate
    // ------------------------------------------------------------

    // 43691 = 85 * 514 + 1: the factor 85 is taken in the first stage,
    // the rest with the rounding and saturation in the second.
    estimate_t          part_estimate;
    logic               part_valid;
    logic signed [19:0] part_sum_re;
    logic signed [19:0] part_sum_im;
    logic signed [26:0] part_re;
    logic signed [26:0] part_im;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= sum_valid;
        end
    end

    logic part_clock;

    clock_gate u_part_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gated_clk   (part_clock)
    );

    always_ff @(posedge part_clock) begin
        part_estimate <= sum_estimate;
        part_sum_re   <= sum_re;
        part_sum_im   <= sum_im;
        part_re       <= 27'(sum_re) * 27'sd85;
        part_im       <= 27'(sum_im) * 27'sd85;
    end

    function automatic logic [17:0] third(input logic signed [26:0] part, input logic signed [19:0] sum);
        logic signed [36:0] rounded;
        logic signed [19:0] quotient;
        rounded  = 37'(part) * 37'sd514 + 37'(sum) + (sum < 0 ? 37'sd65535 : 37'sd65536);
        quotient = 20'(rounded >>> 17);
        if (quotient > 20'sd131071) begin
            return 18'h1FFFF;
        end else if (quotient < -20'sd131072) begin
            return 18'h20000;
        end
        return quotient[17:0];
    endfunction

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            estimate_valid <= 1'b0;
        end else begin
            estimate_valid <= part_valid;
        end
    end

    logic estimate_clock;

    clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (part_valid),
        .test_enable (test_enable),
        .gated_clk   (estimate_clock)
    );

    always_ff @(posedge estimate_clock) begin
        estimate_index      <= part_estimate.index;
        estimate_first      <= part_estimate.first;
        estimate_kind       <= part_estimate.kind;
        estimate_carrier_re <= part_estimate.re;
        estimate_carrier_im <= part_estimate.im;
        if (part_estimate.interpolate) begin
            estimate_channel_re <= third(part_re, part_sum_re);
            estimate_channel_im <= third(part_im, part_sum_im);
        end else begin
            estimate_channel_re <= part_sum_re[17:0];
            estimate_channel_im <= part_sum_im[17:0];
        end
    end

    // ------------------------------------------------------------
    // Alignment checks
    // ------------------------------------------------------------

    // A mismatch here means ALIGN_DELAY differs from the tracker's delay.
    // Each check also needs reset_n high at the edge before, so that a
    // random start is not judged at the first edge.
    position_aligned: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) |-> position_valid == head_position);

    position_matched: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && head_position |-> position_index == 8'(head.index / 9'd3));

    tail_alone: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) |-> !(flush && head_valid));

endmodule
