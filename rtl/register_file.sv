// ------------------------------------------------------------
// register_file.sv: tracker operand store with bypass
// ------------------------------------------------------------

module register_file #(
    parameter int REGFILE_ENTRIES = 24
) (
    input  logic                                      clk,
    input  logic                                      reset_n,
    input  logic                                      test_enable,

    input  logic [1:0]                                write_enable,
    input  logic [1:0][$clog2(REGFILE_ENTRIES)-1:0]   write_address,
    input  logic [1:0][35:0]                          write_data,

    input  logic [3:0]                                read_clock,
    input  logic [3:0][$clog2(REGFILE_ENTRIES)-1:0]   read_address,
    output logic [3:0][35:0]                          read_data
);

    localparam int ADDRESS_BITS = $clog2(REGFILE_ENTRIES);

    // ------------------------------------------------------------
    // Write ports
    // ------------------------------------------------------------

    // Writes are registered here and land in the entries one cycle
    // later, so every entry's clock gate sees its enable from a flop.
    logic [1:0]                   pending_enable;
    logic [1:0][ADDRESS_BITS-1:0] pending_address;
    logic [1:0][35:0]             pending_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_enable <= '0;
        end else begin
            pending_enable <= write_enable;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_write
        logic write_clock;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_enable[p]),
            .test_enable (test_enable),
            .gated_clk   (write_clock)
        );

        always_ff @(posedge write_clock) begin
            pending_address[p] <= write_address[p];
            pending_data[p]    <= write_data[p];
        end
    end

    // ------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------

    logic [35:0] entry [REGFILE_ENTRIES];

    for (genvar i = 0; i < REGFILE_ENTRIES; i++) begin : g_entry
        logic        hit_0;
        logic        hit_1;
        logic        entry_clock;
        logic [35:0] value;

        assign hit_0 = pending_enable[0] & pending_address[0] == ADDRESS_BITS'(i);
        assign hit_1 = pending_enable[1] & pending_address[1] == ADDRESS_BITS'(i);

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (hit_0 | hit_1),
            .test_enable (test_enable),
            .gated_clk   (entry_clock)
        );

        // Port 1 wins a double write
        always_ff @(posedge entry_clock) begin
            value <= hit_1 ? pending_data[1] : pending_data[0];
        end

        assign entry[i] = value;
    end

    // ------------------------------------------------------------
    // Read ports with bypass
    // ------------------------------------------------------------

    // Each read port takes its clock from the tracker, which may stop a
    // port in cycles whose read is never used

    for (genvar r = 0; r < 4; r++) begin : g_read
        logic [35:0] selected;

        always_comb begin
            if (pending_enable[1] && pending_address[1] == read_address[r]) begin
                selected = pending_data[1];
            end else if (pending_enable[0] && pending_address[0] == read_address[r]) begin
                selected = pending_data[0];
            end else begin
                selected = entry[read_address[r]];
            end
        end

        always_ff @(posedge read_clock[r]) begin
            read_data[r] <= selected;
        end
    end

endmodule
