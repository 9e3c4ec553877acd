`timescale 1ns/1ps
module ndc_lane_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [8:0]  in_addr = 9'd0;
    reg  [15:0] in_x = 16'd0;
    reg  [1:0]  wr_en = 2'b00;
    reg  [8:0]  wr_addr = 9'd0;
    reg  [31:0] wr_data = 32'd0;
    wire [9:0]  single_v;
    wire [19:0] double_v;

    // one lane of each width share the stimulus; the single lane uses column 0
    ndc_lane #(.COLS(1)) u_single (
        .clk (clk), .rst_n (rst_n), .test_en (1'b0),
        .in_valid (in_valid), .in_addr (in_addr), .in_x (in_x[7:0]),
        .wr_en (wr_en[0]), .wr_addr (wr_addr), .wr_data (wr_data), .out_v (single_v)
    );

    ndc_lane #(.COLS(2)) u_double (
        .clk (clk), .rst_n (rst_n), .test_en (1'b0),
        .in_valid (in_valid), .in_addr (in_addr), .in_x (in_x),
        .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data), .out_v (double_v)
    );

    always #5 clk = ~clk;

    reg [31:0] curve [0:1][0:511];
    integer    cycle = 0;
    integer    passed = 0;
    integer    failed = 0;
    integer    seed;
    integer    k;

    always @(posedge clk)
        cycle <= cycle + 1;

    function integer expected_v(input [31:0] word, input integer x);
        integer t, g, f, low, high, num, step, u;
        begin
            t = (771 * x + 128) / 256;
            g = t / 256;
            f = t % 256;
            low = (word >> (8 * g)) & 255;
            high = (g == 3) ? low : ((word >> (8 * (g + 1))) & 255);
            num = (high - low) * f;
            step = num / 64;
            if (num < 0 && (num % 64) != 0)
                step = step - 1;
            u = 4 * low + step;
            expected_v = u + u / 256;
        end
    endfunction

    // expected output per lane, scheduled by the edge it appears at;
    // the double lane's first column lands one edge ahead of the second
    reg        single_due [0:63];
    reg        double_due [0:63];
    reg        low_due [0:63];
    reg [9:0]  single_at [0:63];
    reg [19:0] double_at [0:63];
    reg        single_known = 1'b0;
    reg        double_known = 1'b0;
    reg [9:0]  single_expect;
    reg [19:0] double_expect;
    integer    single_checks = 0;
    integer    double_checks = 0;

    initial begin
        for (k = 0; k < 64; k = k + 1) begin
            single_due[k] = 1'b0;
            double_due[k] = 1'b0;
            low_due[k] = 1'b0;
        end
    end

    always @(posedge clk) begin
        #2;
        if (single_due[cycle % 64]) begin
            single_expect = single_at[cycle % 64];
            single_known = 1'b1;
            single_due[cycle % 64] = 1'b0;
        end
        if (low_due[cycle % 64]) begin
            double_expect[9:0] = double_at[cycle % 64][9:0];
            low_due[cycle % 64] = 1'b0;
        end
        if (double_due[cycle % 64]) begin
            double_expect[19:10] = double_at[cycle % 64][19:10];
            double_known = 1'b1;
            double_due[cycle % 64] = 1'b0;
        end
        if (single_known) begin
            if (single_v !== single_expect) begin
                $display("edge %0d: single lane %0d, expected %0d", cycle, single_v, single_expect);
                failed = failed + 1;
            end else
                single_checks = single_checks + 1;
        end
        if (double_known) begin
            if (double_v !== double_expect) begin
                $display("edge %0d: double lane %0d %0d, expected %0d %0d", cycle, double_v[19:10], double_v[9:0],
                         double_expect[19:10], double_expect[9:0]);
                failed = failed + 1;
            end else
                double_checks = double_checks + 1;
        end
    end

    task write_words(input integer count, input [1:0] columns);
        integer j, address;
        begin
            for (j = 0; j < count; j = j + 1) begin
                @(posedge clk);
                #1;
                address = (count == 512) ? j : ($urandom % 512);
                wr_en = columns;
                wr_addr = address;
                wr_data = $urandom;
                if (columns[0])
                    curve[0][address] = wr_data;
                if (columns[1])
                    curve[1][address] = wr_data;
                if (($urandom % 3) == 0) begin
                    @(posedge clk);
                    #1;
                    wr_en = 2'b00;
                    wr_addr = $urandom;
                end
            end
            @(posedge clk);
            #1;
            wr_en = 2'b00;
        end
    endtask

    // beats: spacing 1 only feeds the single lane's check, the double lane needs 2
    task send_beats(input integer count, input integer spacing);
        integer j, g;
        begin
            for (j = 0; j < count; j = j + 1) begin
                g = spacing - 1 + ((($urandom % 3) == 0) ? ($urandom % 4) : 0);
                repeat (g) begin
                    @(posedge clk);
                    #1;
                    in_valid = 1'b0;
                    in_addr = $urandom;
                    in_x = $urandom;
                end
                @(posedge clk);
                #1;
                in_valid = 1'b1;
                in_addr = $urandom;
                in_x = $urandom;
                if (($urandom % 10) == 0)
                    in_x[7:0] = (($urandom % 2) == 0) ? 8'd0 : 8'd255;
                if (($urandom % 10) == 0)
                    in_x[15:8] = (($urandom % 2) == 0) ? 8'd0 : 8'd255;
                single_at[(cycle + 5) % 64] = expected_v(curve[0][in_addr], in_x[7:0]);
                single_due[(cycle + 5) % 64] = 1'b1;
                if (spacing >= 2) begin
                    double_at[(cycle + 5) % 64][9:0] = expected_v(curve[0][in_addr], in_x[7:0]);
                    low_due[(cycle + 5) % 64] = 1'b1;
                    double_at[(cycle + 6) % 64][19:10] = expected_v(curve[1][in_addr], in_x[15:8]);
                    double_due[(cycle + 6) % 64] = 1'b1;
                end else
                    double_known = 1'b0;
            end
            @(posedge clk);
            #1;
            in_valid = 1'b0;
            in_x = $urandom;
            repeat (8) @(posedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        k = $urandom(seed);
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        write_words(512, 2'b01);
        write_words(512, 2'b10);
        send_beats(1500, 2);
        send_beats(1500, 1);
        write_words(200, 2'b11);
        write_words(100, 2'b01);
        send_beats(1500, 2);

        if (single_checks < 3000 || double_checks < 3000) begin
            $display("too few checks: %0d single, %0d double", single_checks, double_checks);
            failed = failed + 1;
        end
        passed = single_checks + double_checks;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
