module ndc_wave_stage (
    input  wire         clk,
    input  wire [128:0] d,
    output reg  [128:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
