`timescale 1ns/1ps
module ndc_clock_gate_tb;

    reg  clk = 1'b0;
    reg  en = 1'b0;
    reg  test_en = 1'b0;
    wire gclk;

    ndc_clock_gate dut (.clk (clk), .en (en), .test_en (test_en), .gclk (gclk));

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    integer j;
    reg     open;

    // enable changes during the high phase must not cut or start a pulse
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        j = $urandom(seed);
        #1;
        for (j = 0; j < 2000; j = j + 1) begin
            en = $urandom;
            test_en = (($urandom % 5) == 0);
            @(posedge clk);
            open = en | test_en;
            #2;
            en = $urandom;
            test_en = $urandom;
            #2;
            if (gclk !== open) begin
                $display("cycle %0d: gclk %b in the high phase, expected %b", j, gclk, open);
                failed = failed + 1;
            end else
                passed = passed + 1;
            @(negedge clk);
            #2;
            if (gclk !== 1'b0) begin
                $display("cycle %0d: gclk high in the low phase", j);
                failed = failed + 1;
            end else
                passed = passed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
