// ------------------------------------------------------------
// phase_slope.sv: TMCC and AC1 common phase and phase slope
// ------------------------------------------------------------

module phase_slope (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic [1:0]  cfg_mode,
    input  logic        clear,
    input  logic        carrier_valid,
    input  logic [11:0] carrier_re,
    input  logic [11:0] carrier_im,
    input  logic        carrier_slot_valid,
    input  logic [3:0]  carrier_slot,
    input  logic        burst_end,
    output logic        error_pending,
    output logic        error_valid,
    output logic [15:0] alpha,
    output logic [15:0] beta
);

    localparam int SLOTS        = 12;
    localparam int WEIGHT_WIDTH = 20;
    localparam int ALPHA_WIDTH  = 36;
    localparam int BETA_WIDTH   = 40;

    // ------------------------------------------------------------
    // Mode tables
    // ------------------------------------------------------------

    function automatic logic [3:0] last_slot(input logic [1:0] mode);
        case (mode)
            2'd1:    return 4'd2;
            2'd2:    return 4'd5;
            default: return 4'd11;
        endcase
    endfunction

    // Slot 0 of a full bank sits at position SLOTS - M
    function automatic logic [3:0] head_position(input logic [1:0] mode);
        case (mode)
            2'd1:    return 4'd9;
            2'd2:    return 4'd6;
            default: return 4'd0;
        endcase
    endfunction

    // round(65536 / M)
    function automatic logic [15:0] common_weight(input logic [1:0] mode);
        case (mode)
            2'd1:    return 16'd21845;
            2'd2:    return 16'd10923;
            default: return 16'd5461;
        endcase
    endfunction

    // round(2^24 * (k_i - kbar) / sum (k_j - kbar)^2) over the slot carriers
    function automatic logic signed [WEIGHT_WIDTH-1:0] slope_weight(input logic [1:0] mode,
                                                                    input logic [3:0] slot);
        case ({mode, slot})
            {2'd1, 4'd0}:  return -20'sd320936;
            {2'd1, 4'd1}:  return -20'sd88534;
            {2'd1, 4'd2}:  return  20'sd409470;
            {2'd2, 4'd0}:  return -20'sd109705;
            {2'd2, 4'd1}:  return -20'sd14032;
            {2'd2, 4'd2}:  return -20'sd10205;
            {2'd2, 4'd3}:  return  20'sd11481;
            {2'd2, 4'd4}:  return  20'sd34442;
            {2'd2, 4'd5}:  return  20'sd88019;
            {2'd3, 4'd0}:  return -20'sd21441;
            {2'd3, 4'd1}:  return -20'sd13161;
            {2'd3, 4'd2}:  return -20'sd11949;
            {2'd3, 4'd3}:  return -20'sd8920;
            {2'd3, 4'd4}:  return -20'sd1346;
            {2'd3, 4'd5}:  return -20'sd1043;
            {2'd3, 4'd6}:  return  20'sd673;
            {2'd3, 4'd7}:  return  20'sd2491;
            {2'd3, 4'd8}:  return  20'sd6732;
            {2'd3, 4'd9}:  return  20'sd13093;
            {2'd3, 4'd10}: return  20'sd15921;
            {2'd3, 4'd11}: return  20'sd18950;
            default:       return  20'sd0;
        endcase
    endfunction

    function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
        if (value > 25'sh07fffff)
            return 24'sh7fffff;
        if (value < -25'sh0800000)
            return 24'sh800000;
        return value[23:0];
    endfunction

    function automatic logic signed [23:0] negate_24(input logic signed [23:0] value);
        return (value == 24'sh800000) ? 24'sh7fffff : -value;
    endfunction

    // rs(value, 16, 16)
    function automatic logic signed [15:0] scale_16(input logic signed [BETA_WIDTH-1:0] value);
        logic signed [BETA_WIDTH-1:0] biased;
        logic signed [BETA_WIDTH-1:0] rounded;
        biased  = value[BETA_WIDTH-1] ? value + BETA_WIDTH'(32767)
                                      : value + BETA_WIDTH'(32768);
        rounded = biased >>> 16;
        if (rounded > BETA_WIDTH'(32767))
            return 16'sh7fff;
        if (rounded < -BETA_WIDTH'(32768))
            return 16'sh8000;
        return rounded[15:0];
    endfunction

    // ------------------------------------------------------------
    // Previous symbol
    // ------------------------------------------------------------

    // The bank is a shift register taking slots in carrier order. Each
    // arriving slot carrier meets its previous-symbol value at the head
    // and takes its place, so one bank holds both symbols.
    logic        previous_valid;
    logic        slot_write;
    logic [23:0] bank [SLOTS];
    logic [23:0] previous_word;
    logic        bank_clock;

    assign slot_write    = carrier_valid & carrier_slot_valid;
    assign previous_word = bank[head_position(cfg_mode)];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            previous_valid <= 1'b0;
        else if (clear)
            previous_valid <= 1'b0;
        else if (burst_end)
            previous_valid <= 1'b1;
    end

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (test_enable),
        .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
        for (int i = 0; i < SLOTS - 1; i++)
            bank[i] <= bank[i + 1];
        bank[SLOTS - 1] <= {carrier_im, carrier_re};
    end

    // ------------------------------------------------------------
    // Pair queue
    // ------------------------------------------------------------

    // Entry: {mode, slot, current carrier, previous carrier}. A pair
    // leaves within 21 cycles of reaching the head and the closest slots
    // of the standard are three carriers apart in clusters of two, so two
    // entries never overflow.
    localparam int ENTRY_WIDTH = 54;

    logic                   push;
    logic                   pop;
    logic                   write_pointer;
    logic                   read_pointer;
    logic [1:0]             queue_count;
    logic [ENTRY_WIDTH-1:0] head_entry;

    assign push       = slot_write & previous_valid;
    assign head_entry = read_pointer ? g_queue[1].entry : g_queue[0].entry;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            queue_count   <= '0;
        end else begin
            if (push)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
            queue_count <= queue_count + 2'(push) - 2'(pop);
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_queue
        logic                   entry_clock;
        logic [ENTRY_WIDTH-1:0] entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == 1'(k))),
            .test_enable (test_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= {cfg_mode, carrier_slot, carrier_im, carrier_re, previous_word};
        end
    end

    // ------------------------------------------------------------
    // Symbol-to-symbol product
    // ------------------------------------------------------------

    // One multiplier in four steps: rr + ii, then ir - ri
    logic        [2:0]  product_step;
    logic               product_begin;
    logic signed [11:0] y_re, y_im, p_re, p_im;
    logic signed [11:0] factor_y, factor_p;
    logic signed [23:0] partial;
    logic signed [24:0] accumulator;
    logic signed [24:0] accumulated;
    logic signed [23:0] z_re;
    logic signed [23:0] z_im;
    logic               z_valid;
    logic        [1:0]  z_mode;
    logic        [3:0]  z_slot;
    logic               angle_start;

    assign y_re = head_entry[35:24];
    assign y_im = head_entry[47:36];
    assign p_re = head_entry[11:0];
    assign p_im = head_entry[23:12];

    // The entry leaves the queue on the last step, and the product starts
    // only when the angle register will be free by then
    assign product_begin = (queue_count != 2'd0) & (product_step == 3'd0)
                         & (~z_valid | angle_start);
    assign pop           = (product_step == 3'd4);

    always_comb begin
        case (product_step)
            3'd1:    begin factor_y = y_re; factor_p = p_re; end
            3'd2:    begin factor_y = y_im; factor_p = p_im; end
            3'd3:    begin factor_y = y_im; factor_p = p_re; end
            default: begin factor_y = y_re; factor_p = p_im; end
        endcase
    end

    // The last step subtracts, as inverted bits plus a carry
    logic subtract;

    assign subtract    = (product_step == 3'd4);
    assign partial     = factor_y * factor_p;
    assign accumulated = accumulator + (25'(partial) ^ {25{subtract}}) + 25'(subtract);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_step <= '0;
            z_valid      <= 1'b0;
        end else begin
            if (product_begin)
                product_step <= 3'd1;
            else if (product_step == 3'd4)
                product_step <= 3'd0;
            else if (product_step != 3'd0)
                product_step <= product_step + 3'd1;

            if (product_step == 3'd4)
                z_valid <= 1'b1;
            else if (angle_start)
                z_valid <= 1'b0;
        end
    end

    logic accumulator_clock;
    logic z_re_clock;
    logic z_im_clock;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (product_step == 3'd1 || product_step == 3'd3),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clock)
    );

    clock_gate u_z_re_gate (
        .clk         (clk),
        .enable      (product_step == 3'd2 || product_step == 3'd4),
        .test_enable (test_enable),
        .gated_clk   (z_re_clock)
    );

    clock_gate u_z_im_gate (
        .clk         (clk),
        .enable      (product_step == 3'd4),
        .test_enable (test_enable),
        .gated_clk   (z_im_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        accumulator <= 25'(partial);
    end

    // DBPSK decision folds the product into the right half-plane
    always_ff @(posedge z_re_clock) begin
        if (product_step == 3'd2)
            z_re <= saturate_24(accumulated);
        else if (z_re[23])
            z_re <= negate_24(z_re);
    end

    always_ff @(posedge z_im_clock) begin
        z_mode <= head_entry[53:52];
        z_slot <= head_entry[51:48];
        z_im   <= z_re[23] ? negate_24(saturate_24(accumulated)) : saturate_24(accumulated);
    end

    // ------------------------------------------------------------
    // Angles
    // ------------------------------------------------------------

    logic        cordic_busy;
    logic        cordic_done;
    logic [15:0] cordic_angle;
    logic [1:0]  angle_mode;
    logic [3:0]  angle_slot;

    assign angle_start = z_valid & ~cordic_busy;

    angle_cordic #(.INPUT_WIDTH(24)) u_angle_cordic (
        .clk     (clk),
        .reset_n (reset_n),
        .test_enable (test_enable),
        .start   (angle_start),
        .x_in    (z_re),
        .y_in    (z_im),
        .busy    (cordic_busy),
        .done    (cordic_done),
        .angle   (cordic_angle)
    );

    logic angle_clock;

    clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (angle_start),
        .test_enable (test_enable),
        .gated_clk   (angle_clock)
    );

    always_ff @(posedge angle_clock) begin
        angle_mode <= z_mode;
        angle_slot <= z_slot;
    end

    // ------------------------------------------------------------
    // Weighted sums
    // ------------------------------------------------------------

    // Shift-and-add over the sixteen angle bits, LSB first, with the
    // sign bit subtracted. It ends before the next angle can be ready.
    logic                          weighting;
    logic                          weighting_last;
    logic [3:0]                    bit_count;
    logic [15:0]                   angle_bits;
    logic signed [ALPHA_WIDTH-1:0] common_term;
    logic signed [BETA_WIDTH-1:0]  slope_term;
    logic signed [ALPHA_WIDTH-1:0] alpha_sum;
    logic signed [BETA_WIDTH-1:0]  beta_sum;
    logic                          sign_bit;
    logic                          finish;
    logic                          first_angle;

    assign sign_bit    = (bit_count == 4'd15);
    assign first_angle = cordic_done & (angle_slot == 4'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            weighting      <= 1'b0;
            weighting_last <= 1'b0;
            finish         <= 1'b0;
        end else begin
            finish <= weighting & sign_bit & weighting_last;
            if (cordic_done) begin
                weighting      <= 1'b1;
                weighting_last <= angle_slot == last_slot(angle_mode);
            end else if (weighting) begin
                if (sign_bit)
                    weighting <= 1'b0;
            end
        end
    end

    logic sum_clock;
    logic term_clock;

    // Clear the sums on the first angle of every burst rather than after
    // the last. This clock is off through reset, so a simulation that starts
    // with reset already low gives these flops no reset edge.
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (first_angle | (weighting & angle_bits[0])),
        .test_enable (test_enable),
        .gated_clk   (sum_clock)
    );

    clock_gate u_term_gate (
        .clk         (clk),
        .enable      (cordic_done | weighting),
        .test_enable (test_enable),
        .gated_clk   (term_clock)
    );

    always_ff @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n) begin
            alpha_sum <= '0;
            beta_sum  <= '0;
        end else if (first_angle) begin
            alpha_sum <= '0;
            beta_sum  <= '0;
        end else begin
            alpha_sum <= alpha_sum + (common_term ^ {ALPHA_WIDTH{sign_bit}})
                                   + ALPHA_WIDTH'(sign_bit);
            beta_sum  <= beta_sum + (slope_term ^ {BETA_WIDTH{sign_bit}})
                                  + BETA_WIDTH'(sign_bit);
        end
    end

    always_ff @(posedge term_clock or negedge reset_n) begin
        if (!reset_n)
            bit_count <= '0;
        else if (cordic_done)
            bit_count <= '0;
        else
            bit_count <= bit_count + 4'd1;
    end

    always_ff @(posedge term_clock) begin
        if (cordic_done) begin
            angle_bits  <= cordic_angle;
            common_term <= ALPHA_WIDTH'(signed'({1'b0, common_weight(angle_mode)}));
            slope_term  <= BETA_WIDTH'(slope_weight(angle_mode, angle_slot));
        end else begin
            angle_bits  <= angle_bits >> 1;
            common_term <= common_term << 1;
            slope_term  <= slope_term << 1;
        end
    end

    // ------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------

    logic error_clock;

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (test_enable),
        .gated_clk   (error_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            error_valid <= 1'b0;
        else
            error_valid <= finish;
    end

    always_ff @(posedge error_clock or negedge reset_n) begin
        if (!reset_n) begin
            alpha <= '0;
            beta  <= '0;
        end else begin
            alpha <= scale_16(BETA_WIDTH'(alpha_sum));
            beta  <= scale_16(beta_sum);
        end
    end

    // Pending from the first product of a burst until its errors leave
    assign error_pending = (queue_count != 2'd0) | (product_step != 3'd0) | z_valid
                         | cordic_busy | cordic_done | weighting | finish | error_valid;

endmodule
