`timescale 1ns / 1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam real HALF_PERIOD = 25.0;
    localparam real HEAD_OFFSET = 12.0;

    // stream: flush, walking one, walking zero, random
    localparam int FLUSH = 4096;
    localparam int WALK = 64;
    localparam int RANDOM = 1024;
    localparam int STREAM = FLUSH + WALK + RANDOM;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    eolienne_ndc dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .px_valid      (1'b0),
        .px_last       (1'b0),
        .px_data       (64'd0),
        .px_ready      (),
        .wf_in         (129'd0),
        .wf_out        (),
        .hclk          (hclk),
        .hrst_n        (1'b1),
        .hd_valid      (),
        .hd_last       (),
        .hd_data       (),
        .hd_ready      (1'b0),
        .st_idle       (),
        .st_band       (),
        .st_err_frame  (),
        .st_err_type   (),
        .st_err_range  (),
        .st_err_head   (),
        .st_head_line  (),
        .st_fifo_empty (),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(HALF_PERIOD) clk = ~clk;

    initial begin
        #(HEAD_OFFSET);
        forever #(HALF_PERIOD) hclk = ~hclk;
    end

    int unsigned length [CHAINS];
    bit invert [CHAINS];
    bit on_head [CHAINS];
    bit stream [CHAINS][STREAM];
    bit ready = 1'b0;
    int done = 0;

    initial begin
        int unsigned seed;
        int value;
        string name;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int k = 0; k < CHAINS; k++) begin
            name = $sformatf("length%0d=%%d", k);
            if ($value$plusargs(name, value) && value > 0 && value < FLUSH)
                length[k] = value;
            else begin
                length[k] = 0;
                $display("FAIL shift %0d: no usable +length%0d, not simulated", k, k);
                done++;
            end
            name = $sformatf("invert%0d=%%d", k);
            invert[k] = $value$plusargs(name, value) && value != 0;
            name = $sformatf("head%0d=%%d", k);
            on_head[k] = $value$plusargs(name, value) && value != 0;
        end

        void'($urandom(seed));
        for (int k = 0; k < CHAINS; k++)
            for (int n = 0; n < STREAM; n++) begin
                if (n < FLUSH)
                    stream[k][n] = 1'b0;
                else if (n < FLUSH + WALK / 2)
                    stream[k][n] = (n - FLUSH == k);
                else if (n < FLUSH + WALK)
                    stream[k][n] = (n - FLUSH - WALK / 2 != k);
                else
                    stream[k][n] = 1'($urandom);
            end
        ready = 1'b1;
    end

    // each chain shifts on the falling edge of its own clock: out first, then in
    for (genvar k = 0; k < CHAINS; k++) begin : chain
        wire chain_clock = on_head[k] ? hclk : clk;
        int n = 0;
        int checked = 0;
        int errors = 0;
        int delay = -1;
        bit expected;
        bit seen;
        string clock_name;
        string walk;

        always @(negedge chain_clock) if (ready && length[k] > 0 && n <= STREAM + length[k]) begin
            seen = scan_out[k] ^ invert[k];
            if (delay < 0 && n >= FLUSH && seen)
                delay = n - FLUSH - k;
            if (n >= length[k] && n - length[k] < STREAM) begin
                expected = stream[k][n - length[k]];
                checked++;
                if (seen !== expected) begin
                    errors++;
                    if (errors <= 3)
                        $display("chain %0d: cycle %0d shows %b, bit %0d was %b", k, n, seen, n - length[k], expected);
                end
            end
            if (n < STREAM)
                scan_in[k] <= stream[k][n];
            if (n == STREAM + length[k]) begin
                clock_name = on_head[k] ? "hclk" : "clk";
                if (delay < 0)
                    walk = "walking one not seen";
                else
                    walk = $sformatf("walking one after %0d", delay);
                if (errors == 0 && checked == STREAM && delay == int'(length[k]))
                    $display("PASS shift %0d: %0d bits out after %0d %s cycles, %s",
                             k, checked, length[k], clock_name, walk);
                else
                    $display("FAIL shift %0d: %0d of %0d bits wrong after %0d %s cycles, %s",
                             k, errors, checked, length[k], clock_name, walk);
                done++;
            end
            n++;
        end
    end

    initial begin
        wait (done == CHAINS);
        $display("shift done");
        $finish;
    end

    initial begin
        #(2.0 * HALF_PERIOD * (STREAM + 2 * FLUSH));
        $display("FAIL shift: watchdog, %0d of %0d chains finished", done, CHAINS);
        $finish;
    end

endmodule
