module ndc_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cs0,
    input  wire        we0,
    input  wire [7:0]  addr0,
    input  wire [31:0] wdata0,
    output reg  [31:0] rdata0,
    input  wire        cs1,
    input  wire [7:0]  addr1,
    output reg  [31:0] rdata1
);

    wire [31:0] dout0;
    wire [31:0] dout1;
    reg         read_pending0;
    reg         read_pending1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!cs0),
        .web0   (!we0),
        .wmask0 (4'hF),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (!cs1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending0 <= 1'b0;
            read_pending1 <= 1'b0;
        end else begin
            read_pending0 <= cs0 & !we0;
            read_pending1 <= cs1;
        end
    end

    // macro outputs settle after the falling edge
    always @(posedge clk) begin
        if (read_pending0)
            rdata0 <= dout0;
        if (read_pending1)
            rdata1 <= dout1;
    end

endmodule
