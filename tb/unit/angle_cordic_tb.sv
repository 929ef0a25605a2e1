// ------------------------------------------------------------
// angle_cordic_tb.sv: CORDIC angle against precomputed vectors
// ------------------------------------------------------------

`timescale 1ns / 1ps

module angle_cordic_tb;

    parameter int INPUT_WIDTH = 33;

    localparam int CAPACITY = 8192;
    localparam int LATENCY  = 17;

    logic                          clk = 1'b0;
    logic                          reset_n = 1'b0;
    logic                          start = 1'b0;
    logic signed [INPUT_WIDTH-1:0] x_in = '0;
    logic signed [INPUT_WIDTH-1:0] y_in = '0;
    logic                          busy;
    logic                          done;
    logic        [15:0]            angle;

    logic [87:0] vectors [CAPACITY];
    string       path;
    int          count;
    int          passed = 0;
    int          failed = 0;

    always #5 clk = ~clk;

    angle_cordic #(.INPUT_WIDTH(INPUT_WIDTH)) dut (
        .clk     (clk),
        .reset_n (reset_n),
        .test_enable (1'b0),
        .start   (start),
        .x_in    (x_in),
        .y_in    (y_in),
        .busy    (busy),
        .done    (done),
        .angle   (angle)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        if (!$value$plusargs("count=%d", count))
            $fatal(1, "no +count");
        $readmemh(path, vectors);

        repeat (3) @(posedge clk);
        #1 reset_n = 1'b1;
        @(posedge clk);

        for (int i = 0; i < count; i++) begin
            int cycles;
            #1;
            x_in  = INPUT_WIDTH'(vectors[i][87:52]);
            y_in  = INPUT_WIDTH'(vectors[i][51:16]);
            start = 1'b1;
            @(posedge clk);
            #1 start = 1'b0;
            cycles = 1;
            while (!done && cycles < 100) begin
                @(posedge clk);
                #1 cycles++;
            end
            if (done && cycles == LATENCY && angle == vectors[i][15:0]) begin
                passed++;
            end else begin
                failed++;
                if (failed <= 10)
                    $display("vector %0d: x %0d y %0d angle %0d expected %0d after %0d cycles",
                             i, x_in, y_in, $signed(angle), $signed(vectors[i][15:0]), cycles);
            end
        end

        $display("angle_cordic %0d bits: %0d passed, %0d failed", INPUT_WIDTH, passed, failed);
        if (failed != 0)
            $fatal(1, "angle_cordic mismatches");
        $finish;
    end

endmodule
