// ------------------------------------------------------------
// estimate_output.sv: east link buffer and credit return
// ------------------------------------------------------------

module estimate_output #(
    parameter int DEPTH      = 17,
    parameter int COUNT_BITS = 5
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  test_enable,

    input  logic                  estimate_valid,
    input  logic [8:0]            estimate_index,
    input  logic                  estimate_first,
    input  logic [3:0]            estimate_kind,
    input  logic [11:0]           estimate_carrier_re,
    input  logic [11:0]           estimate_carrier_im,
    input  logic [17:0]           estimate_channel_re,
    input  logic [17:0]           estimate_channel_im,

    output logic                  est_valid,
    input  logic                  est_ready,
    output logic [11:0]           est_carrier_re,
    output logic [11:0]           est_carrier_im,
    output logic [17:0]           est_channel_re,
    output logic [17:0]           est_channel_im,
    output logic [8:0]            est_index,
    output logic                  est_first,
    output logic [3:0]            est_kind,

    output logic [COUNT_BITS-1:0] delivered_count
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);

    typedef struct packed {
        logic [8:0]  index;
        logic        first;
        logic [3:0]  kind;
        logic [11:0] carrier_re;
        logic [11:0] carrier_im;
        logic [17:0] channel_re;
        logic [17:0] channel_im;
    } estimate_t;

    estimate_t incoming;

    assign incoming = '{index:      estimate_index,
                        first:      estimate_first,
                        kind:       estimate_kind,
                        carrier_re: estimate_carrier_re,
                        carrier_im: estimate_carrier_im,
                        channel_re: estimate_channel_re,
                        channel_im: estimate_channel_im};

    // ------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------

    // Every estimate is written, even one that passes straight to the
    // port register, so that est_ready reaches only the read side.
    estimate_t                 entry [DEPTH];
    logic [ADDRESS_BITS-1:0]   write_address;
    logic [ADDRESS_BITS-1:0]   read_address;
    logic [COUNT_BITS-1:0]     written_count;
    logic                      write_clock;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic      load_entry;
        logic      entry_clock;
        estimate_t value;

        assign load_entry = estimate_valid && write_address == ADDRESS_BITS'(i);

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (load_entry),
            .test_enable (test_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            value <= incoming;
        end

        assign entry[i] = value;
    end

    // Write pointer
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (estimate_valid),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_address <= '0;
            written_count <= '0;
        end else begin
            write_address <= write_address == ADDRESS_BITS'(DEPTH - 1) ? '0 : write_address + 1'b1;
            written_count <= written_count + 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------

    logic      empty;
    logic      available;
    logic      load_ready;
    logic      load_idle;
    logic      load;
    estimate_t next_word;
    estimate_t word_ready;
    estimate_t word_idle;
    estimate_t port_word;

    assign empty     = written_count == delivered_count;
    assign available = ~empty | estimate_valid;

    always_comb begin
        next_word = incoming;
        if (!empty) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (read_address == ADDRESS_BITS'(i)) begin
                    next_word = entry[i];
                end
            end
        end
    end

    // est_ready comes late, so each register chooses between two values
    // prepared for it and est_ready is only the final select
    assign load_ready = available;
    assign load_idle  = available & ~est_valid;
    assign load       = est_ready ? load_ready : load_idle;
    assign word_ready = load_ready ? next_word : port_word;
    assign word_idle  = load_idle ? next_word : port_word;

    // The port registers see est_ready in the same cycle and stay on the
    // ungated clock
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            est_valid <= 1'b0;
            port_word <= '0;
        end else begin
            est_valid <= est_ready ? available : est_valid | available;
            port_word <= est_ready ? word_ready : word_idle;
        end
    end

    // Read pointer
    logic read_clock;

    // est_ready is too late for a gate enable, so the gate opens on
    // load_ready, which covers every load, and load stays the data enable
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (load_ready),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_address    <= '0;
            delivered_count <= '0;
        end else if (load) begin
            read_address    <= read_address == ADDRESS_BITS'(DEPTH - 1) ? '0 : read_address + 1'b1;
            delivered_count <= delivered_count + 1'b1;
        end
    end

    assign est_index      = port_word.index;
    assign est_first      = port_word.first;
    assign est_kind       = port_word.kind;
    assign est_carrier_re = port_word.carrier_re;
    assign est_carrier_im = port_word.carrier_im;
    assign est_channel_re = port_word.channel_re;
    assign est_channel_im = port_word.channel_im;

    // ------------------------------------------------------------
    // Overflow check
    // ------------------------------------------------------------

    // Also needs reset_n high at the edge before, so that a random start
    // is not judged at the first edge
    no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
        $past(reset_n) && estimate_valid |-> COUNT_BITS'(written_count - delivered_count) < COUNT_BITS'(DEPTH));

endmodule
