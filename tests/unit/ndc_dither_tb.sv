`timescale 1ns/1ps
module ndc_dither_tb;

    localparam SIDE_W = 15;

    reg               clk = 1'b0;
    reg               rst_n = 1'b0;
    reg               wr_en = 1'b0;
    reg  [7:0]        wr_addr = 8'd0;
    reg  [31:0]       wr_data = 32'd0;
    reg               tile_rd = 1'b0;
    reg  [4:0]        tile_row = 5'd0;
    reg  [1:0]        tile_bmod = 2'd0;
    reg               in_valid = 1'b0;
    reg               in_last = 1'b0;
    reg               in_blank = 1'b0;
    reg  [SIDE_W-1:0] in_side = 0;
    reg  [79:0]       in_v = 80'd0;
    reg  [111:0]      in_g = 112'd0;
    reg  [7:0]        in_failed = 8'd0;
    wire              out_valid;
    wire              out_last;
    wire [SIDE_W-1:0] out_side;
    wire [15:0]       out_levels;

    ndc_dither #(.SIDE_W(SIDE_W)) dut (
        .clk (clk), .rst_n (rst_n),
        .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .tile_rd (tile_rd), .tile_row (tile_row), .tile_bmod (tile_bmod),
        .in_valid (in_valid), .in_last (in_last), .in_blank (in_blank), .in_side (in_side),
        .in_v (in_v), .in_g (in_g), .in_failed (in_failed),
        .out_valid (out_valid), .out_last (out_last), .out_side (out_side), .out_levels (out_levels)
    );

    always #5 clk = ~clk;

    localparam MAX_BEATS = 8192;

    reg [31:0]       tile [0:255];
    reg [4:0]        beat_row    [0:MAX_BEATS-1];
    reg [1:0]        beat_bmod   [0:MAX_BEATS-1];
    reg [79:0]       beat_v      [0:MAX_BEATS-1];
    reg [111:0]      beat_g      [0:MAX_BEATS-1];
    reg [7:0]        beat_failed [0:MAX_BEATS-1];
    reg              beat_blank  [0:MAX_BEATS-1];
    reg              beat_last   [0:MAX_BEATS-1];
    reg [SIDE_W-1:0] beat_side   [0:MAX_BEATS-1];
    reg [15:0]       beat_levels [0:MAX_BEATS-1];
    integer          tile_edge   [0:MAX_BEATS-1];

    integer cycle = 0;
    integer passed = 0;
    integer failed = 0;
    integer made = 0;
    integer received = 0;
    integer seed;
    integer k;

    always @(posedge clk)
        cycle <= cycle + 1;

    function [15:0] expected_levels(input integer j);
        integer i, t, y, level;
        reg [31:0] word;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                word = tile[8 * beat_row[j] + 2 * beat_bmod[j] + i / 4];
                t = (word >> (8 * (i % 4))) & 255;
                y = beat_v[j][10*i +: 10] + beat_g[j][14*i +: 14];
                if (y > 1023)
                    y = 1023;
                if (beat_failed[j][i] || beat_blank[j])
                    y = 0;
                level = (3 * y + 4 * t + 3) / 1024;
                expected_levels[2*i +: 2] = level;
            end
        end
    endfunction

    task make_beat;
        integer i;
        begin
            beat_row[made] = $urandom;
            beat_bmod[made] = $urandom;
            beat_v[made] = {$urandom, $urandom, $urandom};
            beat_g[made] = {$urandom, $urandom, $urandom, $urandom};
            // keep most sums near the clamp and the level steps
            for (i = 0; i < 8; i = i + 1)
                if (($urandom % 4) != 0)
                    beat_g[made][14*i +: 14] = $urandom % 600;
            beat_failed[made] = $urandom & $urandom;
            beat_blank[made] = (($urandom % 8) == 0);
            beat_last[made] = $urandom;
            beat_side[made] = $urandom;
            beat_levels[made] = expected_levels(made);
            made = made + 1;
        end
    endtask

    // the window's timing: tile read in one cycle, the beat two cycles later
    reg     [3:0] in_pipe = 4'd0;
    integer       pipe_beat [0:3];

    always @(posedge clk) begin
        #1;
        in_valid = in_pipe[1];
        if (in_pipe[1]) begin
            in_last = beat_last[pipe_beat[1]];
            in_blank = beat_blank[pipe_beat[1]];
            in_side = beat_side[pipe_beat[1]];
            in_v = beat_v[pipe_beat[1]];
            in_g = beat_g[pipe_beat[1]];
            in_failed = beat_failed[pipe_beat[1]];
        end else begin
            in_v = {$urandom, $urandom, $urandom};
            in_failed = $urandom;
        end
        in_pipe = {in_pipe[2:0], 1'b0};
        pipe_beat[1] = pipe_beat[0];
    end

    task send_beats(input integer count, input integer gap_max);
        integer j;
        begin
            for (j = 0; j < count; j = j + 1) begin
                make_beat;
                repeat ((($urandom % 3) == 0) ? ($urandom % (gap_max + 1)) : 0) begin
                    @(posedge clk);
                    #2;
                    tile_rd = 1'b0;
                    tile_row = $urandom;
                end
                @(posedge clk);
                #2;
                tile_rd = 1'b1;
                tile_row = beat_row[made - 1];
                tile_bmod = beat_bmod[made - 1];
                in_pipe[0] = 1'b1;
                pipe_beat[0] = made - 1;
                tile_edge[made - 1] = cycle + 1;
            end
            @(posedge clk);
            #2;
            tile_rd = 1'b0;
            repeat (6) @(posedge clk);
        end
    endtask

    task write_tile(input integer count);
        integer j, address;
        begin
            for (j = 0; j < count; j = j + 1) begin
                @(posedge clk);
                #2;
                address = (count == 256) ? j : ($urandom % 256);
                wr_en = 1'b1;
                wr_addr = address;
                wr_data = $urandom;
                tile[address] = wr_data;
            end
            @(posedge clk);
            #2;
            wr_en = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        #3;
        if (out_valid) begin
            // levels in the cycle after the thresholds are captured, for the fifo's edge
            if (cycle != tile_edge[received] + 1 || out_levels !== beat_levels[received]
                || out_last !== beat_last[received] || out_side !== beat_side[received]) begin
                $display("beat %0d at edge %0d (tile read at %0d): levels %h expected %h", received, cycle,
                         tile_edge[received], out_levels, beat_levels[received]);
                failed = failed + 1;
            end else
                passed = passed + 1;
            received = received + 1;
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        k = $urandom(seed);
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        write_tile(256);
        send_beats(2000, 0);
        send_beats(1000, 3);
        write_tile(100);
        send_beats(2000, 1);
        if (received != made) begin
            $display("%0d of %0d beats out", received, made);
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
