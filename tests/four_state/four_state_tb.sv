`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_PERIOD = 12.121;
    localparam real HCLK_PERIOD = 20.0;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int HEAD_RESET_CYCLES = 8;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n;
    logic         hrst_n;
    logic         px_valid = 1'b0;
    logic         px_last = 1'b0;
    logic [63:0]  px_data = 64'd0;
    logic [128:0] wf_in = 'x;
    logic         hd_ready = 1'b1;

    wire          px_ready;
    wire [128:0]  wf_out;
    wire          hd_valid;
    wire          hd_last;
    wire [31:0]   hd_data;
    wire          st_idle;
    wire          st_band;
    wire          st_err_frame;
    wire          st_err_type;
    wire          st_err_range;
    wire          st_err_head;
    wire          st_head_line;
    wire          st_fifo_empty;
    wire [7:0]    scan_out;

    eolienne_ndc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .px_valid      (px_valid),
        .px_last       (px_last),
        .px_data       (px_data),
        .px_ready      (px_ready),
        .wf_in         (wf_in),
        .wf_out        (wf_out),
        .hclk          (hclk),
        .hrst_n        (hrst_n),
        .hd_valid      (hd_valid),
        .hd_last       (hd_last),
        .hd_data       (hd_data),
        .hd_ready      (hd_ready),
        .st_idle       (st_idle),
        .st_band       (st_band),
        .st_err_frame  (st_err_frame),
        .st_err_type   (st_err_type),
        .st_err_range  (st_err_range),
        .st_err_head   (st_err_head),
        .st_head_line  (st_head_line),
        .st_fifo_empty (st_fifo_empty),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // outputs watched from the release on
    localparam int CORE_SIGNALS = 11;
    localparam int HEAD_SIGNALS = 2;
    localparam int SIGNALS = CORE_SIGNALS + HEAD_SIGNALS;
    string signal_name [SIGNALS] = '{"px_ready", "st_idle", "st_band", "st_err_frame", "st_err_type",
                                     "st_err_range", "st_err_head", "st_head_line", "st_fifo_empty",
                                     "scan_out", "wf_out", "hd_valid", "hd_last"};
    int unknown [SIGNALS];
    int checked [SIGNALS];
    realtime first_unknown [SIGNALS];

    bit released = 1'b0;
    int core_cycles = 0;
    int head_cycles = 0;
    int wave_cycles = 0;
    int failures = 0;
    int words = 0;
    int last_words = 0;
    int unknown_words = 0;
    logic [128:0] wave_history [2];

    task automatic note(input int index, input logic value_known);
        checked[index]++;
        if (!value_known) begin
            if (unknown[index] == 0)
                first_unknown[index] = $realtime;
            unknown[index]++;
        end
    endtask

    always @(negedge clk) if (released) begin
        core_cycles++;
        note(0, !$isunknown(px_ready));
        note(1, !$isunknown(st_idle));
        note(2, !$isunknown(st_band));
        note(3, !$isunknown(st_err_frame));
        note(4, !$isunknown(st_err_type));
        note(5, !$isunknown(st_err_range));
        note(6, !$isunknown(st_err_head));
        note(7, !$isunknown(st_head_line));
        note(8, !$isunknown(st_fifo_empty));
        note(9, !$isunknown(scan_out));
        if (wave_cycles >= 3)
            note(10, !$isunknown(wf_out) && wf_out === wave_history[1]);
    end

    // waveform bus: a new word every cycle from the release on
    always @(posedge clk) if (released) begin
        wave_history[1] <= wave_history[0];
        wave_history[0] <= wf_in;
        wave_cycles <= wave_cycles + 1;
        wf_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end

    always @(negedge hclk) if (released) begin
        head_cycles++;
        note(11, !$isunknown(hd_valid));
        note(12, !$isunknown(hd_last));
    end

    // words taken by the head drive
    always @(posedge hclk) if (released && hd_valid === 1'b1 && hd_ready) begin
        words++;
        last_words += hd_last === 1'b1;
        unknown_words += $isunknown(hd_data);
    end

    task automatic verdict(input bit ok, input string item, input string detail);
        $display("%s %s: %s", ok ? "PASS" : "FAIL", item, detail);
        failures += !ok;
    endtask

    // one beat, held until taken
    task automatic send(input logic [63:0] data, input bit last);
        @(negedge clk);
        px_valid = 1'b1;
        px_data = data;
        px_last = last;
        while (px_ready !== 1'b1)
            @(negedge clk);
        @(negedge clk);
        px_valid = 1'b0;
        px_last = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        send({4'd2, 20'd0, address, value}, 1'b1);
    endtask

    task automatic write_memory(input logic [3:0] memory, input logic [31:0] word0, input logic [31:0] word1);
        send({4'd3, 24'd0, memory, 7'd0, 9'd1, 7'd0, 9'd0}, 1'b0);
        send({word1, word0}, 1'b1);
    endtask

    initial begin
        int core_edges;
        int head_edges;
        logic first_ready;
        logic first_valid;

        $timeformat(-9, 1, " ns", 0);

        // Both resets fall from unknown, so that every asynchronous reset sees an edge before the
        // first clock edge, and stay low for at least 16 clk and 8 hclk cycles.
        #1;
        rst_n = 1'b0;
        hrst_n = 1'b0;
        core_edges = 0;
        head_edges = 0;
        fork
            while (core_edges < CORE_RESET_CYCLES) begin
                @(posedge clk);
                core_edges++;
            end
            while (head_edges < HEAD_RESET_CYCLES) begin
                @(posedge hclk);
                head_edges++;
            end
        join
        @(negedge clk);
        #1.3;
        rst_n = 1'b1;
        hrst_n = 1'b1;
        released = 1'b1;
        $display("resets released at %0t after %0d clk and %0d hclk edges", $realtime, core_edges, head_edges);

        fork
            begin
                @(posedge clk);
                #1;
                first_ready = px_ready;
            end
            begin
                @(posedge hclk);
                #1;
                first_valid = hd_valid;
            end
        join
        verdict(first_ready === 1'b0, "px_ready after release", $sformatf("%b in the first clk cycle", first_ready));
        verdict(first_valid === 1'b0, "hd_valid after release", $sformatf("%b in the first hclk cycle", first_valid));

        // a null packet, then a line of two beats with every word that it reads written
        repeat (20) @(negedge clk);
        send(64'd0, 1'b1);
        write_register(8'h00, 32'd2);
        for (int lane = 0; lane < 8; lane++)
            write_memory(lane[3:0], 32'h40_30_20_10, 32'hf0_c0_80_40);
        write_memory(4'd8, 32'd0, 32'd0);
        send({4'd3, 24'd0, 4'd9, 7'd0, 9'd7, 7'd0, 9'd0}, 1'b0);
        for (int beat = 0; beat < 4; beat++)
            send({32'h80_60_40_20, 32'h70_50_30_10}, beat == 3);
        send({4'd1, 39'd0, 5'd0, 16'd0}, 1'b0);
        send(64'h0123_4567_89ab_cdef, 1'b0);
        send(64'hfedc_ba98_7654_3210, 1'b1);

        // errors raised and cleared
        write_register(8'h7f, 32'd0);
        send({4'd9, 60'd0}, 1'b1);
        write_register(8'h10, 32'hf);
        repeat (60) @(negedge clk);

        for (int index = 0; index < SIGNALS; index++)
            verdict(checked[index] > 0 && unknown[index] == 0, signal_name[index],
                    unknown[index] == 0 ? $sformatf("known in %0d cycles", checked[index])
                                        : $sformatf("%s in %0d of %0d cycles, first at %0t",
                                                    index == 10 ? "X, Z or not wf_in of two cycles before" : "X or Z",
                                                    unknown[index], checked[index], first_unknown[index]));
        verdict(words == 1 && last_words == 1, "head words", $sformatf("%0d taken, %0d with hd_last, %0d with X in hd_data",
                                                                        words, last_words, unknown_words));
        $display("%0d clk and %0d hclk cycles after the release", core_cycles, head_cycles);
        $display("four-state done, %0d failed", failures);
        $finish;
    end

    initial begin
        #50us;
        $display("FAIL watchdog: run not finished at %0t", $realtime);
        $finish;
    end

endmodule
