module ndc_model_test;
  import ndc_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void expect_equal(string name, longint got, longint expected);
    if (got == expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic logic [63:0] lines_header(int count, int row);
    return {4'd1, 39'd0, 5'(row), 16'(count - 1)};
  endfunction

  function automatic logic [63:0] register_header(int address, logic [31:0] value);
    return {4'd2, 20'd0, 8'(address), value};
  endfunction

  function automatic logic [63:0] memory_header(int code, int address, int count);
    return {4'd3, 24'd0, 4'(code), 7'd0, 9'(count - 1), 7'd0, 9'(address)};
  endfunction

  function automatic logic [63:0] status_header(int nozzle, int value);
    return {4'd4, 40'd0, 4'(value), 4'd0, 12'(nozzle)};
  endfunction

  // knots in bytes 0 to 3
  function automatic logic [31:0] knots(int k0, int k1, int k2, int k3);
    return {8'(k3), 8'(k2), 8'(k1), 8'(k0)};
  endfunction

  // flat memories: identity curves, no failed nozzle, zero thresholds
  task automatic load_flat(ndc_model model);
    model.accept(64'd0, 1);
    foreach (model.curve[lane, address]) model.curve[lane][address] = knots(0, 85, 170, 255);
    foreach (model.status[address]) model.status[address] = 32'd0;
    foreach (model.tile[address]) model.tile[address] = 32'd0;
  endtask

  task automatic send_line(ndc_model model, int beats, int contone);
    for (int b = 0; b < beats; b++) model.accept({8{8'(contone)}}, b == beats - 1);
  endtask

  initial begin
    ndc_model model;
    ndc_line line;

    // lane output, worked by hand
    expect_equal("v(0)", ndc_model::lane_output(0, knots(0, 85, 170, 255)), 0);
    expect_equal("v(1)", ndc_model::lane_output(1, knots(0, 85, 170, 255)), 3);
    expect_equal("v(85)", ndc_model::lane_output(85, knots(0, 85, 170, 255)), 341);
    expect_equal("v(128)", ndc_model::lane_output(128, knots(0, 85, 170, 255)), 514);
    expect_equal("v(255)", ndc_model::lane_output(255, knots(0, 85, 170, 255)), 1023);
    expect_equal("falling v(10)", ndc_model::lane_output(10, knots(200, 10, 0, 0)), 712);
    expect_equal("falling v(1)", ndc_model::lane_output(1, knots(1, 0, 0, 0)), 3);
    expect_equal("flat top v(255)", ndc_model::lane_output(255, knots(0, 0, 0, 200)), 803);

    // levels
    expect_equal("L(1023,0)", ndc_model::level(1023, 0), 3);
    expect_equal("L(1023,255)", ndc_model::level(1023, 255), 3);
    expect_equal("L(0,255)", ndc_model::level(0, 255), 0);
    expect_equal("L(341,0)", ndc_model::level(341, 0), 1);
    expect_equal("L(514,128)", ndc_model::level(514, 128), 2);
    expect_equal("L(340,0)", ndc_model::level(340, 0), 0);

    // neighbour window: column 5 failed, weights 1 2 3 4 from SPLIT1
    model = new();
    load_flat(model);
    model.accept(register_header(8'h00, 2), 1);
    model.accept(register_header(8'h09, 32'hffff_4321), 1);
    model.accept(status_header(5, 4'b0011), 1);
    model.accept(lines_header(1, 0), 0);
    send_line(model, 2, 128);
    expect_equal("line count", model.lines.size(), 1);
    expect_equal("y(3)", model.window[3], 546);
    expect_equal("y(4)", model.window[4], 578);
    expect_equal("y(5)", model.window[5], 0);
    expect_equal("y(6)", model.window[6], 610);
    expect_equal("y(7)", model.window[7], 642);
    expect_equal("y(8)", model.window[8], 514);
    line = model.lines.pop_front();
    // levels 1 except column 5 at 0
    expect_equal("word 0", line.words[0], 32'h5555_5155);
    expect_equal("words", line.words.size(), 1);

    // line edge: column 15 failed with all weight outward, column 16 outside
    model.accept(status_header(5, 0), 1);
    model.accept(status_header(15, 4'b0101), 1);
    model.accept(status_header(16, 4'b0101), 1);
    model.accept(register_header(8'h0a, 32'hf0f0), 1);
    model.accept(register_header(8'h01, 255), 1);
    model.accept(lines_header(1, 0), 0);
    send_line(model, 2, 255);
    expect_equal("y(13)", model.window[13], 1023);
    expect_equal("y(14)", model.window[14], 1023);
    expect_equal("y(15)", model.window[15], 0);
    line = model.lines.pop_front();
    expect_equal("edge word", line.words[0], 32'h3fff_ffff);
    // column 16 is failed but outside the line, so column 14 gets nothing
    model.accept(register_header(8'h0a, 32'h0f0f), 1);
    model.accept(register_header(8'h01, 64), 1);
    model.accept(lines_header(1, 0), 0);
    send_line(model, 2, 100);
    expect_equal("v(100)", ndc_model::lane_output(100, knots(0, 85, 170, 255)), 400);
    expect_equal("y(14) masked", model.window[14], 400);
    expect_equal("y(13) from 15", model.window[13], 775);
    void'(model.lines.pop_front());
    model.accept(status_header(15, 0), 1);

    // threshold tile row and column
    model.tile[8*3+1] = 32'h00ff_0000;
    model.accept(lines_header(2, 2), 0);
    for (int b = 0; b < 4; b++) model.accept({8{8'd128}}, b == 3);
    line = model.lines.pop_front();
    expect_equal("row 2 word", line.words[0], 32'h5555_5555);
    line = model.lines.pop_front();
    // column 6 meets threshold 255: (1542 + 1020 + 3) >> 10 = 2
    expect_equal("row 3 word", line.words[0], 32'h5555_6555);

    // framing
    model = new();
    load_flat(model);
    model.accept(register_header(8'h00, 4), 1);
    model.accept(lines_header(3, 0), 1);
    expect_equal("header last frame", model.err_frame, 1);
    expect_equal("header last lines", model.lines.size(), 0);
    model.accept(register_header(8'h10, 1), 1);
    expect_equal("clear frame", model.err_frame, 0);
    model.accept(lines_header(3, 0), 0);
    model.accept({8{8'd255}}, 0);
    model.accept({8{8'd255}}, 1);
    expect_equal("early blanks", model.blank_beats, 2);
    line = model.lines.pop_front();
    expect_equal("early word 0", line.words[0], 32'hffff_ffff);
    expect_equal("early word 1", line.words[1], 32'h0);
    expect_equal("early frame", model.err_frame, 1);
    model.accept(register_header(8'h10, 1), 1);
    model.accept(lines_header(3, 0), 0);
    send_line(model, 4, 255);
    expect_equal("line end frame", model.err_frame, 1);
    expect_equal("line end lines", model.lines.size(), 1);
    expect_equal("line end state", model.state, PARSE_HEADER);
    void'(model.lines.pop_front());
    model.accept(register_header(8'h10, 1), 1);
    model.accept(lines_header(1, 0), 0);
    for (int b = 0; b < 4; b++) model.accept({8{8'd255}}, 0);
    expect_equal("missing last state", model.state, PARSE_DROP);
    model.accept(lines_header(1, 0), 0);
    model.accept(64'd7, 1);
    expect_equal("missing last lines", model.lines.size(), 1);
    expect_equal("missing last frame", model.err_frame, 1);
    void'(model.lines.pop_front());
    model.accept(register_header(8'h10, 32'hf), 1);
    model.accept({4'd7, 60'd0}, 0);
    model.accept(64'd0, 1);
    expect_equal("unknown type", model.err_type, 1);
    expect_equal("unknown frame", model.err_frame, 0);
    model.accept(register_header(8'h00, 3), 1);
    model.accept(register_header(8'h00, 514), 1);
    model.accept(register_header(8'h00, 0), 1);
    expect_equal("bad beats range", model.err_range, 1);
    expect_equal("bad beats kept", model.line_beats, 4);
    model.accept(register_header(8'h10, 32'hf), 1);
    model.accept(register_header(8'h02, 3), 1);
    expect_equal("bad address", model.err_range, 1);
    model.accept(register_header(8'h10, 32'hf), 1);
    model.accept(64'h0, 0);
    model.accept(64'h0, 0);
    model.accept(64'h0, 1);
    expect_equal("long null", model.err_frame | model.err_type | model.err_range, 0);

    // memory writes
    model.accept(memory_header(9, 254, 5), 0);
    model.accept({32'h2, 32'h1}, 0);
    model.accept({32'h4, 32'h3}, 0);
    model.accept({32'h6, 32'h5}, 1);
    expect_equal("tile 254", model.tile[254], 1);
    expect_equal("tile 255", model.tile[255], 2);
    expect_equal("tile 0 kept", model.tile[0], 0);
    expect_equal("past end", model.err_range, 1);
    expect_equal("past end frame", model.err_frame, 0);
    model.accept(register_header(8'h10, 32'hf), 1);
    model.accept(memory_header(3, 10, 3), 0);
    model.accept({32'h22, 32'h11}, 0);
    model.accept({32'h44, 32'h33}, 0);
    model.accept(64'h55, 1);
    expect_equal("curve 10", model.curve[3][10], 32'h11);
    expect_equal("curve 12", model.curve[3][12], 32'h33);
    expect_equal("odd count", model.curve[3][13], knots(0, 85, 170, 255));
    expect_equal("extra beat frame", model.err_frame, 1);
    model.accept(register_header(8'h10, 32'hf), 1);
    model.accept(memory_header(8, 20, 6), 0);
    model.accept({32'h77, 32'h66}, 1);
    expect_equal("short write", model.status[21], 32'h77);
    expect_equal("short write rest", model.status[22], 0);
    expect_equal("short frame", model.err_frame, 1);
    model.accept(register_header(8'h10, 32'hf), 1);
    model.accept(memory_header(12, 0, 2), 0);
    model.accept({32'h99, 32'h88}, 1);
    expect_equal("bad code", model.err_range, 1);

    // status read-modify-write
    model.status[40] = 32'h8765_4321;
    model.accept(status_header(8*40+2, 4'ha), 1);
    model.accept(status_header(8*40+7, 4'h1), 1);
    expect_equal("status update", model.status[40], 32'h1765_4a21);

    // reset rules
    model.accept(register_header(8'h01, 7), 1);
    model.reset_core();
    expect_equal("gain reset", model.gain, 64);
    expect_equal("beats reset", model.line_beats, 512);
    expect_equal("memory kept", model.status[40], 32'h1765_4a21);
    model.accept(lines_header(1, 0), 0);
    model.accept(64'd0, 1);
    expect_equal("resync", model.lines.size(), 0);
    expect_equal("resync error", model.err_frame, 0);
    model.reset_head(1);
    expect_equal("head flag", model.err_head, 1);
    model.reset_core();
    model.reset_head(0);
    expect_equal("head flag in core reset", model.err_head, 0);

    // range errors come only from words received
    model.accept(64'd0, 1);
    model.accept(memory_header(9, 254, 6), 0);
    model.accept({32'h2, 32'h1}, 1);
    expect_equal("cut before the end", model.err_range, 0);
    expect_equal("cut before the end frame", model.err_frame, 1);
    model.accept(memory_header(12, 0, 4), 1);
    expect_equal("bad code, no words", model.err_range, 0);
    model.accept(memory_header(8, 511, 4), 0);
    model.accept({32'h4, 32'h3}, 1);
    expect_equal("word past the end received", model.err_range, 1);
    expect_equal("last word kept", model.status[511], 3);

    // band open until px_last
    model.accept(register_header(8'h00, 2), 1);
    model.accept(lines_header(1, 0), 0);
    expect_equal("band open", model.band_open(), 1);
    model.accept(64'd0, 0);
    model.accept(64'd0, 0);
    expect_equal("band open while dropping", model.band_open(), 1);
    expect_equal("missing last", model.err_frame, 1);
    model.accept(64'd0, 1);
    expect_equal("band closed", model.band_open(), 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("MODEL TEST PASS");
    else $display("MODEL TEST FAIL");
    $finish;
  end
endmodule
