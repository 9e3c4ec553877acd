module ndc_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        wr_valid,
    input  wire [15:0] wr_levels,
    input  wire [7:0]  wr_words_left,
    input  wire        discard,
    output reg  [5:0]  used,
    output wire        run,
    output wire        head_reset,
    output reg         st_fifo_empty,
    output wire        st_head_line,
    input  wire        hclk,
    input  wire        head_rst_n,
    output reg         hd_valid,
    output reg         hd_last,
    output reg  [31:0] hd_data,
    input  wire        hd_ready
);

    reg        request;
    reg        cleared;
    reg        acknowledge;
    reg        running;
    reg        padding;
    reg        line_open;
    reg        head_inside;
    reg  [4:0] read_gray;
    reg  [7:0] line_left;
    wire       request_seen;
    wire [4:0] word_gray_seen;

    // core side clear handshake
    wire       acknowledge_seen;
    wire       head_running;

    ndc_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    ndc_sync u_head_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (head_rst_n),
        .q     (head_running)
    );

    assign head_reset = !head_running;
    assign run = !request & !cleared;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b1;
            cleared <= 1'b0;
        end else if (request & !cleared) begin
            if (acknowledge_seen)
                cleared <= 1'b1;
        end else if (request) begin
            if (!acknowledge_seen)
                cleared <= 1'b0;
            else if (!head_reset)
                request <= 1'b0;
        end else if (head_reset) begin
            request <= 1'b1;
            cleared <= 1'b0;
        end else if (!acknowledge_seen) begin
            cleared <= 1'b0;
        end
    end

    // write pointer
    reg  [5:0] write_gray;
    wire [4:0] read_gray_seen;
    wire       clear = request & acknowledge_seen;
    wire       write = wr_valid & !discard & run;
    wire [5:0] write_binary;
    wire [5:0] write_step = write_binary + 6'd1;
    wire [4:0] read_binary_seen;
    reg  [5:0] write_after;

    always @(*) begin
        if (clear)
            write_after = 6'd0;
        else if (write)
            write_after = write_step;
        else
            write_after = write_binary;
    end

    // pointers are only ever cleared through the handshake
    always @(posedge clk) begin
        if (clear)
            write_gray <= 6'd0;
        else if (write)
            write_gray <= write_step ^ (write_step >> 1);
    end

    always @(posedge clk)
        used <= write_after - {read_binary_seen, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            st_fifo_empty <= 1'b1;
        else
            st_fifo_empty <= !run | (write_after == {read_binary_seen, 1'b0});
    end

    ndc_sync #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    // entries, two per head word
    wire [639:0] word_storage;

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : gen_word
            wire       low_clock;
            wire       high_clock;
            reg [15:0] low_levels;
            reg [15:0] high_levels;
            reg [7:0]  words_left;

            ndc_clock_gate u_low_gate (
                .clk     (clk),
                .en      (write & (write_binary[4:0] == 2 * word)),
                .test_en (test_en),
                .gclk    (low_clock)
            );

            ndc_clock_gate u_high_gate (
                .clk     (clk),
                .en      (write & (write_binary[4:0] == 2 * word + 1)),
                .test_en (test_en),
                .gclk    (high_clock)
            );

            always @(posedge low_clock)
                low_levels <= wr_levels;

            always @(posedge high_clock) begin
                high_levels <= wr_levels;
                words_left <= wr_words_left;
            end

            assign word_storage[40 * word +: 40] = {words_left, high_levels, low_levels};
        end
    endgenerate

    // head side clear handshake
    ndc_sync u_request_sync (
        .clk   (hclk),
        .rst_n (head_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // the gray code of the word count is the entry count's code without its lowest bit
    ndc_sync #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (write_gray[5:1]),
        .q     (word_gray_seen)
    );

    ndc_sync u_line_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (head_inside),
        .q     (st_head_line)
    );

    wire [4:0]  read_binary;
    wire [4:0]  read_step = read_binary + 5'd1;
    wire [39:0] head_word = word_storage[40 * read_binary[3:0] +: 40];
    wire        output_free = !hd_valid | hd_ready;
    wire        pop = running & !request_seen & (word_gray_seen != read_gray) & output_free;
    wire        pad = padding & output_free;
    wire        pad_final = line_left == 8'd1;

    always @(posedge hclk or negedge head_rst_n) begin
        if (!head_rst_n) begin
            running <= 1'b0;
            padding <= 1'b0;
            acknowledge <= 1'b0;
            hd_valid <= 1'b0;
            line_open <= 1'b0;
            head_inside <= 1'b0;
        end else begin
            if (pop | pad)
                hd_valid <= 1'b1;
            else if (hd_ready)
                hd_valid <= 1'b0;

            // a line is open from its first word offered, the head drive is inside it from its first word taken
            if (pop)
                line_open <= head_word[39:32] != 8'd0;
            else if (pad)
                line_open <= !pad_final;

            if (hd_valid & hd_ready)
                head_inside <= !hd_last;

            // finish an open line before acknowledging
            if (running) begin
                if (request_seen) begin
                    running <= 1'b0;
                    padding <= line_open;
                    acknowledge <= !line_open;
                end
            end else if (padding) begin
                if (pad & pad_final) begin
                    padding <= 1'b0;
                    acknowledge <= 1'b1;
                end
            end else if (acknowledge) begin
                if (!request_seen) begin
                    acknowledge <= 1'b0;
                    running <= 1'b1;
                end
            end else if (request_seen) begin
                acknowledge <= 1'b1;
            end
        end
    end

    always @(posedge hclk) begin
        if (acknowledge)
            read_gray <= 5'd0;
        else if (pop)
            read_gray <= read_step ^ (read_step >> 1);
    end

    // gray to binary
    genvar position;
    generate
        for (position = 0; position < 6; position = position + 1) begin : gen_write_binary
            assign write_binary[position] = ^write_gray[5:position];
        end
        for (position = 0; position < 5; position = position + 1) begin : gen_read_binary
            assign read_binary[position] = ^read_gray[4:position];
            assign read_binary_seen[position] = ^read_gray_seen[4:position];
        end
    endgenerate

    // head word register
    wire load_clock;

    ndc_clock_gate u_load_gate (
        .clk     (hclk),
        .en      (pop | pad),
        .test_en (test_en),
        .gclk    (load_clock)
    );

    always @(posedge load_clock) begin
        if (padding) begin
            hd_data <= 32'd0;
            line_left <= line_left - 8'd1;
        end else begin
            hd_data <= head_word[31:0];
            line_left <= head_word[39:32];
        end
    end

    // a known hd_last from reset on, since it is a control output
    always @(posedge load_clock or negedge head_rst_n) begin
        if (!head_rst_n)
            hd_last <= 1'b0;
        else if (padding)
            hd_last <= pad_final;
        else
            hd_last <= head_word[39:32] == 8'd0;
    end

endmodule
