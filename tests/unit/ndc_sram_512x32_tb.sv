`timescale 1ns/1ps
module ndc_sram_512x32_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         cs = 1'b0;
    reg         we = 1'b0;
    reg  [8:0]  addr = 9'd0;
    reg  [31:0] wdata = 32'd0;
    wire [31:0] rdata;

    ndc_sram_512x32 dut (
        .clk (clk), .rst_n (rst_n), .cs (cs), .we (we), .addr (addr), .wdata (wdata), .rdata (rdata)
    );

    always #5 clk = ~clk;

    reg [31:0] memory [0:511];
    reg [31:0] expected;
    reg [31:0] queued [0:2];
    reg        queued_valid [0:2];
    reg        known = 1'b0;
    integer    passed = 0;
    integer    failed = 0;
    integer    seed;
    integer    j;

    // a read on the pins before edge n shows after edge n+1 and then holds;
    // the stimulus is queued just after edge n-1
    always @(posedge clk) begin
        #2;
        if (queued_valid[2]) begin
            expected = queued[2];
            known = 1'b1;
        end
        queued_valid[2] = queued_valid[1];
        queued[2] = queued[1];
        queued_valid[1] = queued_valid[0];
        queued[1] = queued[0];
        queued_valid[0] = 1'b0;
        if (known) begin
            if (rdata !== expected) begin
                $display("rdata %h, expected %h", rdata, expected);
                failed = failed + 1;
            end else
                passed = passed + 1;
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        j = $urandom(seed);
        queued_valid[0] = 1'b0;
        queued_valid[1] = 1'b0;
        queued_valid[2] = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (j = 0; j < 512; j = j + 1) begin
            @(posedge clk);
            #1;
            cs = 1'b1;
            we = 1'b1;
            addr = j;
            wdata = $urandom;
            memory[j] = wdata;
        end
        for (j = 0; j < 4000; j = j + 1) begin
            @(posedge clk);
            #1;
            cs = ($urandom % 4) != 0;
            we = cs && (($urandom % 4) == 0);
            addr = $urandom;
            wdata = $urandom;
            if (cs && we)
                memory[addr] = wdata;
            if (cs && !we) begin
                queued[0] = memory[addr];
                queued_valid[0] = 1'b1;
            end
        end
        @(posedge clk);
        #1;
        cs = 1'b0;
        repeat (4) @(posedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
