`timescale 1ns/1ps
module eolienne_ndc_smoke_harness #(
    parameter int LANES = 8
) (
    output logic done,
    output int   passed,
    output int   failed
);

    localparam int LINE_BEATS = 16;
    localparam int LINE_WORDS = LINE_BEATS / 2;
    localparam int FAILED_COLUMN = 11;
    localparam logic [15:0] SPLIT_ONE = 16'h0880;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         hrst_n = 1'b1;
    logic         px_valid = 1'b0;
    logic         px_last = 1'b0;
    logic [63:0]  px_data = 64'd0;
    wire          px_ready;
    logic [128:0] wf_in = 129'd0;
    wire  [128:0] wf_out;
    wire          hd_valid;
    wire          hd_last;
    wire  [31:0]  hd_data;
    logic         hd_ready = 1'b0;
    wire          st_idle;
    wire          st_band;
    wire          st_err_frame;
    wire          st_err_type;
    wire          st_err_range;
    wire          st_err_head;
    wire          st_head_line;
    wire          st_fifo_empty;
    wire  [7:0]   scan_out;

    eolienne_ndc #(
        .LANES (LANES)
    ) dut (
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

    always #6.0605 clk = ~clk;
    always #10 hclk = ~hclk;

    initial begin
        done = 1'b0;
        passed = 0;
        failed = 0;
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL lanes=%0d t=%0t: %s", LANES, $time, what);
        end
    endtask

    // reference, the processing steps for one curve and one failed column
    function automatic int lane_value(input int x);
        int knot [0:4];
        int position;
        int segment;
        int fraction;
        int curve;
        knot[0] = 0;
        knot[1] = 85;
        knot[2] = 170;
        knot[3] = 255;
        knot[4] = 255;
        position = (771 * x + 128) >> 8;
        segment = position >> 8;
        fraction = position & 255;
        curve = 4 * knot[segment] + ((knot[segment + 1] - knot[segment]) * fraction) / 64;
        return curve + (curve >> 8);
    endfunction

    function automatic int contone(input int line_id, input int column);
        return (column * 37 + line_id * 101 + 13) & 255;
    endfunction

    function automatic int column_value(input int line_id, input int column, input int blank_from, input bit split_on);
        if (column < 0 || column >= 8 * LINE_BEATS)
            return 0;
        if (column / 8 >= blank_from)
            return 0;
        return lane_value(contone(line_id, column));
    endfunction

    function automatic int column_level(input int line_id, input int column, input int blank_from, input bit split_on);
        int sum;
        int y;
        int offset;
        if (column == FAILED_COLUMN || column / 8 >= blank_from)
            return 0;
        sum = 0;
        offset = column - FAILED_COLUMN;
        if (split_on && offset == -1)
            sum = column_value(line_id, FAILED_COLUMN, blank_from, split_on) * SPLIT_ONE[7:4];
        if (split_on && offset == 1)
            sum = column_value(line_id, FAILED_COLUMN, blank_from, split_on) * SPLIT_ONE[11:8];
        y = column_value(line_id, column, blank_from, split_on) + ((64 * sum) >> 10);
        if (y > 1023)
            y = 1023;
        return (3 * y + 4 * 128 + 3) >> 10;
    endfunction

    function automatic logic [31:0] line_word(input int line_id, input int word, input int blank_from, input bit split_on);
        logic [31:0] value;
        for (int j = 0; j < 16; j++)
            value[2 * j +: 2] = 2'(column_level(line_id, 16 * word + j, blank_from, split_on));
        return value;
    endfunction

    // head drive, takes words while allowed and inside its budget
    logic [31:0] got_data [$];
    bit          got_last [$];
    bit          head_enable = 1'b0;
    int          head_budget = 1 << 30;
    int          head_pattern = 0;

    always @(posedge hclk) begin
        if (hd_valid && hd_ready) begin
            got_data.push_back(hd_data);
            got_last.push_back(hd_last);
            head_budget <= head_budget - 1;
        end
        head_pattern <= head_pattern + 1;
        hd_ready <= head_enable && (head_budget > (hd_valid && hd_ready ? 1 : 0)) && (head_pattern % 5 != 3);
    end

    // waveform bus passes in two cycles
    logic [128:0] wave_history [0:1];
    int           wave_errors = 0;
    int           wave_cycles = 0;

    always @(posedge clk) begin
        if (wave_cycles >= 2 && wf_out !== wave_history[1])
            wave_errors <= wave_errors + 1;
        wave_history[1] <= wave_history[0];
        wave_history[0] <= wf_in;
        wf_in <= {$urandom, $urandom, $urandom, $urandom, 1'($urandom)};
        wave_cycles <= wave_cycles + 1;
    end

    // px_ready watch during a core reset
    bit watch_ready = 1'b0;
    int ready_while_reset = 0;

    always @(posedge clk)
        if (watch_ready && px_ready)
            ready_while_reset <= ready_while_reset + 1;

    // stream source
    bit abort = 1'b0;
    int beats_taken = 0;
    int line_sending = -1;

    // stimulus changes only while clk is low, px_ready is looked at there too
    task automatic send(input logic [63:0] data, input bit last);
        if (clk)
            @(negedge clk);
        px_data = data;
        px_last = last;
        px_valid = 1'b1;
        forever begin
            if (abort)
                break;
            if (px_ready) begin
                @(posedge clk);
                beats_taken++;
                @(negedge clk);
                break;
            end
            @(negedge clk);
        end
        px_valid = 1'b0;
    endtask

    task automatic send_null();
        send(64'd0, 1'b1);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        send({4'h2, 20'd0, address, value}, 1'b1);
    endtask

    task automatic write_memory(input logic [3:0] code, input int count, input logic [31:0] word);
        logic [63:0] header;
        int beats;
        header = 64'd0;
        header[63:60] = 4'h3;
        header[35:32] = code;
        header[24:16] = 9'(count - 1);
        beats = (count + 1) / 2;
        send(header, 1'b0);
        for (int k = 0; k < beats; k++)
            send({word, word}, k == beats - 1);
    endtask

    task automatic send_lines(input int first_id, input int lines, input int cut_beat);
        logic [63:0] header;
        logic [63:0] data;
        header = 64'd0;
        header[63:60] = 4'h1;
        header[20:16] = 5'd5;
        header[15:0] = 16'(lines - 1);
        send(header, 1'b0);
        for (int line = 0; line < lines; line++) begin
            line_sending = first_id + line;
            for (int beat = 0; beat < LINE_BEATS; beat++) begin
                for (int i = 0; i < 8; i++)
                    data[8 * i +: 8] = 8'(contone(first_id + line, 8 * beat + i));
                send(data, (line == lines - 1 && beat == LINE_BEATS - 1) || beat == cut_beat);
                if (abort || beat == cut_beat)
                    return;
            end
        end
    endtask

    task automatic configure();
        send_null();
        write_register(8'h00, LINE_BEATS);
        write_register(8'h09, {16'd0, SPLIT_ONE});
    endtask

    task automatic wait_words(input int count, input int limit);
        int cycles = 0;
        while (got_data.size() < count && cycles < limit) begin
            @(posedge hclk);
            cycles++;
        end
    endtask

    task automatic wait_idle(input int limit);
        int cycles = 0;
        repeat (2) @(negedge clk);
        while (!st_idle && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
    endtask

    // compare received lines with the expected line ids, from a position in the record
    task automatic check_lines(input int from, input int ids [$], input int blank_from, input bit split_on, input string what);
        int position = from;
        bit good = 1'b1;
        foreach (ids[n]) begin
            for (int w = 0; w < LINE_WORDS; w++) begin
                if (position >= got_data.size()) begin
                    good = 1'b0;
                end else begin
                    logic [31:0] expected = line_word(ids[n], w, n == ids.size() - 1 ? blank_from : LINE_BEATS, split_on);
                    if ($test$plusargs("wrong") && n == 0 && w == 0)
                        expected = ~expected;
                    if (got_data[position] !== expected || got_last[position] !== (w == LINE_WORDS - 1)) begin
                        good = 1'b0;
                        $display("  line %0d word %0d: got %h last %0d, expected %h", ids[n], w, got_data[position], got_last[position], expected);
                    end
                end
                position++;
            end
        end
        check(good && position == got_data.size(), what);
    endtask

    int mark;
    int released_at;
    int ids [$];
    int first_after;
    bit zero_seen;
    bit cut_good;

    initial begin
        // power-on reset, both sides; the reset synchronizers first release so that
        // their outputs fall on the assertion, as two-state flops start at zero
        repeat (4) @(posedge hclk);
        rst_n <= 1'b0;
        hrst_n <= 1'b0;
        repeat (20) @(posedge clk);
        watch_ready = 1'b1;
        rst_n <= 1'b1;
        hrst_n <= 1'b1;
        repeat (2) @(posedge clk);
        watch_ready = 1'b0;
        check(ready_while_reset == 0, "px_ready low through power-on reset and two edges after release");

        // hand values of the curve and the level rule
        check(lane_value(0) == 0 && lane_value(64) == 257 && lane_value(128) == 514 && lane_value(255) == 1023, "reference curve against hand values");
        check(((3 * 514 + 515) >> 10) == 2, "reference level against a hand value");

        // configuration and memories
        configure();
        for (int lane = 0; lane < 8; lane++)
            write_memory(4'(lane), LINE_BEATS, 32'hFFAA5500);
        write_memory(4'd8, LINE_BEATS, 32'd0);
        write_memory(4'd9, 256, 32'h80808080);
        send({4'h4, 40'd0, 4'd3, 4'd0, 12'(FAILED_COLUMN)}, 1'b1);
        wait_idle(100);
        check(!st_err_frame && !st_err_type && !st_err_range && !st_err_head, "no error after configuration");
        check(st_idle && st_fifo_empty && !st_band, "idle after configuration");

        // two whole lines, then one cut after beat 5
        head_enable = 1'b1;
        mark = got_data.size();
        fork
            send_lines(0, 2, -1);
            begin
                repeat (12) @(posedge clk);
                check(st_band, "st_band high inside a Lines packet");
            end
        join
        send_lines(2, 1, 5);
        wait_words(mark + 3 * LINE_WORDS, 2000);
        wait_idle(200);
        ids = {0, 1, 2};
        check_lines(mark, ids, 6, 1'b1, "three lines, the last completed with blank beats");
        check(st_err_frame && !st_err_type && !st_err_range && !st_err_head, "frame error after a cut line");
        write_register(8'h10, 32'h1);
        wait_idle(50);
        check(!st_err_frame, "frame error cleared");

        // core reset while the head drive is inside a line
        mark = got_data.size();
        head_budget = 3;
        fork
            send_lines(10, 4, -1);
        join_none
        repeat (300) @(posedge clk);
        check(hd_valid && got_data.size() == mark + 3 && st_head_line, "head drive took three words of line 10 and is offered the fourth");
        abort = 1'b1;
        rst_n <= 1'b0;
        ready_while_reset = 0;
        watch_ready = 1'b1;
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        watch_ready = 1'b0;
        check(ready_while_reset == 0, "px_ready low through a core reset and two edges after release");
        px_valid = 1'b0;
        abort = 1'b0;
        released_at = got_data.size();
        head_budget = 1 << 30;
        wait_words(mark + LINE_WORDS, 2000);
        repeat (20) @(posedge clk);
        check(got_data.size() == mark + LINE_WORDS && got_last[mark + LINE_WORDS - 1] && !st_head_line, "line 10 completed to hd_last");
        cut_good = 1'b1;
        zero_seen = 1'b0;
        for (int w = 0; w < LINE_WORDS && mark + w < got_data.size(); w++) begin
            if (w < 4) begin
                if (got_data[mark + w] !== line_word(10, w, LINE_BEATS, 1'b1))
                    cut_good = 1'b0;
            end else if (got_data[mark + w] === 32'd0) begin
                zero_seen = 1'b1;
            end else if (zero_seen || got_data[mark + w] !== line_word(10, w, LINE_BEATS, 1'b1)) begin
                cut_good = 1'b0;
            end
            if (got_last[mark + w] !== (w == LINE_WORDS - 1))
                cut_good = 1'b0;
        end
        if (!cut_good)
            for (int w = 0; w < LINE_WORDS && mark + w < got_data.size(); w++)
                $display("  line 10 word %0d: got %h last %0d, expected %h", w, got_data[mark + w], got_last[mark + w], line_word(10, w, LINE_BEATS, 1'b1));
        check(cut_good, "line 10 words are real up to the offered one, then real or level 0, no stale word");
        check(!st_err_frame && !st_err_head, "errors cleared by the core reset");

        // registers are back at reset values, memories are kept
        mark = got_data.size();
        configure();
        send_lines(20, 1, -1);
        wait_words(mark + LINE_WORDS, 2000);
        repeat (50) @(posedge hclk);
        ids = {20};
        check_lines(mark, ids, LINE_BEATS, 1'b1, "first line after the core reset, from kept memories");

        // head reset in the middle of a packet
        mark = got_data.size();
        beats_taken = 0;
        fork
            send_lines(30, 6, -1);
            begin
                wait (beats_taken == 2 * LINE_BEATS + 5);
                first_after = line_sending;
                hrst_n <= 1'b0;
                repeat (2) @(posedge hclk);
                check(!hd_valid, "hd_valid falls under the head reset");
                repeat (10) @(posedge hclk);
                hrst_n <= 1'b1;
                released_at = got_data.size();
            end
        join
        wait_idle(2000);
        repeat (100) @(posedge hclk);
        check(st_err_head, "head reset sets st_err_head");
        ids = {};
        for (int id = first_after + 1; id < 36; id++)
            ids.push_back(id);
        check_lines(released_at, ids, LINE_BEATS, 1'b1, "whole lines after the head reset, rest of the cut line dropped");

        write_register(8'h10, 32'hF);
        wait_idle(50);
        repeat (4) @(posedge clk);
        check(!st_err_frame && !st_err_type && !st_err_range && !st_err_head, "errors cleared");
        check(st_idle && st_fifo_empty && !st_head_line, "idle at the end");
        check(wave_errors == 0 && wave_cycles > 100, "waveform bus delayed by two cycles");
        done = 1'b1;
    end

endmodule

module eolienne_ndc_smoke_tb;

    logic done_eight;
    logic done_four;
    int   passed_eight;
    int   passed_four;
    int   failed_eight;
    int   failed_four;

    eolienne_ndc_smoke_harness #(.LANES(8)) u_eight (
        .done   (done_eight),
        .passed (passed_eight),
        .failed (failed_eight)
    );

    eolienne_ndc_smoke_harness #(.LANES(4)) u_four (
        .done   (done_four),
        .passed (passed_four),
        .failed (failed_four)
    );

    initial begin
        fork
            wait (done_eight && done_four);
            #2ms;
        join_any
        if (!(done_eight && done_four))
            $display("FAIL: time-out, eight lanes done %0d, four lanes done %0d", done_eight, done_four);
        $display("%0d passed, %0d failed", passed_eight + passed_four, failed_eight + failed_four + !(done_eight && done_four));
        if (failed_eight + failed_four != 0 || !(done_eight && done_four))
            $fatal(1, "smoke test failed");
        $finish;
    end

endmodule
