// ------------------------------------------------------------
// tracker_sequencer.sv: prefetch schedule and operand pointers
// ------------------------------------------------------------

module tracker_sequencer #(
    parameter int REGFILE_ENTRIES = 24
) (
    input  logic                               clk,
    input  logic                               reset_n,

    input  logic [1:0]                         cfg_mode,
    input  logic [15:0]                        cfg_noise,
    input  logic [15:0]                        cfg_process,
    input  logic                               clear_tracker,
    input  logic [1:0]                         burst_phase,

    input  logic                               carrier_valid,
    input  logic [8:0]                         carrier_index,

    output logic                               restart,
    output logic                               position_take,
    output logic [7:0]                         head_position,
    output logic                               head_pilot,
    output logic [15:0]                        burst_noise,
    output logic [15:0]                        burst_process,

    output logic                               memory_read,
    output logic [7:0]                         memory_address,

    output logic                               step_capture,
    output logic                               step_hold,
    output logic                               step_predict,
    output logic                               step_predict_pilot,
    output logic                               step_store_rate,
    output logic                               step_store_prediction_pilot,
    output logic                               step_magnitude,
    output logic                               step_inverse_magnitude,
    output logic                               step_gain,
    output logic                               step_store_gain,
    output logic                               step_store_inverse,

    output logic [1:0]                         write_enable,
    output logic [1:0][$clog2(REGFILE_ENTRIES)-1:0] write_address,
    output logic [3:0][$clog2(REGFILE_ENTRIES)-1:0] read_address
);

    localparam int ADDRESS_BITS = $clog2(REGFILE_ENTRIES);
    localparam int RING_BASE    = 8;
    localparam int RING_SIZE    = REGFILE_ENTRIES - RING_BASE;
    localparam int RING_BITS    = $clog2(RING_SIZE + 1);
    localparam int LAST_STEP    = 19;

    // Register file map: pilot slot j holds w, hp, {k, Pp} and rm in
    // entries 4j to 4j+3; every other position takes two consecutive
    // ring entries, hp then Pp.
    localparam int RATE_ENTRY       = 0;
    localparam int PREDICTION_ENTRY = 1;
    localparam int GAIN_ENTRY       = 2;
    localparam int INVERSE_ENTRY    = 3;

    function automatic logic [RING_BITS-1:0] ring_next(input logic [RING_BITS-1:0] pointer);
        return pointer == RING_BITS'(RING_SIZE - 1) ? '0 : pointer + 1'b1;
    endfunction

    // ------------------------------------------------------------
    // Burst framing and restart
    // ------------------------------------------------------------

    logic       in_burst;
    logic [1:0] phase;
    logic [1:0] mode;
    logic [7:0] last_position;
    logic [8:0] last_index;
    logic [8:0] next_carrier;
    logic       burst_done;
    logic       changed;
    logic       started;

    always_comb begin
        case (mode)
            2'd1:    last_index = 9'd107;
            2'd2:    last_index = 9'd215;
            default: last_index = 9'd431;
        endcase
        case (cfg_mode)
            2'd1:    last_position = 8'd35;
            2'd2:    last_position = 8'd71;
            default: last_position = 8'd143;
        endcase
    end

    assign position_take = carrier_valid & carrier_index == next_carrier;
    assign burst_done    = carrier_valid & carrier_index == last_index;
    assign changed       = clear_tracker | burst_phase != phase | cfg_mode != mode |
                           cfg_noise != burst_noise | cfg_process != burst_process;
    assign restart       = ~started | burst_done | (~in_burst & changed);

    logic [7:0] final_position;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_burst       <= 1'b0;
            phase          <= '0;
            mode           <= '0;
            burst_noise    <= '0;
            burst_process  <= '0;
            final_position <= '0;
        end else if (restart) begin
            in_burst       <= 1'b0;
            phase          <= burst_phase;
            mode           <= cfg_mode;
            burst_noise    <= cfg_noise;
            burst_process  <= cfg_process;
            final_position <= last_position;
        end else if (carrier_valid) begin
            in_burst <= 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Read frame
    // ------------------------------------------------------------

    // Reads start only in the first cycle of a three-cycle frame, so
    // every later step of a position lands in its own cycle of the
    // frame and no two positions meet on a unit or a write port.
    logic [1:0] frame;
    logic [3:0] pilot_spacing;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame <= '0;
        end else begin
            frame <= frame == 2'd2 ? 2'd0 : frame + 2'd1;
        end
    end

    // ------------------------------------------------------------
    // Read choice
    // ------------------------------------------------------------

    logic [8:0]           pilot_next;
    logic [8:0]           plain_next;
    logic [8:0]           plain_after;
    logic [1:0]           pilot_count;
    logic                 pilot_tail;
    logic [RING_BITS-1:0] ring_used;
    logic [RING_BITS-1:0] ring_tail;
    logic                 pilot_read;
    logic                 plain_read;
    logic                 slot_free;

    // Pilot reads stay four frames apart, which keeps the reciprocal
    // unit's multiplier free of overlapping operations. A restart
    // flushes that unit, so the spacing starts afresh.
    assign pilot_read = ~restart & frame == 2'd0 & pilot_next <= {1'b0, final_position} & pilot_count != 2'd2 &
                        pilot_spacing == 4'd0;
    assign slot_free  = ring_used <= RING_BITS'(RING_SIZE - 2);
    assign plain_read = ~restart & frame == 2'd0 & ~pilot_read & plain_next <= {1'b0, final_position} & slot_free;

    assign plain_after = plain_next[1:0] + 2'd1 == phase ? plain_next + 9'd2 : plain_next + 9'd1;

    assign memory_read    = pilot_read | plain_read;
    assign memory_address = pilot_read ? pilot_next[7:0] : plain_next[7:0];

    // ------------------------------------------------------------
    // Step pipeline
    // ------------------------------------------------------------

    logic [LAST_STEP:1]   step_valid;
    logic [LAST_STEP:1]   step_pilot;
    logic [LAST_STEP:1]   step_slot;
    logic [RING_BITS-1:0] step_pointer [1:LAST_STEP];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            step_valid <= '0;
        end else if (restart) begin
            step_valid <= '0;
        end else begin
            step_valid <= {step_valid[LAST_STEP-1:1], memory_read};
        end
    end

    always_ff @(posedge clk) begin
        step_pilot      <= {step_pilot[LAST_STEP-1:1], pilot_read};
        step_slot       <= {step_slot[LAST_STEP-1:1], pilot_tail};
        step_pointer[1] <= ring_tail;
        for (int i = 2; i <= LAST_STEP; i++) begin
            step_pointer[i] <= step_pointer[i-1];
        end
    end

    assign step_capture                = step_valid[1];
    assign step_hold                   = step_valid[2];
    assign step_predict                = step_valid[3];
    assign step_predict_pilot          = step_valid[3] & step_pilot[3];
    assign step_store_rate             = step_valid[4] & step_pilot[4];
    assign step_store_prediction_pilot = step_valid[6] & step_pilot[6];
    assign step_magnitude              = step_valid[7] & step_pilot[7];
    assign step_inverse_magnitude      = step_valid[10] & step_pilot[10];
    assign step_gain                   = step_valid[11] & step_pilot[11];
    assign step_store_gain             = step_valid[14] & step_pilot[14];
    assign step_store_inverse          = step_valid[19] & step_pilot[19];

    // ------------------------------------------------------------
    // Register file writes
    // ------------------------------------------------------------

    function automatic logic [ADDRESS_BITS-1:0] pilot_entry(input logic slot, input int offset);
        return ADDRESS_BITS'({slot, 2'(offset)});
    endfunction

    function automatic logic [ADDRESS_BITS-1:0] ring_entry(input logic [RING_BITS-1:0] pointer);
        return ADDRESS_BITS'(RING_BASE) + ADDRESS_BITS'(pointer);
    endfunction

    always_comb begin
        write_enable  = '0;
        write_address = '0;

        if (step_valid[6]) begin
            write_enable[0]  = 1'b1;
            write_address[0] = step_pilot[6] ? pilot_entry(step_slot[6], PREDICTION_ENTRY)
                                             : ring_entry(step_pointer[6]);
        end else if (step_valid[14] & step_pilot[14]) begin
            write_enable[0]  = 1'b1;
            write_address[0] = pilot_entry(step_slot[14], GAIN_ENTRY);
        end else if (step_valid[19] & step_pilot[19]) begin
            write_enable[0]  = 1'b1;
            write_address[0] = pilot_entry(step_slot[19], INVERSE_ENTRY);
        end

        if (step_valid[4] & step_pilot[4]) begin
            write_enable[1]  = 1'b1;
            write_address[1] = pilot_entry(step_slot[4], RATE_ENTRY);
        end else if (step_valid[6] & ~step_pilot[6]) begin
            write_enable[1]  = 1'b1;
            write_address[1] = ring_entry(ring_next(step_pointer[6]));
        end
    end

    // ------------------------------------------------------------
    // Consumer side
    // ------------------------------------------------------------

    logic                 pilot_head;
    logic [RING_BITS-1:0] ring_head;
    logic                 post_slot;

    assign head_pilot = head_position[1:0] == phase;

    always_comb begin
        read_address[0] = head_pilot ? pilot_entry(pilot_head, PREDICTION_ENTRY) : ring_entry(ring_head);
        read_address[1] = head_pilot ? pilot_entry(pilot_head, GAIN_ENTRY) : ring_entry(ring_next(ring_head));
        read_address[2] = pilot_entry(pilot_head, RATE_ENTRY);
        read_address[3] = pilot_entry(post_slot, INVERSE_ENTRY);
    end

    logic take_pilot;
    logic take_plain;

    assign take_pilot = position_take & head_pilot;
    assign take_plain = position_take & ~head_pilot;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pilot_next    <= '0;
            plain_next    <= '0;
            pilot_count   <= '0;
            pilot_tail    <= 1'b0;
            pilot_head    <= 1'b0;
            ring_used     <= '0;
            ring_tail     <= '0;
            ring_head     <= '0;
            head_position <= '0;
            next_carrier  <= '0;
            post_slot     <= 1'b0;
            pilot_spacing <= '0;
        end else begin
            if (pilot_spacing != 4'd0) begin
                pilot_spacing <= pilot_spacing - 4'd1;
            end
            if (pilot_read) begin
                pilot_spacing <= 4'd11;
            end else if (restart) begin
                pilot_spacing <= '0;
            end

            if (take_pilot) begin
                post_slot <= pilot_head;
            end

            if (restart) begin
                pilot_next    <= {7'd0, burst_phase};
                plain_next    <= burst_phase == 2'd0 ? 9'd1 : 9'd0;
                pilot_count   <= '0;
                pilot_tail    <= 1'b0;
                pilot_head    <= 1'b0;
                ring_used     <= '0;
                ring_tail     <= '0;
                ring_head     <= '0;
                head_position <= '0;
                next_carrier  <= '0;
            end else begin
                if (pilot_read) begin
                    pilot_next <= pilot_next + 9'd4;
                    pilot_tail <= ~pilot_tail;
                end
                if (plain_read) begin
                    plain_next <= plain_after;
                    ring_tail  <= ring_next(ring_next(ring_tail));
                end
                pilot_count <= pilot_count + 2'(pilot_read) - 2'(take_pilot);
                ring_used   <= ring_used + (plain_read ? RING_BITS'(2) : '0) - (take_plain ? RING_BITS'(2) : '0);

                if (take_pilot) begin
                    pilot_head <= ~pilot_head;
                end
                if (take_plain) begin
                    ring_head <= ring_next(ring_next(ring_head));
                end
                if (position_take) begin
                    head_position <= head_position + 8'd1;
                    next_carrier  <= next_carrier + 9'd3;
                end
            end
        end
    end

    // ------------------------------------------------------------
    // Readiness checks
    // ------------------------------------------------------------

    // A position's operands must be in the register file one cycle
    // before its carrier's read, and the pilot's rm three cycles after.
    logic [1:0]           gain_ready;
    logic [1:0]           inverse_ready;
    logic [RING_BITS-1:0] ring_ready;
    logic                 gain_written;
    logic                 inverse_written;
    logic                 plain_written;
    logic                 gain_slot;
    logic                 inverse_slot;
    logic [2:0]           inverse_check;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gain_written    <= 1'b0;
            inverse_written <= 1'b0;
            plain_written   <= 1'b0;
            gain_ready      <= '0;
            inverse_ready   <= '0;
            ring_ready      <= '0;
            inverse_check   <= '0;
        end else begin
            gain_written    <= step_store_gain & ~restart;
            inverse_written <= step_store_inverse & ~restart;
            plain_written   <= step_valid[6] & ~step_pilot[6] & ~restart;
            inverse_check   <= {inverse_check[1:0], take_pilot};
            if (restart) begin
                // The last pilot's rm may still be due for its check
                gain_ready    <= '0;
                inverse_ready <= inverse_check[1:0] != '0 ? inverse_ready & (2'b01 << post_slot) : '0;
                ring_ready    <= '0;
            end else begin
                if (gain_written) begin
                    gain_ready[gain_slot] <= 1'b1;
                end
                if (inverse_written) begin
                    inverse_ready[inverse_slot] <= 1'b1;
                end
                if (take_pilot) begin
                    gain_ready[pilot_head] <= 1'b0;
                end
                if (inverse_check[2]) begin
                    inverse_ready[post_slot] <= 1'b0;
                end
                ring_ready <= ring_ready + RING_BITS'(plain_written) - RING_BITS'(take_plain);
            end
        end
    end

    always_ff @(posedge clk) begin
        gain_slot    <= step_slot[14];
        inverse_slot <= step_slot[19];
    end

    // Each check also needs reset_n high at the edge before, so that a
    // random start is not judged at the first edge
    operands_ready: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && position_take |-> (head_pilot ? gain_ready[pilot_head] : ring_ready != '0));

    inverse_in_time: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && inverse_check[2] |-> inverse_ready[post_slot]);

endmodule
