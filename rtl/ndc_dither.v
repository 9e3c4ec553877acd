module ndc_dither #(
    parameter SIDE_W = 15
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              wr_en,
    input  wire [7:0]        wr_addr,
    input  wire [31:0]       wr_data,
    input  wire              tile_rd,
    input  wire [4:0]        tile_row,
    input  wire [1:0]        tile_bmod,
    input  wire              in_valid,
    input  wire              in_last,
    input  wire              in_blank,
    input  wire [SIDE_W-1:0] in_side,
    input  wire [79:0]       in_v,
    input  wire [111:0]      in_g,
    input  wire [7:0]        in_failed,
    output wire              out_valid,
    output wire              out_last,
    output wire [SIDE_W-1:0] out_side,
    output wire [15:0]       out_levels
);

    // thresholds of columns 0-3 and 4-7 of the beat
    wire [31:0] threshold_low;
    wire [31:0] threshold_high;

    ndc_sram_256x32 u_tile_sram (
        .clk    (clk),
        .rst_n  (rst_n),
        .cs0    (tile_rd | wr_en),
        .we0    (wr_en),
        .addr0  (wr_en ? wr_addr : {tile_row, tile_bmod, 1'b0}),
        .wdata0 (wr_data),
        .rdata0 (threshold_low),
        .cs1    (tile_rd),
        .addr1  ({tile_row, tile_bmod, 1'b1}),
        .rdata1 (threshold_high)
    );

    wire [63:0] threshold = {threshold_high, threshold_low};

    // levels
    wire [15:0] levels;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_column
            wire [14:0] sum       = {5'd0, in_v[10*i +: 10]} + {1'b0, in_g[14*i +: 14]};
            wire [12:0] quantized = {2'b0, in_v[10*i +: 10], 1'b0} + {3'b0, in_v[10*i +: 10]}
                                  + {2'b0, in_g[14*i +: 10], 1'b0} + {3'b0, in_g[14*i +: 10]}
                                  + {3'b0, threshold[8*i +: 8], 2'b11};

            // a clamped y of 1023 always gives level 3, and an unclamped one has no high g bits,
            // so the clamp and 3y + 4T + 3 are worked in parallel from v and g
            assign levels[2*i +: 2] = (in_failed[i] | in_blank) ? 2'd0 : (sum[14:10] != 5'd0) ? 2'd3 : quantized[11:10];
        end
    endgenerate

    // the fifo entry is the level stage's register
    assign out_valid = in_valid;
    assign out_last = in_last;
    assign out_side = in_side;
    assign out_levels = levels;

endmodule
