// ------------------------------------------------------------
// pilot_extractor.sv: carrier classification and pilot values
// ------------------------------------------------------------

module pilot_extractor (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    input  logic [1:0]  cfg_mode,

    input  logic        carrier_valid,
    input  logic [8:0]  carrier_index,
    input  logic        carrier_first,
    input  logic        carrier_last,
    input  logic [1:0]  carrier_phase,
    input  logic [11:0] carrier_re,
    input  logic [11:0] carrier_im,

    output logic        pilot_valid,
    output logic [8:0]  pilot_index,
    output logic        pilot_first,
    output logic        pilot_last,
    output logic [1:0]  pilot_column,
    output logic [11:0] pilot_re,
    output logic [11:0] pilot_im,
    output logic [2:0]  pilot_kind,
    output logic        pilot_scattered,
    output logic [17:0] pilot_y_re,
    output logic [17:0] pilot_y_im,
    output logic        pilot_slot_valid,
    output logic [3:0]  pilot_slot,
    output logic        burst_end
);

    localparam logic [2:0] KIND_DATA      = 3'd0;
    localparam logic [2:0] KIND_SCATTERED = 3'd1;
    localparam logic [2:0] KIND_CONTINUAL = 3'd2;
    localparam logic [2:0] KIND_TMCC      = 3'd3;
    localparam logic [2:0] KIND_AC1       = 3'd4;

    // ------------------------------------------------------------
    // Position within the 12-carrier pilot pattern
    // ------------------------------------------------------------

    logic [3:0] residue_state;
    logic [3:0] residue;
    logic       scattered;

    always_comb begin
        if (carrier_first || residue_state == 4'd11) begin
            residue = 4'd0;
        end else begin
            residue = residue_state + 4'd1;
        end
    end

    assign scattered = residue == {carrier_phase, 2'b00} - {2'b00, carrier_phase};

    // ------------------------------------------------------------
    // Pilot PRBS, segment 0 initial value per mode
    // ------------------------------------------------------------

    logic [10:0] prbs_state;
    logic [10:0] prbs;
    logic [10:0] prbs_seed;

    always_comb begin
        case (cfg_mode)
            2'd1:    prbs_seed = 11'h213;
            2'd2:    prbs_seed = 11'h48E;
            default: prbs_seed = 11'h684;
        endcase
    end

    assign prbs = carrier_first ? prbs_seed : {prbs_state[9:0], prbs_state[10] ^ prbs_state[8]};

    // ------------------------------------------------------------
    // TMCC and AC1 slots, in increasing carrier order
    // ------------------------------------------------------------

    logic [3:0] slot_state;
    logic [3:0] slot;
    logic [8:0] slot_carrier;
    logic       slot_ac1;
    logic       slot_hit;

    assign slot = carrier_first ? 4'd0 : slot_state;

    always_comb begin
        slot_ac1 = 1'b0;
        case ({cfg_mode, slot})
            {2'd1, 4'd0}:  {slot_carrier, slot_ac1} = {9'd35,  1'b1};
            {2'd1, 4'd1}:  {slot_carrier, slot_ac1} = {9'd49,  1'b0};
            {2'd1, 4'd2}:  {slot_carrier, slot_ac1} = {9'd79,  1'b1};
            {2'd2, 4'd0}:  {slot_carrier, slot_ac1} = {9'd23,  1'b0};
            {2'd2, 4'd1}:  {slot_carrier, slot_ac1} = {9'd98,  1'b1};
            {2'd2, 4'd2}:  {slot_carrier, slot_ac1} = {9'd101, 1'b1};
            {2'd2, 4'd3}:  {slot_carrier, slot_ac1} = {9'd118, 1'b1};
            {2'd2, 4'd4}:  {slot_carrier, slot_ac1} = {9'd136, 1'b1};
            {2'd2, 4'd5}:  {slot_carrier, slot_ac1} = {9'd178, 1'b0};
            {2'd3, 4'd0}:  {slot_carrier, slot_ac1} = {9'd7,   1'b1};
            {2'd3, 4'd1}:  {slot_carrier, slot_ac1} = {9'd89,  1'b1};
            {2'd3, 4'd2}:  {slot_carrier, slot_ac1} = {9'd101, 1'b0};
            {2'd3, 4'd3}:  {slot_carrier, slot_ac1} = {9'd131, 1'b0};
            {2'd3, 4'd4}:  {slot_carrier, slot_ac1} = {9'd206, 1'b1};
            {2'd3, 4'd5}:  {slot_carrier, slot_ac1} = {9'd209, 1'b1};
            {2'd3, 4'd6}:  {slot_carrier, slot_ac1} = {9'd226, 1'b1};
            {2'd3, 4'd7}:  {slot_carrier, slot_ac1} = {9'd244, 1'b1};
            {2'd3, 4'd8}:  {slot_carrier, slot_ac1} = {9'd286, 1'b0};
            {2'd3, 4'd9}:  {slot_carrier, slot_ac1} = {9'd349, 1'b0};
            {2'd3, 4'd10}: {slot_carrier, slot_ac1} = {9'd377, 1'b1};
            {2'd3, 4'd11}: {slot_carrier, slot_ac1} = {9'd407, 1'b1};
            default:       {slot_carrier, slot_ac1} = {9'd511, 1'b0};
        endcase
    end

    assign slot_hit = carrier_index == slot_carrier;

    // ------------------------------------------------------------
    // Kind and least-squares value
    // ------------------------------------------------------------

    logic [2:0]  kind;
    logic [17:0] scaled_re;
    logic [17:0] scaled_im;

    always_comb begin
        if (carrier_first) begin
            kind = KIND_CONTINUAL;
        end else if (scattered) begin
            kind = KIND_SCATTERED;
        end else if (slot_hit) begin
            kind = slot_ac1 ? KIND_AC1 : KIND_TMCC;
        end else begin
            kind = KIND_DATA;
        end
    end

    assign scaled_re = {{1{carrier_re[11]}}, carrier_re, 5'd0};
    assign scaled_im = {{1{carrier_im[11]}}, carrier_im, 5'd0};

    // ------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------

    logic carrier_clock;

    clock_gate u_carrier_gate (
        .clk         (clk),
        .enable      (carrier_valid),
        .test_enable (test_enable),
        .gated_clk   (carrier_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pilot_valid <= 1'b0;
            burst_end   <= 1'b0;
        end else begin
            pilot_valid <= carrier_valid;
            burst_end   <= pilot_valid & pilot_last;
        end
    end

    // Pattern state
    always_ff @(posedge carrier_clock or negedge reset_n) begin
        if (!reset_n) begin
            residue_state <= '0;
            prbs_state    <= '0;
            slot_state    <= '0;
        end else begin
            residue_state <= residue;
            prbs_state    <= prbs;
            slot_state    <= slot + 4'(slot_hit);
        end
    end

    // Pilot word
    always_ff @(posedge carrier_clock) begin
        pilot_index      <= carrier_index;
        pilot_first      <= carrier_first;
        pilot_last       <= carrier_last;
        pilot_column     <= 2'(residue % 4'd3);
        pilot_re         <= carrier_re;
        pilot_im         <= carrier_im;
        pilot_kind       <= kind;
        pilot_scattered  <= scattered;
        pilot_y_re       <= prbs[10] ? -scaled_re : scaled_re;
        pilot_y_im       <= prbs[10] ? -scaled_im : scaled_im;
        pilot_slot_valid <= slot_hit;
        pilot_slot       <= slot;
    end

endmodule
