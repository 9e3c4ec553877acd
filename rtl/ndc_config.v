module ndc_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mem_rst_n,
    input  wire        test_en,
    input  wire [63:0] command,
    input  wire        command_register,
    input  wire        command_memory,
    input  wire        command_data,
    input  wire        command_data_last,
    input  wire        command_status,
    input  wire        error_frame,
    input  wire        error_type,
    input  wire        error_head,
    input  wire        status_read,
    input  wire [8:0]  status_addr,
    output wire [31:0] status_word,
    output reg  [7:0]  line_words,
    output wire        window_we,
    output wire [7:0]  window_addr,
    output wire [31:0] window_data,
    output wire [7:0]  curve_we,
    output wire        tile_we,
    output wire [8:0]  write_addr,
    output wire [31:0] write_data,
    output reg         busy,
    output wire        active,
    output reg         st_err_frame,
    output reg         st_err_type,
    output reg         st_err_range,
    output reg         st_err_head
);

    // register writes
    wire [7:0] register_addr = command[39:32];
    wire [8:0] line_pairs = command[9:1];
    wire [7:0] line_words_written = line_pairs[7:0] - 8'd1;
    wire       split_addr = register_addr[7:3] == 5'd1;
    wire       line_addr = register_addr == 8'h00;
    wire       clear_addr = register_addr == 8'h10;
    wire       known_addr = line_addr | (register_addr == 8'h01) | split_addr | clear_addr;
    wire       line_valid = !command[0] & (line_pairs != 9'd0) & (!line_pairs[8] | (line_pairs[7:0] == 8'd0));
    wire       register_range = command_register & (!known_addr | line_addr & !line_valid);
    wire       error_clear = command_register & clear_addr;

    assign window_we = command_register & ((register_addr == 8'h01) | split_addr);
    assign window_addr = register_addr;
    assign window_data = command[31:0];

    wire line_clock;

    ndc_clock_gate u_line_gate (
        .clk     (clk),
        .en      (command_register & line_addr & line_valid),
        .test_en (test_en),
        .gclk    (line_clock)
    );

    // kept as beats per line over two, minus one
    always @(posedge line_clock or negedge rst_n) begin
        if (!rst_n)
            line_words <= 8'd255;
        else
            line_words <= line_words_written;
    end

    // memory writes and the status read-modify-write share one write port register set
    reg  [3:0]  memory_code;
    reg         odd_count;
    reg  [9:0]  address;
    reg  [31:0] data;
    reg         write_go;
    reg         high_pending;
    reg         merge;

    // only the page of the next word's address decides its range
    wire [1:0]  word_page = address[9:8] + {1'b0, write_go & (address[7:0] == 8'hFF)};
    wire        in_range = (memory_code <= 4'd8) ? !word_page[1] : (memory_code == 4'd9) & (word_page == 2'd0);
    wire        issue = command_data | high_pending;
    wire        memory_range = issue & !in_range;
    wire [31:0] merged;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin : gen_merge
            assign merged[4 * nibble +: 4] = (command[2:0] == nibble) ? command[19:16] : status_word[4 * nibble +: 4];
        end
    endgenerate

    wire select_clock;
    wire address_clock;
    wire data_clock;

    ndc_clock_gate u_select_gate (
        .clk     (clk),
        .en      (command_memory | command_status),
        .test_en (test_en),
        .gclk    (select_clock)
    );

    ndc_clock_gate u_address_gate (
        .clk     (clk),
        .en      (command_memory | command_status | write_go),
        .test_en (test_en),
        .gclk    (address_clock)
    );

    ndc_clock_gate u_data_gate (
        .clk     (clk),
        .en      (issue | merge),
        .test_en (test_en),
        .gclk    (data_clock)
    );

    // select, address and data have no reset, so a reset never disturbs a write in progress
    always @(posedge select_clock) begin
        memory_code <= command_status ? 4'd8 : command[35:32];
        odd_count <= !command[16];
    end

    always @(posedge address_clock) begin
        if (command_memory)
            address <= {1'b0, command[8:0]};
        else if (command_status)
            address <= {1'b0, command[11:3]};
        else
            address <= address + 10'd1;
    end

    always @(posedge data_clock) begin
        if (merge)
            data <= merged;
        else if (high_pending)
            data <= command[63:32];
        else
            data <= command[31:0];
    end

    always @(posedge clk) begin
        if (!mem_rst_n)
            write_go <= 1'b0;
        else
            write_go <= issue & in_range | merge;
    end

    genvar code;
    generate
        for (code = 0; code < 8; code = code + 1) begin : gen_curve
            assign curve_we[code] = write_go & (memory_code == code);
        end
    endgenerate

    assign tile_we = write_go & (memory_code == 4'd9);
    assign write_addr = address[8:0];
    assign write_data = data;

    // status memory, read by pixel beats and by status updates
    wire status_write = write_go & (memory_code == 4'd8);

    ndc_sram_512x32 u_status_sram (
        .clk   (clk),
        .rst_n (rst_n),
        .cs    (status_write | command_status | status_read),
        .we    (status_write),
        .addr  (status_write ? address[8:0] : (command_status ? command[11:3] : status_addr)),
        .wdata (data),
        .rdata (status_word)
    );

    assign active = command_status | command_data | busy | merge | high_pending | write_go;

    // sticky errors, a clear loses to an error raised in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            merge <= 1'b0;
            high_pending <= 1'b0;
            st_err_frame <= 1'b0;
            st_err_type <= 1'b0;
            st_err_range <= 1'b0;
            st_err_head <= 1'b0;
        end else begin
            busy <= command_status;
            merge <= busy;
            high_pending <= command_data & !(command_data_last & odd_count);
            st_err_frame <= error_frame | st_err_frame & !(error_clear & command[0]);
            st_err_type <= error_type | st_err_type & !(error_clear & command[1]);
            st_err_range <= register_range | memory_range | st_err_range & !(error_clear & command[2]);
            st_err_head <= error_head | st_err_head & !(error_clear & command[3]);
        end
    end

endmodule
