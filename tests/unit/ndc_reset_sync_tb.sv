`timescale 1ns/1ps
module ndc_reset_sync_tb;

    reg  clk = 1'b0;
    reg  rst_n_in = 1'b0;
    reg  scan_mode = 1'b0;
    wire rst_n_out;

    ndc_reset_sync dut (.clk (clk), .rst_n_in (rst_n_in), .scan_mode (scan_mode), .rst_n_out (rst_n_out));

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    integer j;
    integer edges;

    task check(input expected, input [8*24-1:0] what);
        begin
            if (rst_n_out !== expected) begin
                $display("round %0d, %0s: rst_n_out %b", j, what, rst_n_out);
                failed = failed + 1;
            end else
                passed = passed + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        j = $urandom(seed);
        for (j = 0; j < 100; j = j + 1) begin
            // assertion is immediate, in mid cycle
            #(1 + ($urandom % 8));
            rst_n_in = 1'b0;
            #0.1;
            check(1'b0, "assert");
            repeat (1 + ($urandom % 3)) @(posedge clk);
            #(1 + ($urandom % 3));
            rst_n_in = 1'b1;
            // release after the second edge
            for (edges = 0; edges < 2; edges = edges + 1) begin
                #0.1;
                check(1'b0, "before release");
                @(posedge clk);
            end
            #0.1;
            check(1'b1, "released");
            repeat ($urandom % 4) @(posedge clk);
            // test mode follows the pin
            scan_mode = 1'b1;
            rst_n_in = 1'b0;
            #0.1;
            check(1'b0, "scan assert");
            @(posedge clk);
            #1;
            rst_n_in = 1'b1;
            #0.1;
            check(1'b1, "scan release");
            @(posedge clk);
            #1;
            scan_mode = 1'b0;
            repeat (3) @(posedge clk);
            #1;
            check(1'b1, "back in mission mode");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
