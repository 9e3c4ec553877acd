`timescale 1ns/1ps
module ndc_sram_256x32_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         cs0 = 1'b0;
    reg         we0 = 1'b0;
    reg  [7:0]  addr0 = 8'd0;
    reg  [31:0] wdata0 = 32'd0;
    wire [31:0] rdata0;
    reg         cs1 = 1'b0;
    reg  [7:0]  addr1 = 8'd0;
    wire [31:0] rdata1;

    ndc_sram_256x32 dut (
        .clk (clk), .rst_n (rst_n), .cs0 (cs0), .we0 (we0), .addr0 (addr0), .wdata0 (wdata0), .rdata0 (rdata0),
        .cs1 (cs1), .addr1 (addr1), .rdata1 (rdata1)
    );

    always #5 clk = ~clk;

    reg [31:0] memory [0:255];
    reg [31:0] expected [0:1];
    reg [31:0] queued [0:1][0:2];
    reg        queued_valid [0:1][0:2];
    reg        known [0:1];
    integer    passed = 0;
    integer    failed = 0;
    integer    seed;
    integer    j;
    integer    p;

    // each port: a read before edge n shows after edge n+1 and then holds;
    // the stimulus is queued just after edge n-1
    always @(posedge clk) begin
        #2;
        for (p = 0; p < 2; p = p + 1) begin
            if (queued_valid[p][2]) begin
                expected[p] = queued[p][2];
                known[p] = 1'b1;
            end
            queued_valid[p][2] = queued_valid[p][1];
            queued[p][2] = queued[p][1];
            queued_valid[p][1] = queued_valid[p][0];
            queued[p][1] = queued[p][0];
            queued_valid[p][0] = 1'b0;
        end
        if (known[0] && rdata0 !== expected[0]) begin
            $display("port 0 rdata %h, expected %h", rdata0, expected[0]);
            failed = failed + 1;
        end else if (known[0])
            passed = passed + 1;
        if (known[1] && rdata1 !== expected[1]) begin
            $display("port 1 rdata %h, expected %h", rdata1, expected[1]);
            failed = failed + 1;
        end else if (known[1])
            passed = passed + 1;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        j = $urandom(seed);
        for (p = 0; p < 2; p = p + 1) begin
            queued_valid[p][0] = 1'b0;
            queued_valid[p][1] = 1'b0;
            queued_valid[p][2] = 1'b0;
            known[p] = 1'b0;
        end
        repeat (2) @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (j = 0; j < 256; j = j + 1) begin
            @(posedge clk);
            #1;
            cs0 = 1'b1;
            we0 = 1'b1;
            addr0 = j;
            wdata0 = $urandom;
            memory[j] = wdata0;
        end
        // port 1 never reads a word that port 0 writes in the same cycle
        for (j = 0; j < 4000; j = j + 1) begin
            @(posedge clk);
            #1;
            cs0 = ($urandom % 4) != 0;
            we0 = cs0 && (($urandom % 4) == 0);
            addr0 = $urandom;
            wdata0 = $urandom;
            cs1 = ($urandom % 4) != 0;
            addr1 = $urandom;
            if (cs1 && cs0 && we0 && addr1 == addr0)
                cs1 = 1'b0;
            if (cs0 && we0)
                memory[addr0] = wdata0;
            if (cs0 && !we0) begin
                queued[0][0] = memory[addr0];
                queued_valid[0][0] = 1'b1;
            end
            if (cs1) begin
                queued[1][0] = memory[addr1];
                queued_valid[1][0] = 1'b1;
            end
        end
        @(posedge clk);
        #1;
        cs0 = 1'b0;
        cs1 = 1'b0;
        repeat (4) @(posedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
