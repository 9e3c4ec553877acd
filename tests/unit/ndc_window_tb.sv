`timescale 1ns/1ps
module ndc_window_tb;

    localparam SIDE_W = 15;
    localparam MAX_BEATS = 4096;

    reg               clk = 1'b0;
    reg               rst_n = 1'b0;
    reg               cfg_we = 1'b0;
    reg  [7:0]        cfg_addr = 8'd0;
    reg  [31:0]       cfg_data = 32'd0;
    reg               flush = 1'b0;
    reg               in_valid = 1'b0;
    reg               in_last = 1'b0;
    reg               in_blank = 1'b0;
    reg  [SIDE_W-1:0] in_side = 0;
    reg  [79:0]       in_v = 80'd0;
    reg  [31:0]       in_status = 32'd0;
    wire              tile_rd;
    wire [4:0]        tile_row;
    wire [1:0]        tile_bmod;
    wire              out_valid;
    wire              out_last;
    wire              out_blank;
    wire [SIDE_W-1:0] out_side;
    wire [79:0]       out_v;
    wire [111:0]      out_g;
    wire [7:0]        out_failed;
    wire              busy;

    ndc_window #(.SIDE_W(SIDE_W)) dut (
        .clk (clk), .rst_n (rst_n), .test_en (1'b0),
        .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_data (cfg_data), .flush (flush),
        .in_valid (in_valid), .in_last (in_last), .in_blank (in_blank), .in_side (in_side),
        .in_v (in_v), .in_status (in_status),
        .tile_rd (tile_rd), .tile_row (tile_row), .tile_bmod (tile_bmod),
        .out_valid (out_valid), .out_last (out_last), .out_blank (out_blank), .out_side (out_side),
        .out_v (out_v), .out_g (out_g), .out_failed (out_failed), .busy (busy)
    );

    always #5 clk = ~clk;

    // stimulus and expectations
    reg [79:0]       beat_v      [0:MAX_BEATS-1];
    reg [31:0]       beat_status [0:MAX_BEATS-1];
    reg              beat_last   [0:MAX_BEATS-1];
    reg              beat_blank  [0:MAX_BEATS-1];
    reg              beat_check  [0:MAX_BEATS-1];
    reg [SIDE_W-1:0] beat_side   [0:MAX_BEATS-1];
    integer          beat_edge   [0:MAX_BEATS-1];
    integer          expect_edge [0:MAX_BEATS-1];
    reg [111:0]      expect_g    [0:MAX_BEATS-1];

    reg [7:0]   gain;
    reg [15:0]  split [0:7];
    integer     cycle = 0;
    integer     passed = 0;
    integer     failed = 0;
    integer     sampled = 0;
    integer     received = 0;
    integer     tile_reads = 0;
    integer     seed;
    integer     pending_tile [0:MAX_BEATS-1];

    always @(posedge clk)
        cycle <= cycle + 1;

    function integer value_of(input integer j, input integer i);
        value_of = beat_blank[j] ? 0 : beat_v[j][10*i +: 10];
    endfunction

    function integer weight_of(input integer j, input integer i, input integer offset);
        reg [15:0] s;
        begin
            s = split[beat_status[j][4*i+1 +: 3]];
            case (offset)
                -2: weight_of = s[3:0];
                -1: weight_of = s[7:4];
                1: weight_of = s[11:8];
                default: weight_of = s[15:12];
            endcase
            if (!beat_status[j][4*i])
                weight_of = 0;
        end
    endfunction

    // first and last beat index of each line are known from beat_last
    task compute_expected(input integer count);
        integer j, i, d, n, jn, sum, line_start;
        begin
            line_start = 0;
            for (j = 0; j < count; j = j + 1) begin
                for (i = 0; i < 8; i = i + 1) begin
                    sum = 0;
                    for (d = -2; d <= 2; d = d + 1) begin
                        if (d != 0) begin
                            n = i + d;
                            jn = j;
                            if (n < 0) begin
                                n = n + 8;
                                jn = j - 1;
                            end
                            if (n > 7) begin
                                n = n - 8;
                                jn = j + 1;
                            end
                            if ((jn >= line_start) && !(jn > j && beat_last[j]))
                                sum = sum + value_of(jn, n) * weight_of(jn, n, -d);
                        end
                    end
                    expect_g[j][14*i +: 14] = (gain * sum) >> 10;
                end
                if (beat_last[j])
                    line_start = j + 1;
            end
        end
    endtask

    task write_config(input [7:0] address, input [31:0] data);
        begin
            @(posedge clk);
            #1;
            cfg_we = 1'b1;
            cfg_addr = address;
            cfg_data = data;
            @(posedge clk);
            #1;
            cfg_we = 1'b0;
        end
    endtask

    // drive beats first..count-1 with random gaps; gap_max 0 means back to back
    task drive(input integer first, input integer count, input integer gap_max);
        integer j, g;
        begin
            for (j = first; j < count; j = j + 1) begin
                g = (gap_max == 0) ? 0 : ($urandom % (gap_max + 1));
                if (($urandom % 4) != 0)
                    g = 0;
                repeat (g) begin
                    @(posedge clk);
                    #1;
                    in_valid = 1'b0;
                end
                @(posedge clk);
                #1;
                in_valid = 1'b1;
                in_last = beat_last[j];
                in_blank = beat_blank[j];
                in_side = beat_side[j];
                in_v = beat_v[j];
                in_status = beat_status[j];
                beat_edge[j] = cycle + 1;
            end
            @(posedge clk);
            #1;
            in_valid = 1'b0;
            in_v = {$urandom, $urandom, $urandom};
            in_status = $urandom;
        end
    endtask

    task make_beats(input integer first, input integer count, input integer max_line, input integer fail_pct);
        integer j, i, left, b;
        begin
            left = 0;
            b = 0;
            for (j = first; j < count; j = j + 1) begin
                if (left == 0) begin
                    left = 1 + ($urandom % max_line);
                    b = 0;
                end
                beat_v[j] = {$urandom, $urandom, $urandom};
                beat_status[j] = $urandom;
                for (i = 0; i < 8; i = i + 1)
                    beat_status[j][4*i] = (($urandom % 100) < fail_pct);
                beat_blank[j] = (($urandom % 8) == 0);
                beat_side[j] = $urandom;
                beat_side[j][9:8] = b % 4;
                left = left - 1;
                b = b + 1;
                beat_last[j] = (left == 0) || (j == count - 1);
                beat_check[j] = 1'b1;
                expect_edge[j] = -1;
            end
        end
    endtask

    // a beat leaves w3 three edges after w0, or two after the next beat of its line reaches w0
    function integer expected_edge(input integer j);
        begin
            expected_edge = beat_edge[j] + 3;
            if (expect_edge[j] >= 0)
                expected_edge = expect_edge[j];
            else if (!beat_last[j] && (j + 1 >= sampled))
                expected_edge = -1;
            else if (!beat_last[j] && (beat_edge[j + 1] + 2 > expected_edge))
                expected_edge = beat_edge[j + 1] + 2;
        end
    endfunction

    // output check
    reg busy_expected;
    reg beat_ok;

    always @(posedge clk) begin
        if (in_valid)
            sampled = sampled + 1;
        #2;
        busy_expected = sampled > received;
        if (tile_rd) begin
            pending_tile[tile_reads] = cycle + 1;
            if (tile_row != beat_side[tile_reads][14:10] || tile_bmod != beat_side[tile_reads][9:8]) begin
                $display("tile address wrong for beat %0d: row %0d bmod %0d", tile_reads, tile_row, tile_bmod);
                failed = failed + 1;
            end
            tile_reads = tile_reads + 1;
        end
        if (out_valid) begin
            beat_ok = 1'b1;
            if (cycle != expected_edge(received) || pending_tile[received] != cycle - 1) begin
                $display("beat %0d out at edge %0d, expected %0d (tile read at edge %0d)", received, cycle,
                         expected_edge(received), pending_tile[received]);
                beat_ok = 1'b0;
            end
            if (beat_check[received] && (out_g != expect_g[received]
                || out_v != (beat_blank[received] ? 80'd0 : beat_v[received])
                || out_last != beat_last[received] || out_blank != beat_blank[received]
                || out_side != beat_side[received]
                || out_failed != {beat_status[received][28], beat_status[received][24], beat_status[received][20],
                                  beat_status[received][16], beat_status[received][12], beat_status[received][8],
                                  beat_status[received][4], beat_status[received][0]})) begin
                $display("beat %0d: g %h expected %h", received, out_g, expect_g[received]);
                beat_ok = 1'b0;
            end
            if (beat_ok)
                passed = passed + 1;
            else
                failed = failed + 1;
            received = received + 1;
        end
        if (busy != busy_expected) begin
            $display("busy %b at edge %0d with %0d in, %0d out", busy, cycle, sampled, received);
            failed = failed + 1;
        end
    end

    task settle;
        begin
            repeat (12) @(posedge clk);
        end
    endtask

    task score(input [8*40-1:0] name, input integer expected_count);
        begin
            if (received != expected_count) begin
                $display("%0s: %0d of %0d beats out", name, received, expected_count);
                failed = failed + 1;
            end
        end
    endtask

    integer k, total;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        k = $urandom(seed);
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // reset values: gain 64, no splits
        gain = 64;
        for (k = 0; k < 8; k = k + 1)
            split[k] = 16'd0;
        make_beats(0, 200, 5, 40);
        compute_expected(200);
        drive(0, 200, 2);
        settle;
        score("reset values", 200);

        // random configuration, random gaps
        gain = $urandom;
        write_config(8'h01, {$urandom, gain});
        for (k = 0; k < 8; k = k + 1) begin
            split[k] = $urandom;
            write_config(8'h08 + k, {16'hffff, split[k]});
        end
        write_config(8'h00, $urandom);
        write_config(8'h02, $urandom);
        write_config(8'h10, $urandom);
        write_config(8'h07, $urandom);
        total = 200 + 1500;
        make_beats(200, total, 6, 50);
        for (k = 0; k < 200; k = k + 1)
            beat_check[k] = 1'b0;
        compute_expected(total);
        drive(200, total, 3);
        settle;
        score("random gaps", total);

        // back to back, long lines, every nozzle failed
        make_beats(total, total + 600, 40, 100);
        compute_expected(total + 600);
        drive(total, total + 600, 0);
        total = total + 600;
        settle;
        score("back to back", total);

        // flush releases a held beat; the next line sees no previous beat
        make_beats(total, total + 3, 8, 100);
        for (k = total; k < total + 3; k = k + 1) begin
            beat_last[k] = 1'b0;
            beat_check[k] = 1'b0;
        end
        drive(total, total + 3, 0);
        repeat (2) @(posedge clk);
        #1;
        flush = 1'b1;
        expect_edge[total + 2] = cycle + 2;
        @(posedge clk);
        #1;
        flush = 1'b0;
        total = total + 3;
        make_beats(total, total + 400, 6, 60);
        for (k = total - 3; k < total; k = k + 1)
            beat_last[k] = 1'b1;
        compute_expected(total + 400);
        drive(total, total + 400, 2);
        total = total + 400;
        settle;
        score("flush", total);

        // reset in the middle of a held line
        make_beats(total, total + 2, 8, 100);
        beat_last[total + 1] = 1'b0;
        beat_check[total] = 1'b0;
        drive(total, total + 2, 0);
        @(posedge clk);
        #3;
        rst_n = 1'b0;
        received = total + 2;
        sampled = total + 2;
        tile_reads = total + 2;
        #20;
        rst_n = 1'b1;
        beat_last[total + 1] = 1'b1;
        total = total + 2;
        gain = $urandom;
        write_config(8'h01, {24'd0, gain});
        for (k = 0; k < 8; k = k + 1) begin
            split[k] = $urandom;
            write_config(8'h08 + k, {16'd0, split[k]});
        end
        make_beats(total, total + 100, 4, 60);
        compute_expected(total + 100);
        for (k = total; k < total + 100; k = k + 1)
            beat_check[k] = 1'b1;
        drive(total, total + 100, 1);
        total = total + 100;
        settle;
        score("after reset", total);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
