// ------------------------------------------------------------
// carrier_input.sv: FFT link, burst framing and packet parsing
// ------------------------------------------------------------

module carrier_input #(
    parameter int OUTPUT_DEPTH  = 17,
    parameter int COUNT_BITS    = 5,
    parameter int SETTLE_CYCLES = 24
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  test_enable,

    input  logic                  fft_valid,
    output logic                  fft_ready,
    input  logic [11:0]           fft_re,
    input  logic [11:0]           fft_im,
    input  logic                  fft_first,
    input  logic                  fft_config,

    input  logic [1:0]            cfg_mode,
    input  logic [1:0]            cfg_symbol,
    input  logic                  symbol_load,
    input  logic                  clear_error,
    output logic                  config_write,
    output logic [2:0]            config_address,
    output logic [15:0]           config_data,
    output logic                  config_last,

    input  logic                  tracker_ready,
    output logic                  burst_pending,
    output logic [1:0]            burst_phase,

    output logic                  carrier_valid,
    output logic [8:0]            carrier_index,
    output logic                  carrier_first,
    output logic                  carrier_last,
    output logic [1:0]            carrier_phase,
    output logic [11:0]           carrier_re,
    output logic [11:0]           carrier_im,

    input  logic [COUNT_BITS-1:0] delivered_count,

    input  logic                  correction_lost,
    input  logic                  timing_slip,
    output logic [3:0]            sync_error
);

    typedef enum logic [1:0] {
        UNCONFIGURED = 2'd0,
        WAIT_FIRST   = 2'd1,
        BURST        = 2'd2,
        SETTLE       = 2'd3
    } frame_state_t;

    typedef struct packed {
        logic        first;
        logic        config_word;
        logic [11:0] re;
        logic [11:0] im;
    } link_word_t;

    // ------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------

    // These capture the FFT pins and stay on the ungated clock, which
    // keeps them inside the port registers' clock window.
    //
    // The second entry holds a word taken while the tracker holds the
    // burst start, because the registered ready falls a cycle late.
    link_word_t  entry [2];
    logic [1:0]  entry_full;
    logic        write_select;
    logic        read_select;
    logic        link_ready;
    logic        accept;
    logic        pop;

    assign accept = fft_valid & link_ready;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (link_ready && write_select == i[0]) begin
                entry[i] <= '{first: fft_first, config_word: fft_config, re: fft_re, im: fft_im};
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_full   <= '0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (accept && write_select == i[0]) begin
                    entry_full[i] <= 1'b1;
                end else if (pop && read_select == i[0]) begin
                    entry_full[i] <= 1'b0;
                end
            end
            write_select <= write_select ^ accept;
            read_select  <= read_select ^ pop;
        end
    end

    link_word_t  head;
    logic        head_valid;
    logic [1:0]  held_words;

    assign head       = entry[read_select];
    assign head_valid = entry_full[read_select];
    assign held_words = {1'b0, entry_full[0]} + {1'b0, entry_full[1]};

    // ------------------------------------------------------------
    // Burst framing
    // ------------------------------------------------------------

    frame_state_t state;
    frame_state_t state_next;
    logic [8:0]   next_index;
    logic [8:0]   remaining;
    logic [8:0]   last_index;
    logic [4:0]   settle_count;
    logic [1:0]   phase;
    logic         started;

    always_comb begin
        case (cfg_mode)
            2'd1:    last_index = 9'd107;
            2'd2:    last_index = 9'd215;
            default: last_index = 9'd431;
        endcase
    end

    logic is_carrier;
    logic is_config;
    logic burst_start;
    logic in_burst;
    logic pass;
    logic burst_end;
    logic packet_end;

    assign is_carrier  = head_valid & ~head.config_word;
    assign is_config   = head_valid & head.config_word;

    always_comb begin
        case (state)
            UNCONFIGURED: pop = head_valid;
            WAIT_FIRST:   pop = head_valid & (head.config_word | ~head.first | tracker_ready);
            BURST:        pop = head_valid;
            default:      pop = 1'b0;
        endcase
    end

    assign burst_start  = state == WAIT_FIRST & pop & is_carrier & head.first;
    assign in_burst     = state == BURST & pop & is_carrier;
    assign pass         = burst_start | in_burst;
    assign burst_end    = in_burst & remaining == 9'd1;
    assign packet_end   = pop & is_config & head.re[11] & state != BURST;
    assign config_write = pop & is_config & state != BURST;

    assign config_address = head.re[10:8];
    assign config_data    = {head.re[3:0], head.im};
    assign config_last    = head.re[11];

    always_comb begin
        state_next = state;
        case (state)
            UNCONFIGURED: begin
                if (packet_end) begin
                    state_next = SETTLE;
                end
            end
            WAIT_FIRST: begin
                if (packet_end) begin
                    state_next = SETTLE;
                end else if (burst_start) begin
                    state_next = BURST;
                end
            end
            BURST: begin
                if (burst_end) begin
                    state_next = SETTLE;
                end
            end
            default: begin
                if (settle_count == '0) begin
                    state_next = WAIT_FIRST;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state        <= UNCONFIGURED;
            settle_count <= '0;
            started      <= 1'b0;
        end else begin
            state   <= state_next;
            started <= 1'b1;

            if (state != SETTLE) begin
                settle_count <= 5'(SETTLE_CYCLES - 1);
            end else begin
                settle_count <= settle_count - 5'd1;
            end
        end
    end

    // Carrier count, clocked only on a passed carrier
    logic pass_clock;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass),
        .test_enable (test_enable),
        .gated_clk   (pass_clock)
    );

    always_ff @(posedge pass_clock or negedge reset_n) begin
        if (!reset_n) begin
            next_index <= '0;
            remaining  <= '0;
        end else if (burst_start) begin
            next_index <= 9'd1;
            remaining  <= last_index;
        end else begin
            next_index <= next_index + 9'd1;
            remaining  <= remaining - 9'd1;
        end
    end

    // Symbol phase
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= '0;
        end else if (symbol_load) begin
            phase <= cfg_symbol;
        end else if (burst_end) begin
            phase <= phase + 2'd1;
        end
    end

    assign burst_pending = state == WAIT_FIRST;
    assign burst_phase   = phase;

    // ------------------------------------------------------------
    // Framed carrier register
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            carrier_valid <= 1'b0;
        end else begin
            carrier_valid <= pass;
        end
    end

    always_ff @(posedge pass_clock) begin
        carrier_index <= burst_start ? 9'd0 : next_index;
        carrier_first <= burst_start;
        carrier_last  <= burst_end;
        carrier_phase <= phase;
        carrier_re    <= head.re;
        carrier_im    <= head.im;
    end

    // ------------------------------------------------------------
    // Sticky errors
    // ------------------------------------------------------------

    // The loops and the correlator hold their own sticky flags and clear
    // them on the same strobe, so those two bits are plain copies.
    logic [1:0] framing_event;

    assign framing_event[0] = state == BURST & pop & is_config;
    assign framing_event[1] = in_burst & head.first;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sync_error <= '0;
        end else begin
            sync_error[1:0] <= (clear_error ? 2'd0 : sync_error[1:0]) | framing_event;
            sync_error[2]   <= correction_lost;
            sync_error[3]   <= timing_slip;
        end
    end

    // ------------------------------------------------------------
    // Ready and credits
    // ------------------------------------------------------------

    // Every word held or still able to arrive is counted as a carrier
    // against the output buffer, because the registered ready must be
    // decided before the word is seen.
    logic [COUNT_BITS-1:0] issued_count;
    logic [COUNT_BITS-1:0] returned_count;
    logic [COUNT_BITS-1:0] pending_count;
    logic [COUNT_BITS-1:0] credit_used;
    logic [1:0]            words_after;
    logic [1:0]            burst_words;
    logic [3:0]            remaining_above;
    logic                  room_ok;
    logic                  credit_ok;
    logic                  burst_ok;
    logic                  tracker_ok;
    logic                  ready_next;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issued_count   <= '0;
            returned_count <= '0;
        end else begin
            issued_count   <= issued_count + COUNT_BITS'(pass);
            returned_count <= delivered_count;
        end
    end

    assign words_after   = held_words - {1'b0, pop} + {1'b0, link_ready};
    assign pending_count = issued_count + COUNT_BITS'(held_words) + COUNT_BITS'(link_ready);
    assign credit_used   = pending_count - returned_count;

    // Stop short of the burst's last carrier so no word of the next
    // burst is taken before the settle time
    assign burst_words = words_after + {1'b0, in_burst};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            remaining_above[i] = remaining > 9'(i);
        end
    end

    assign room_ok    = words_after <= 2'd1;
    assign credit_ok  = credit_used < COUNT_BITS'(OUTPUT_DEPTH);
    assign burst_ok   = state_next != BURST | burst_start | remaining_above[burst_words];
    assign tracker_ok = state_next != WAIT_FIRST | tracker_ready;
    assign ready_next = started & state_next != SETTLE & room_ok & credit_ok & burst_ok & tracker_ok;

    // A packet's last word drops ready in the very next cycle. Taking one
    // more word there would hold the next burst's first carrier through the
    // whole settle time, past the latency limit, so these three inputs reach
    // the ready flops through one gate. Inside a burst the word is discarded
    // and ready stays up.
    logic packet_arriving;

    assign packet_arriving = fft_valid & link_ready & fft_config & fft_re[11] & state_next != BURST;

    // Twin flops: the port's drives only the pin, the other the port registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fft_ready  <= 1'b0;
            link_ready <= 1'b0;
        end else begin
            fft_ready  <= ready_next & ~packet_arriving;
            link_ready <= ready_next & ~packet_arriving;
        end
    end

endmodule
