module ndc_window #(
    parameter SIDE_W = 15
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              test_en,
    input  wire              cfg_we,
    input  wire [7:0]        cfg_addr,
    input  wire [31:0]       cfg_data,
    input  wire              flush,
    input  wire              in_valid,
    input  wire              in_last,
    input  wire              in_blank,
    input  wire [SIDE_W-1:0] in_side,
    input  wire [79:0]       in_v,
    input  wire [31:0]       in_status,
    output wire              tile_rd,
    output wire [4:0]        tile_row,
    output wire [1:0]        tile_bmod,
    output reg               out_valid,
    output reg               out_last,
    output reg               out_blank,
    output reg  [SIDE_W-1:0] out_side,
    output reg  [79:0]       out_v,
    output reg  [111:0]      out_g,
    output reg  [7:0]        out_failed,
    output wire              busy
);

    localparam ADDR_GAIN = 8'h01;

    function [13:0] weigh;
        input [9:0] value;
        input [3:0] weight;
        weigh = {4'b0, value & {10{weight[0]}}}
              + {3'b0, value & {10{weight[1]}}, 1'b0}
              + {2'b0, value & {10{weight[2]}}, 2'b0}
              + {1'b0, value & {10{weight[3]}}, 3'b0};
    endfunction

    integer lookup_column;
    integer product_column;
    integer sum_column;
    integer scale_column;

    // configuration registers
    wire       gain_we = cfg_we & (cfg_addr == ADDR_GAIN);
    wire       gain_clk;
    reg  [7:0] gain;

    ndc_clock_gate u_gate_gain (
        .clk     (clk),
        .en      (gain_we),
        .test_en (test_en),
        .gclk    (gain_clk)
    );

    always @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n)
            gain <= 8'd64;
        else
            gain <= cfg_data[7:0];
    end

    wire [127:0] split;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_split
            wire        split_we = cfg_we & (cfg_addr == 8'h08 + k);
            wire        split_clk;
            reg  [15:0] weights;

            ndc_clock_gate u_gate (
                .clk     (clk),
                .en      (split_we),
                .test_en (test_en),
                .gclk    (split_clk)
            );

            always @(posedge split_clk or negedge rst_n) begin
                if (!rst_n)
                    weights <= 16'd0;
                else
                    weights <= cfg_data[15:0];
            end

            assign split[16*k+15:16*k] = weights;
        end
    endgenerate

    // stage valid flags
    reg  w0_valid;
    reg  w1_valid;
    reg  w2_valid;
    reg  w1_last;
    reg  prev_exists;

    // w1 waits for the next beat of its line
    wire advance = w1_valid & (w0_valid | w1_last | flush);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w0_valid    <= 1'b0;
            w1_valid    <= 1'b0;
            w2_valid    <= 1'b0;
            out_valid   <= 1'b0;
            prev_exists <= 1'b0;
        end else begin
            w0_valid  <= in_valid;
            w1_valid  <= w0_valid | (w1_valid & !advance);
            w2_valid  <= advance;
            out_valid <= w2_valid;
            if (advance)
                prev_exists <= !(w1_last | flush);
            else if (flush)
                prev_exists <= 1'b0;
        end
    end

    assign busy = w0_valid | w1_valid | w2_valid | out_valid;

    // w0: weights of failed columns
    wire w0_clk;
    wire w1_clk;
    wire w2_clk;
    wire w3_clk;

    ndc_clock_gate u_gate_w0 (
        .clk     (clk),
        .en      (in_valid),
        .test_en (test_en),
        .gclk    (w0_clk)
    );

    ndc_clock_gate u_gate_w1 (
        .clk     (clk),
        .en      (w0_valid),
        .test_en (test_en),
        .gclk    (w1_clk)
    );

    ndc_clock_gate u_gate_w2 (
        .clk     (clk),
        .en      (advance),
        .test_en (test_en),
        .gclk    (w2_clk)
    );

    ndc_clock_gate u_gate_w3 (
        .clk     (clk),
        .en      (w2_valid),
        .test_en (test_en),
        .gclk    (w3_clk)
    );

    reg              w0_last;
    reg              w0_blank;
    reg [SIDE_W-1:0] w0_side;
    reg [79:0]       w0_v;
    reg [7:0]        w0_failed;
    reg [127:0]      w0_weight;

    always @(posedge w0_clk) begin
        w0_last  <= in_last;
        w0_blank <= in_blank;
        w0_side  <= in_side;
        w0_v     <= in_blank ? 80'd0 : in_v;
        for (lookup_column = 0; lookup_column < 8; lookup_column = lookup_column + 1) begin
            w0_failed[lookup_column] <= in_status[4*lookup_column];
            w0_weight[16*lookup_column +: 16] <= in_status[4*lookup_column] ? split[16*in_status[4*lookup_column+1 +: 3] +: 16] : 16'd0;
        end
    end

    // w1: products toward each neighbour
    reg              w1_blank;
    reg [SIDE_W-1:0] w1_side;
    reg [79:0]       w1_v;
    reg [7:0]        w1_failed;
    reg [111:0]      w1_plus2;
    reg [111:0]      w1_plus1;
    reg [111:14]     w1_minus1;
    reg [111:28]     w1_minus2;

    always @(posedge w1_clk) begin
        w1_last   <= w0_last;
        w1_blank  <= w0_blank;
        w1_side   <= w0_side;
        w1_v      <= w0_v;
        w1_failed <= w0_failed;
        for (product_column = 0; product_column < 8; product_column = product_column + 1) begin
            w1_plus2[14*product_column +: 14] <= weigh(w0_v[10*product_column +: 10], w0_weight[16*product_column+12 +: 4]);
            w1_plus1[14*product_column +: 14] <= weigh(w0_v[10*product_column +: 10], w0_weight[16*product_column+8 +: 4]);
        end
        for (product_column = 1; product_column < 8; product_column = product_column + 1)
            w1_minus1[14*product_column +: 14] <= weigh(w0_v[10*product_column +: 10], w0_weight[16*product_column+4 +: 4]);
        for (product_column = 2; product_column < 8; product_column = product_column + 1)
            w1_minus2[14*product_column +: 14] <= weigh(w0_v[10*product_column +: 10], w0_weight[16*product_column +: 4]);
    end

    // row and bmod are the top seven bits of the side band
    assign tile_rd   = advance;
    assign tile_row  = w1_side[SIDE_W-1 -: 5];
    assign tile_bmod = w1_side[SIDE_W-6 -: 2];

    // w2: neighbour sums
    reg  [41:0] prev;
    wire [41:0] prev_used = prev & {42{prev_exists}};
    wire        next_used = w0_valid & !w1_last;
    wire [13:0] next0_minus1 = weigh(w0_v[9:0], w0_weight[7:4] & {4{next_used}});
    wire [13:0] next0_minus2 = weigh(w0_v[9:0], w0_weight[3:0] & {4{next_used}});
    wire [13:0] next1_minus2 = weigh(w0_v[19:10], w0_weight[19:16] & {4{next_used}});

    wire [111:0] from_minus2;
    wire [111:0] from_minus1;
    wire [111:0] from_plus1;
    wire [111:0] from_plus2;

    assign from_minus2 = {w1_plus2[83:0], prev_used[41:28], prev_used[13:0]};
    assign from_minus1 = {w1_plus1[97:0], prev_used[27:14]};
    assign from_plus1  = {next0_minus1, w1_minus1[111:14]};
    assign from_plus2  = {next1_minus2, next0_minus2, w1_minus2[111:28]};

    reg              w2_last;
    reg              w2_blank;
    reg [SIDE_W-1:0] w2_side;
    reg [79:0]       w2_v;
    reg [7:0]        w2_failed;
    reg [127:0]      w2_sum;

    always @(posedge w2_clk) begin
        w2_last   <= w1_last;
        w2_blank  <= w1_blank;
        w2_side   <= w1_side;
        w2_v      <= w1_v;
        w2_failed <= w1_failed;
        prev      <= {w1_plus2[111:98], w1_plus1[111:98], w1_plus2[97:84]};
        for (sum_column = 0; sum_column < 8; sum_column = sum_column + 1)
            w2_sum[16*sum_column +: 16] <= {2'b0, from_minus2[14*sum_column +: 14]} + {2'b0, from_minus1[14*sum_column +: 14]} + {2'b0, from_plus1[14*sum_column +: 14]} + {2'b0, from_plus2[14*sum_column +: 14]};
    end

    // w3: gain
    wire [191:0] scaled;

    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_scale
            assign scaled[24*k +: 24] = gain * w2_sum[16*k +: 16];
        end
    endgenerate

    always @(posedge w3_clk) begin
        out_last   <= w2_last;
        out_blank  <= w2_blank;
        out_side   <= w2_side;
        out_v      <= w2_v;
        out_failed <= w2_failed;
        for (scale_column = 0; scale_column < 8; scale_column = scale_column + 1)
            out_g[14*scale_column +: 14] <= scaled[24*scale_column+10 +: 14];
    end

endmodule
