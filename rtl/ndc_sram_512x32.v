module ndc_sram_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cs,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    wire [31:0] dout;
    reg         read_pending;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (!cs),
        .web0   (!we),
        .wmask0 (4'hF),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= cs & !we;
    end

    // macro output settles after the falling edge
    always @(posedge clk) begin
        if (read_pending)
            rdata <= dout;
    end

endmodule
