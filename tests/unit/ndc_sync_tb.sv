`timescale 1ns/1ps
module ndc_sync_tb;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg  [2:0] d = 3'd0;
    wire [2:0] q;

    ndc_sync #(.WIDTH(3)) dut (.clk (clk), .rst_n (rst_n), .d (d), .q (q));

    always #5 clk = ~clk;

    reg [2:0] history [0:1];
    integer   passed = 0;
    integer   failed = 0;
    integer   seed;
    integer   j;

    task check(input [2:0] expected);
        begin
            if (q !== expected) begin
                $display("step %0d: q %b, expected %b", j, q, expected);
                failed = failed + 1;
            end else
                passed = passed + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        j = $urandom(seed);
        history[0] = 3'd0;
        history[1] = 3'd0;
        d = 3'b111;
        repeat (3) @(posedge clk);
        #1;
        check(3'd0);
        rst_n = 1'b1;
        for (j = 0; j < 1000; j = j + 1) begin
            d = $urandom;
            @(posedge clk);
            #1;
            history[1] = history[0];
            history[0] = d;
            check(history[1]);
            // asynchronous clear in mid cycle
            if (j == 500) begin
                d = 3'b111;
                #2;
                rst_n = 1'b0;
                #1;
                check(3'd0);
                @(posedge clk);
                #1;
                check(3'd0);
                rst_n = 1'b1;
                history[0] = 3'd0;
                history[1] = 3'd0;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
