`timescale 1ns/1ps
module ndc_wave_stage_tb;

    reg          clk = 1'b0;
    reg  [128:0] d = 129'd0;
    wire [128:0] q;

    ndc_wave_stage dut (.clk (clk), .d (d), .q (q));

    always #5 clk = ~clk;

    reg [128:0] previous;
    integer     passed = 0;
    integer     failed = 0;
    integer     seed;
    integer     j;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        j = $urandom(seed);
        for (j = 0; j < 1000; j = j + 1) begin
            d = {$urandom, $urandom, $urandom, $urandom, $urandom};
            previous = d;
            @(posedge clk);
            #1;
            d = {$urandom, $urandom, $urandom, $urandom, $urandom};
            if (q !== previous) begin
                $display("step %0d: q %h, expected %h", j, q, previous);
                failed = failed + 1;
            end else
                passed = passed + 1;
            #3;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
