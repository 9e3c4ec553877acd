module eolienne_ndc #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         px_valid,
    input  wire         px_last,
    input  wire [63:0]  px_data,
    output wire         px_ready,
    input  wire [128:0] wf_in,
    output wire [128:0] wf_out,
    input  wire         hclk,
    input  wire         hrst_n,
    output wire         hd_valid,
    output wire         hd_last,
    output wire [31:0]  hd_data,
    input  wire         hd_ready,
    output wire         st_idle,
    output wire         st_band,
    output wire         st_err_frame,
    output wire         st_err_type,
    output wire         st_err_range,
    output wire         st_err_head,
    output wire         st_head_line,
    output wire         st_fifo_empty,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam COLS = 8 / LANES;
    localparam DELAY = 4 + COLS;
    localparam SIDE_W = 14;

    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire head_rst_n;
    wire mem_rst_n;

    ndc_reset_sync u_rst_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    ndc_reset_sync u_rst_head (
        .clk       (hclk),
        .rst_n_in  (hrst_n),
        .scan_mode (scan_mode),
        .rst_n_out (head_rst_n)
    );

    // memory write requests release and assert only on clock edges
    ndc_sync u_rst_memory (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (mem_rst_n)
    );

    // waveform bus
    wire [128:0] wave_middle;

    ndc_wave_stage u_wave_0 (
        .clk (clk),
        .d   (wf_in),
        .q   (wave_middle)
    );

    ndc_wave_stage u_wave_1 (
        .clk (clk),
        .d   (wave_middle),
        .q   (wf_out)
    );

    // ingress
    wire        beat_valid;
    wire        beat_blank;
    wire        beat_last;
    wire [8:0]  beat_addr;
    wire [4:0]  beat_row;
    wire [63:0] beat_x;
    wire        command_register;
    wire        command_memory;
    wire        command_data;
    wire        command_data_last;
    wire        command_status;
    wire        error_frame;
    wire        error_type;
    wire        error_head;
    wire        discard;
    wire [7:0]  line_words;
    wire [5:0]  fifo_used;
    wire        fifo_run;
    wire        head_reset;
    wire        config_busy;
    wire        config_active;
    wire        dither_valid;

    ndc_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_en           (scan_en),
        .px_valid          (px_valid),
        .px_last           (px_last),
        .px_data           (px_data),
        .px_ready          (px_ready),
        .line_words        (line_words),
        .fifo_used         (fifo_used),
        .fifo_run          (fifo_run),
        .head_reset        (head_reset),
        .retire            (dither_valid),
        .config_busy       (config_busy),
        .config_active     (config_active),
        .beat_valid        (beat_valid),
        .beat_blank        (beat_blank),
        .beat_last         (beat_last),
        .beat_addr         (beat_addr),
        .beat_row          (beat_row),
        .beat_x            (beat_x),
        .command_register  (command_register),
        .command_memory    (command_memory),
        .command_data      (command_data),
        .command_data_last (command_data_last),
        .command_status    (command_status),
        .error_frame       (error_frame),
        .error_type        (error_type),
        .error_head        (error_head),
        .discard           (discard),
        .st_idle           (st_idle),
        .st_band           (st_band)
    );

    // beat side band up to the window, {last, blank, row, b[1:0], b[8:2]}
    // row and b[1:0] sit on top, where the window takes row and beat index mod 4
    reg  [DELAY:1]      delay_valid;
    reg  [16*DELAY-1:0] delay_data;
    wire                delay_clock;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            delay_valid <= {DELAY{1'b0}};
        else
            delay_valid <= {delay_valid[DELAY-1:1], beat_valid};
    end

    ndc_clock_gate u_delay_gate (
        .clk     (clk),
        .en      (beat_valid | (|delay_valid[DELAY-1:1])),
        .test_en (scan_en),
        .gclk    (delay_clock)
    );

    always @(posedge delay_clock)
        delay_data <= {delay_data[16*DELAY-17:0], beat_last, beat_blank, beat_row, beat_addr[1:0], beat_addr[8:2]};

    // status address two stages ahead of the window, so the word arrives with v
    wire        status_blank = delay_data[16*(DELAY-3)+14];
    wire [8:0]  status_beat = {delay_data[16*(DELAY-3) +: 7], delay_data[16*(DELAY-3)+7 +: 2]};
    wire [15:0] window_stage = delay_data[16*(DELAY-1) +: 16];

    // configuration and the status memory
    wire [31:0] status_word;
    wire        window_we;
    wire [7:0]  window_addr;
    wire [31:0] window_data;
    wire [7:0]  curve_we;
    wire        tile_we;
    wire [8:0]  write_addr;
    wire [31:0] write_data;

    ndc_config u_config (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .mem_rst_n         (mem_rst_n),
        .test_en           (scan_en),
        .command           (beat_x),
        .command_register  (command_register),
        .command_memory    (command_memory),
        .command_data      (command_data),
        .command_data_last (command_data_last),
        .command_status    (command_status),
        .error_frame       (error_frame),
        .error_type        (error_type),
        .error_head        (error_head),
        .status_read       (delay_valid[DELAY-2] & !status_blank),
        .status_addr       (status_beat),
        .status_word       (status_word),
        .line_words        (line_words),
        .window_we         (window_we),
        .window_addr       (window_addr),
        .window_data       (window_data),
        .curve_we          (curve_we),
        .tile_we           (tile_we),
        .write_addr        (write_addr),
        .write_data        (write_data),
        .busy              (config_busy),
        .active            (config_active),
        .st_err_frame      (st_err_frame),
        .st_err_type       (st_err_type),
        .st_err_range      (st_err_range),
        .st_err_head       (st_err_head)
    );

    // lanes, lane i holds columns i and i + LANES
    wire [79:0] lane_v;
    wire        lane_valid = beat_valid & !beat_blank;

    genvar lane;
    genvar column;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [8*COLS-1:0]  lane_x;
            wire [COLS-1:0]    lane_we;
            wire [10*COLS-1:0] lane_out;

            for (column = 0; column < COLS; column = column + 1) begin : gen_column
                assign lane_x[8 * column +: 8] = beat_x[8 * (lane + LANES * column) +: 8];
                assign lane_we[column] = curve_we[lane + LANES * column];
                assign lane_v[10 * (lane + LANES * column) +: 10] = lane_out[10 * column +: 10];
            end

            ndc_lane #(
                .COLS (COLS)
            ) u_lane (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .test_en   (scan_en),
                .in_valid  (lane_valid),
                .in_addr   (beat_addr),
                .in_x      (lane_x),
                .wr_en     (lane_we),
                .wr_addr   (write_addr),
                .wr_data   (write_data),
                .out_v     (lane_out)
            );
        end
    endgenerate

    // window
    wire              tile_rd;
    wire [4:0]        tile_row;
    wire [1:0]        tile_bmod;
    wire              window_valid;
    wire              window_last;
    wire              window_blank;
    wire [SIDE_W-1:0] window_side;
    wire [79:0]       window_v;
    wire [111:0]      window_g;
    wire [7:0]        window_failed;

    ndc_window #(
        .SIDE_W (SIDE_W)
    ) u_window (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_en    (scan_en),
        .cfg_we     (window_we),
        .cfg_addr   (window_addr),
        .cfg_data   (window_data),
        .flush      (discard),
        .in_valid   (delay_valid[DELAY]),
        .in_last    (window_stage[15]),
        .in_blank   (window_stage[14]),
        .in_side    (window_stage[13:0]),
        .in_v       (lane_v),
        .in_status  (status_word),
        .tile_rd    (tile_rd),
        .tile_row   (tile_row),
        .tile_bmod  (tile_bmod),
        .out_valid  (window_valid),
        .out_last   (window_last),
        .out_blank  (window_blank),
        .out_side   (window_side),
        .out_v      (window_v),
        .out_g      (window_g),
        .out_failed (window_failed),
        .busy       ()
    );

    // dither
    wire [SIDE_W-1:0] dither_side;
    wire [15:0]       dither_levels;

    ndc_dither #(
        .SIDE_W (SIDE_W)
    ) u_dither (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .wr_en      (tile_we),
        .wr_addr    (write_addr[7:0]),
        .wr_data    (write_data),
        .tile_rd    (tile_rd),
        .tile_row   (tile_row),
        .tile_bmod  (tile_bmod),
        .in_valid   (window_valid),
        .in_last    (window_last),
        .in_blank   (window_blank),
        .in_side    (window_side),
        .in_v       (window_v),
        .in_g       (window_g),
        .in_failed  (window_failed),
        .out_valid  (dither_valid),
        .out_last   (),
        .out_side   (dither_side),
        .out_levels (dither_levels)
    );

    // head words left after the word of this beat
    wire [7:0] words_left = line_words - {dither_side[6:0], dither_side[8]};

    ndc_fifo u_fifo (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_en       (scan_en),
        .wr_valid      (dither_valid),
        .wr_levels     (dither_levels),
        .wr_words_left (words_left),
        .discard       (discard),
        .used          (fifo_used),
        .run           (fifo_run),
        .head_reset    (head_reset),
        .st_fifo_empty (st_fifo_empty),
        .st_head_line  (st_head_line),
        .hclk          (hclk),
        .head_rst_n    (head_rst_n),
        .hd_valid      (hd_valid),
        .hd_last       (hd_last),
        .hd_data       (hd_data),
        .hd_ready      (hd_ready)
    );

endmodule
