module ndc_lane #(
    parameter COLS = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_en,
    input  wire                 in_valid,
    input  wire [8:0]           in_addr,
    input  wire [8*COLS-1:0]    in_x,
    input  wire [COLS-1:0]      wr_en,
    input  wire [8:0]           wr_addr,
    input  wire [31:0]          wr_data,
    output wire [10*COLS-1:0]   out_v
);

    wire [32*COLS-1:0] word;

    genvar k;
    generate
        for (k = 0; k < COLS; k = k + 1) begin : gen_col
            ndc_sram_512x32 u_curve_sram (
                .clk   (clk),
                .rst_n (rst_n),
                .cs    (in_valid | wr_en[k]),
                .we    (wr_en[k]),
                .addr  (wr_en[k] ? wr_addr : in_addr),
                .wdata (wr_data),
                .rdata (word[32*k +: 32])
            );
        end
    endgenerate

    // columns share one datapath, one cycle apart
    reg  valid1;
    reg  valid2;
    reg  valid3;
    reg  valid4;
    reg  column1;
    reg  column2;
    reg  column3;
    reg  column4;
    wire enter;
    wire follow;
    wire [7:0] x;
    wire [31:0] knots;

    generate
        if (COLS == 2) begin : gen_shared
            reg [7:0] x_second;
            wire      x_clk;

            ndc_clock_gate u_gate_x (
                .clk     (clk),
                .en      (in_valid),
                .test_en (test_en),
                .gclk    (x_clk)
            );

            always @(posedge x_clk)
                x_second <= in_x[15:8];

            assign follow = valid1 & !column1;
            assign x      = follow ? x_second : in_x[7:0];
            assign knots  = column2 ? word[63:32] : word[31:0];
        end else begin : gen_single
            assign follow = 1'b0;
            assign x      = in_x[7:0];
            assign knots  = word[31:0];
        end
    endgenerate

    assign enter = in_valid | follow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= enter;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    wire stage_clk;

    ndc_clock_gate u_gate_stage (
        .clk     (clk),
        .en      (enter | valid1 | valid2 | valid3),
        .test_en (test_en),
        .gclk    (stage_clk)
    );

    // knot position
    wire [17:0] position = {x, 9'd0} + {1'b0, x, 8'd0} + {9'd0, x, 1'b0} + {10'd0, x} + 18'd128;
    reg  [9:0]  t1;
    reg  [9:0]  t2;

    // segment, knots and difference
    wire [1:0] segment = t2[9:8];
    wire [39:0] knots_extended = {knots[31:24], knots};
    wire [7:0]  knot_low = knots[8*segment +: 8];
    wire [7:0]  knot_high = knots_extended[8*segment+8 +: 8];

    reg        [7:0] base3;
    reg signed [8:0] difference3;
    reg        [7:0] fraction3;

    // product
    wire signed [17:0] product = difference3 * $signed({1'b0, fraction3});
    reg         [7:0]  base4;
    reg         [9:0]  step4;

    always @(posedge stage_clk) begin
        column1     <= follow;
        column2     <= column1;
        column3     <= column2;
        column4     <= column3;
        t1          <= position[17:8];
        t2          <= t1;
        base3       <= knot_low;
        difference3 <= {1'b0, knot_high} - {1'b0, knot_low};
        fraction3   <= t2[7:0];
        base4       <= base3;
        step4       <= product[15:6];
    end

    // lane output
    wire [9:0] curve = {base4, 2'b00} + step4;
    wire [9:0] value = curve + {8'd0, curve[9:8]};

    generate
        for (k = 0; k < COLS; k = k + 1) begin : gen_out
            wire      out_clk;
            reg [9:0] held;

            ndc_clock_gate u_gate_out (
                .clk     (clk),
                .en      (valid4 & (column4 == k)),
                .test_en (test_en),
                .gclk    (out_clk)
            );

            always @(posedge out_clk)
                held <= value;

            assign out_v[10*k +: 10] = held;
        end
    endgenerate

endmodule
