module ndc_ingress #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        px_valid,
    input  wire        px_last,
    input  wire [63:0] px_data,
    output reg         px_ready,
    input  wire [7:0]  line_words,
    input  wire [5:0]  fifo_used,
    input  wire        fifo_run,
    input  wire        head_reset,
    input  wire        retire,
    input  wire        config_busy,
    input  wire        config_active,
    output reg         beat_valid,
    output reg         beat_blank,
    output reg         beat_last,
    output reg  [8:0]  beat_addr,
    output reg  [4:0]  beat_row,
    output reg  [63:0] beat_x,
    output reg         command_register,
    output reg         command_memory,
    output reg         command_data,
    output reg         command_data_last,
    output reg         command_status,
    output reg         error_frame,
    output reg         error_type,
    output reg         error_head,
    output reg         discard,
    output reg         st_idle,
    output reg         st_band
);

    localparam RESYNC = 3'd0;
    localparam HEADER = 3'd1;
    localparam LINES  = 3'd2;
    localparam BLANK  = 3'd3;
    localparam MEMORY = 3'd4;
    localparam DROP   = 3'd5;

    localparam TYPE_LINES    = 4'd1;
    localparam TYPE_REGISTER = 4'd2;
    localparam TYPE_MEMORY   = 4'd3;
    localparam TYPE_STATUS   = 4'd4;

    reg [2:0]  state;
    reg [15:0] count;
    reg        drop_line;
    reg [5:0]  flight;
    reg        head_reset_held;

    wire       accept = px_valid & px_ready;
    wire [3:0] packet_type = px_data[63:60];
    wire [8:0] next_addr = beat_last ? 9'd0 : beat_addr + 9'd1;
    wire       line_end = next_addr == {line_words, 1'b1};

    // credits: beats in flight plus entries held must stay within the fifo
    wire [6:0] credit = {1'b0, flight} + {1'b0, fifo_used};
    wire       room_now = credit < 7'd32;
    wire       room_ahead = credit + {6'd0, px_ready} < 7'd32;
    wire       pace_free = (LANES != 4) | !beat_valid;
    wire       blank_emit = (state == BLANK) & fifo_run & !head_reset & !discard & room_now & pace_free;

    // packet decode and beat counting
    reg [2:0]  state_next;
    reg        count_enable;
    reg        emit;
    reg        advance;
    reg        load_x;
    reg        start_lines;
    reg        register_next;
    reg        memory_next;
    reg        data_next;
    reg        status_next;
    reg        frame_next;
    reg        type_next;

    always @(*) begin
        state_next = state;
        count_enable = 1'b0;
        emit = 1'b0;
        advance = 1'b0;
        load_x = 1'b0;
        start_lines = 1'b0;
        register_next = 1'b0;
        memory_next = 1'b0;
        data_next = 1'b0;
        status_next = 1'b0;
        frame_next = 1'b0;
        type_next = 1'b0;
        case (state)
            RESYNC: begin
                if (accept & px_last)
                    state_next = HEADER;
            end
            HEADER: begin
                if (accept) begin
                    load_x = 1'b1;
                    if (!px_last)
                        state_next = DROP;
                    if (packet_type == TYPE_LINES) begin
                        count_enable = 1'b1;
                        start_lines = !px_last;
                        frame_next = px_last;
                        if (!px_last)
                            state_next = LINES;
                    end else if (packet_type == TYPE_REGISTER) begin
                        register_next = 1'b1;
                        frame_next = !px_last;
                    end else if (packet_type == TYPE_MEMORY) begin
                        memory_next = 1'b1;
                        count_enable = 1'b1;
                        frame_next = px_last;
                        if (!px_last)
                            state_next = MEMORY;
                    end else if (packet_type == TYPE_STATUS) begin
                        status_next = 1'b1;
                        frame_next = !px_last;
                    end else if (packet_type != 4'd0) begin
                        type_next = 1'b1;
                    end
                end
            end
            LINES: begin
                if (accept) begin
                    advance = 1'b1;
                    emit = !drop_line;
                    load_x = !drop_line;
                    if (line_end) begin
                        count_enable = 1'b1;
                        if (count == 16'd0) begin
                            frame_next = !px_last;
                            state_next = px_last ? HEADER : DROP;
                        end else if (px_last) begin
                            frame_next = 1'b1;
                            state_next = HEADER;
                        end
                    end else if (px_last) begin
                        frame_next = 1'b1;
                        state_next = drop_line ? HEADER : BLANK;
                    end
                end
            end
            BLANK: begin
                if (head_reset) begin
                    state_next = HEADER;
                end else if (blank_emit) begin
                    advance = 1'b1;
                    emit = 1'b1;
                    if (line_end)
                        state_next = HEADER;
                end
            end
            MEMORY: begin
                if (accept) begin
                    load_x = 1'b1;
                    data_next = 1'b1;
                    count_enable = 1'b1;
                    if (count == 16'd0) begin
                        frame_next = !px_last;
                        state_next = px_last ? HEADER : DROP;
                    end else if (px_last) begin
                        frame_next = 1'b1;
                        state_next = HEADER;
                    end
                end
            end
            default: begin
                if (accept & px_last)
                    state_next = HEADER;
            end
        endcase
    end

    wire       beat_last_next = advance ? line_end : (start_lines | beat_last);
    wire       drop_line_next = (drop_line | head_reset) & !beat_last_next;
    wire [5:0] flight_next = flight + {5'd0, emit} - {5'd0, retire};
    wire       drained = (flight == {5'd0, retire}) & !emit;
    wire       discard_next = head_reset | (discard & !drained);

    // px_ready for the next cycle
    wire hold = (accept & ((state == MEMORY) | ((state == HEADER) & (packet_type == TYPE_STATUS)))) | (emit & (LANES == 4));
    wire config_free = !command_status & !command_data & !config_busy;
    reg  ready_state;

    always @(*) begin
        case (state_next)
            HEADER:  ready_state = drained & config_free;
            LINES:   ready_state = drop_line_next | room_ahead;
            BLANK:   ready_state = 1'b0;
            default: ready_state = 1'b1;
        endcase
    end

    wire ready_next = ready_state & !hold & fifo_run & !head_reset & !discard_next;
    wire quiet = drained & !status_next & !data_next & !config_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RESYNC;
            px_ready <= 1'b0;
            beat_valid <= 1'b0;
            flight <= 6'd0;
            discard <= 1'b0;
            command_register <= 1'b0;
            command_memory <= 1'b0;
            command_data <= 1'b0;
            command_status <= 1'b0;
            error_frame <= 1'b0;
            error_type <= 1'b0;
            error_head <= 1'b0;
            head_reset_held <= 1'b1;
            st_idle <= 1'b0;
            st_band <= 1'b0;
        end else begin
            state <= state_next;
            px_ready <= ready_next;
            beat_valid <= emit;
            flight <= flight_next;
            discard <= discard_next;
            command_register <= register_next;
            command_memory <= memory_next;
            command_data <= data_next;
            command_status <= status_next;
            error_frame <= frame_next;
            error_type <= type_next;
            // only a head reset that begins after the core reset counts
            error_head <= head_reset & !head_reset_held;
            head_reset_held <= head_reset;
            st_idle <= ((state_next == HEADER) | (state_next == RESYNC)) & quiet;
            if (accept & px_last)
                st_band <= 1'b0;
            else if (start_lines)
                st_band <= 1'b1;
        end
    end

    always @(posedge clk) begin
        drop_line <= drop_line_next;
        command_data_last <= count == 16'd0;
    end

    // counters and the beat register
    wire count_clock;
    wire line_clock;
    wire data_clock;

    ndc_clock_gate u_count_gate (
        .clk     (clk),
        .en      (count_enable),
        .test_en (test_en),
        .gclk    (count_clock)
    );

    ndc_clock_gate u_line_gate (
        .clk     (clk),
        .en      (advance | start_lines),
        .test_en (test_en),
        .gclk    (line_clock)
    );

    ndc_clock_gate u_data_gate (
        .clk     (clk),
        .en      (load_x),
        .test_en (test_en),
        .gclk    (data_clock)
    );

    always @(posedge count_clock) begin
        if (state != HEADER)
            count <= count - 16'd1;
        else if (packet_type == TYPE_LINES)
            count <= px_data[15:0];
        else
            count <= {8'd0, px_data[24:17]};
    end

    // the row register steps when a line begins, so it starts one below the header row
    always @(posedge line_clock) begin
        beat_addr <= next_addr;
        beat_blank <= state == BLANK;
        if (advance) begin
            beat_last <= line_end;
            beat_row <= beat_row + {4'd0, beat_last};
        end else begin
            beat_last <= 1'b1;
            beat_row <= px_data[20:16] - 5'd1;
        end
    end

    always @(posedge data_clock)
        beat_x <= px_data;

endmodule
