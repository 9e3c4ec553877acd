`timescale 1ns / 1ps

package ndc_bench_pkg;
  import ndc_model_pkg::*;

  typedef struct packed {
    logic last;
    logic [63:0] data;
  } beat_t;

  localparam int ContoneRandom = 0;
  localparam int ContoneConstant = 1;
  localparam int ContoneRamp = 2;

  localparam int CurveReal = 0;
  localparam int CurveIdentity = 1;
  localparam int CurveRandom = 2;

  localparam int TileRandom = 0;
  localparam int TileAllValues = 1;

  class ndc_report;
    static int errors = 0;
    static int limit = 5;

    static function void error(string message);
      errors++;
      $display("%t ERROR %s", $realtime, message);
      if (errors >= limit) begin
        $display("BENCH FAIL (%0d errors, stopped)", errors);
        $finish;
      end
    endfunction
  endclass

  // packets for the pixel stream, with noise in the header fields that are not used
  class ndc_stimulus;
    beat_t queue[$];

    function logic [31:0] random_word();
      return $urandom;
    endfunction

    function void push(logic [63:0] data, bit last);
      beat_t beat;
      beat.last = last;
      beat.data = data;
      queue.push_back(beat);
    endfunction

    function logic [63:0] lines_header(int count, int row);
      return {4'd1, 7'($urandom), random_word(), 5'(row), 16'(count - 1)};
    endfunction

    function logic [63:0] register_header(int address, logic [31:0] value);
      return {4'd2, 20'($urandom), 8'(address), value};
    endfunction

    function logic [63:0] memory_header(int code, int address, int count);
      return {4'd3, 24'($urandom), 4'(code), 7'($urandom), 9'(count - 1), 7'($urandom), 9'(address)};
    endfunction

    function logic [63:0] status_header(int nozzle, int value);
      return {4'd4, 8'($urandom), random_word(), 4'(value), 4'($urandom), 12'(nozzle)};
    endfunction

    function void send_null(int beats = 1);
      push({4'd0, 28'($urandom), random_word()}, beats == 1);
      for (int b = 1; b < beats; b++) push({random_word(), random_word()}, b == beats - 1);
    endfunction

    function void send_register(int address, logic [31:0] value);
      push(register_header(address, value), 1);
    endfunction

    function void send_status(int nozzle, int value);
      push(status_header(nozzle, value), 1);
    endfunction

    // the upper half of an odd last beat is noise
    function void send_memory(int code, int address, logic [31:0] words[$]);
      logic [31:0] upper;
      push(memory_header(code, address, words.size()), 0);
      for (int k = 0; 2 * k < words.size(); k++) begin
        upper = (2 * k + 1 < words.size()) ? words[2*k+1] : random_word();
        push({upper, words[2*k]}, 2 * k + 2 >= words.size());
      end
    endfunction

    function logic [63:0] contone_beat(int mode, int value, int line, int beat);
      logic [63:0] data;
      for (int i = 0; i < 8; i++) begin
        case (mode)
          ContoneConstant: data[8*i+:8] = 8'(value);
          ContoneRamp: data[8*i+:8] = 8'(8 * beat + i + 32 * line + value);
          default: data[8*i+:8] = 8'(random_word());
        endcase
      end
      return data;
    endfunction

    function void send_lines(int count, int row, int beats, int mode = ContoneRandom, int value = 0);
      push(lines_header(count, row), 0);
      for (int j = 0; j < count; j++)
        for (int b = 0; b < beats; b++) push(contone_beat(mode, value, j, b), j == count - 1 && b == beats - 1);
    endfunction

    function logic [31:0] curve_word(int style);
      case (style)
        CurveIdentity: return {8'd255, 8'd170, 8'd85, 8'd0};
        CurveRandom: return random_word();
        default:
          return {8'(225 + $urandom_range(30)), 8'(140 + $urandom_range(40)), 8'(60 + $urandom_range(30)),
                  8'($urandom_range(6))};
      endcase
    endfunction

    function void load_curves(int style);
      logic [31:0] words[$];
      for (int lane = 0; lane < 8; lane++) begin
        words.delete();
        for (int a = 0; a < 512; a++) words.push_back(curve_word(style));
        send_memory(lane, 0, words);
      end
    endfunction

    // failed nozzles take a random split select, live ones random upper bits
    function void load_status(int failed_percent, int failed_list[$]);
      logic [31:0] words[$];
      logic [31:0] word;
      for (int a = 0; a < 512; a++) begin
        word = random_word();
        for (int i = 0; i < 8; i++) word[4*i] = $urandom_range(99) < failed_percent;
        words.push_back(word);
      end
      foreach (failed_list[n]) words[failed_list[n]/8][4*(failed_list[n]%8)] = 1'b1;
      send_memory(8, 0, words);
    endfunction

    function void load_tile(int style);
      logic [31:0] words[$];
      for (int a = 0; a < 256; a++) begin
        if (style == TileAllValues) words.push_back({8'(4 * a + 3), 8'(4 * a + 2), 8'(4 * a + 1), 8'(4 * a)});
        else words.push_back(random_word());
      end
      send_memory(9, 0, words);
    endfunction

    function void send_random_splits();
      for (int k = 0; k < 8; k++) send_register(8 + k, random_word());
    endfunction
  endclass

  // head lines against the model's lines
  class ndc_scoreboard;
    ndc_line expected[$];
    ndc_line received[$];
    logic [31:0] words[$];
    longint edges[$];
    longint offers[$];
    longint reset_edge = -1000;
    int matched = 0;
    int dropped = 0;
    int filled = 0;
    bit verbose = 0;

    function bit mandatory_pending();
      foreach (expected[i]) if (!expected[i].optional && !expected[i].skippable && !expected[i].lost) return 1;
      return 0;
    endfunction

    function bit same_words(ndc_line got, ndc_line want);
      if (got.words.size() != want.words.size()) return 0;
      foreach (got.words[i]) if (got.words[i] !== want.words[i]) return 0;
      return 1;
    endfunction

    // words from before a core reset may only be offered in the first three hclk cycles after it, or be the word
    // that was on offer when it came; a word loaded at edge e is first seen at edge e + 1
    function bit taken_in_time(ndc_line got, ndc_line want, int index);
      return got.offers[index] <= want.reset_edge + 4;
    endfunction

    function int old_prefix(ndc_line got, ndc_line want);
      int p;
      p = 0;
      while (p < got.words.size() && p < want.words.size() && got.words[p] === want.words[p] && taken_in_time(got, want, p))
        p++;
      return p;
    endfunction

    function int old_prefix_any(ndc_line got, ndc_line want);
      int p;
      p = 0;
      while (p < got.words.size() && p < want.words.size() && got.words[p] === want.words[p]) p++;
      return p;
    endfunction

    function bit zero_from(ndc_line got, int first);
      for (int i = first; i < got.words.size(); i++) if (got.words[i] !== 32'd0) return 0;
      return 1;
    endfunction

    // only a line whose first word was offered by the third hclk cycle after the reset, or a line not yet whole
    // in the FIFO, may be cut
    function bit may_fill(ndc_line got, ndc_line want);
      return got.offers[0] <= want.reset_edge + 4 || !want.in_fifo;
    endfunction

    function string show(ndc_line line);
      string text;
      text = "";
      for (int i = 0; i < 8 && i < line.words.size(); i++) text = {text, $sformatf(" %h", line.words[i])};
      return text;
    endfunction

    function void mismatch(ndc_line got, ndc_line want);
      int index;
      index = 0;
      while (index < got.words.size() && index < want.words.size() && got.words[index] === want.words[index]) index++;
      if (verbose) begin
        $display("  received%s\n  expected%s", show(got), show(want));
        foreach (got.words[i])
          if (i < want.words.size() && got.words[i] !== want.words[i])
            $display("  word %0d: received %h, expected %h", i, got.words[i], want.words[i]);
      end
      if (got.words.size() != want.words.size())
        ndc_report::error($sformatf("line %0d: %0d words received, %0d expected (first difference at word %0d)",
                                    want.serial, got.words.size(), want.words.size(), index));
      else
        ndc_report::error($sformatf("line %0d word %0d of %0d: hd_data %h, expected %h%s%s", want.serial, index,
                                    want.words.size(), got.words[index], want.words[index],
                                    want.optional ? " (before core reset)" : "",
                                    want.skippable ? " (before head reset)" : ""));
    endfunction

    function void match();
      ndc_line got;
      ndc_line want;
      while (received.size() > 0 && expected.size() > 0) begin
        got = received[0];
        want = expected[0];

        // a line begun before a head reset never reaches the head drive
        if (want.lost) begin
          void'(expected.pop_front());
          dropped++;
          continue;
        end
        if (verbose)
          $display("%t line %0d: %0d words received,%s; %0d expected%s%s", $realtime, want.serial, got.words.size(),
                   show(got), want.words.size(), want.optional ? " optional" : "", want.skippable ? " skippable" : "");
        if (want.optional) begin
          int p;
          p = old_prefix(got, want);
          if (verbose) begin
            string text;
            text = "";
            foreach (got.edges[i]) text = {text, $sformatf(" %0d", got.edges[i] - want.reset_edge)};
            $display("  %0d old words in time; hclk edges after the reset:%s; offered %0d, in FIFO %b", p, text,
                     got.offers[0], want.in_fifo);
          end
          if (p == want.words.size() && p == got.words.size()) begin
            void'(received.pop_front());
            void'(expected.pop_front());
            matched++;
            continue;
          end
          if (p > 0 && got.words.size() == want.words.size() && zero_from(got, p)) begin
            if (!may_fill(got, want))
              ndc_report::error($sformatf("line %0d, whole in the FIFO at the core reset, cut after %0d of %0d words",
                                          want.serial, p, want.words.size()));
            void'(received.pop_front());
            void'(expected.pop_front());
            matched++;
            filled++;
            while (expected.size() > 0 && expected[0].optional) begin
              void'(expected.pop_front());
              dropped++;
            end
            continue;
          end
          // the same words, but some taken too late
          if (same_words(got, want) || (got.words.size() == want.words.size() && zero_from(got, old_prefix_any(got, want)) &&
                                        old_prefix_any(got, want) > p)) begin
            ndc_report::error($sformatf("line %0d word %0d, from before the core reset, taken %0d hclk cycles after it",
                                        want.serial, p, got.edges[p] - want.reset_edge));
            void'(received.pop_front());
            void'(expected.pop_front());
            while (expected.size() > 0 && expected[0].optional) begin
              void'(expected.pop_front());
              dropped++;
            end
            continue;
          end
        end
        if (!want.optional && same_words(got, want)) begin
          void'(received.pop_front());
          void'(expected.pop_front());
          matched++;
        end else if (want.optional || want.skippable) begin
          void'(expected.pop_front());
          dropped++;
        end else begin
          mismatch(got, want);
          void'(received.pop_front());
          void'(expected.pop_front());
        end
      end
    endfunction

    function void add_expected(ndc_line line);
      expected.push_back(line);
      match();
    endfunction

    // returns 1 at the end of a line
    function bit receive(logic [31:0] data, logic last, longint hclk_edge, longint offer_edge);
      ndc_line line;
      words.push_back(data);
      edges.push_back(hclk_edge);
      offers.push_back(offer_edge);
      if (!last) begin
        if (words.size() > 256) begin
          ndc_report::error("more than 256 words without hd_last");
          clear_words();
        end
        return 0;
      end
      line = new();
      line.words = words;
      line.edges = edges;
      line.offers = offers;
      clear_words();
      received.push_back(line);
      match();
      return 1;
    endfunction

    function void clear_words();
      words.delete();
      edges.delete();
      offers.delete();
    endfunction

    // hclk_edge and cycle count the edges of each clock before the assertion
    function void core_reset(longint hclk_edge, longint cycle);
      foreach (expected[i])
        if (!expected[i].optional) begin
          expected[i].optional = 1;
          expected[i].reset_edge = hclk_edge;
          expected[i].in_fifo = expected[i].written_cycle <= cycle;
        end
      reset_edge = hclk_edge;
    endfunction

    function void head_reset();
      foreach (expected[i]) expected[i].lost = 1;
      clear_words();
    endfunction

    // at a quiet point every mandatory line must have come and nothing else
    function void close(string label);
      if (received.size() > 0 || words.size() > 0)
        ndc_report::error($sformatf("settle %s: %0d unexpected lines received", label, received.size()));
      while (expected.size() > 0) begin
        if (!expected[0].optional && !expected[0].skippable && !expected[0].lost)
          ndc_report::error($sformatf("settle %s: line %0d never delivered", label, expected[0].serial));
        else dropped++;
        void'(expected.pop_front());
      end
      received.delete();
      clear_words();
    endfunction
  endclass

endpackage

module eolienne_ndc_tb;
  import ndc_model_pkg::*;
  import ndc_bench_pkg::*;

  localparam real HclkPeriod = 20.0;
  localparam real HclkPhase = 7.3;
  localparam longint Never = 64'h3fff_ffff_ffff_ffff;
  localparam int StallLimit = 6000;

  // clocks
  real clk_period = 12.121;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  realtime clk_rise_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.121;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      clk_cycle++;
      clk_rise_time = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(HclkPhase);
    forever begin
      hclk = 1'b1;
      hclk_cycle++;
      #(HclkPeriod / 2.0);
      hclk = 1'b0;
      #(HclkPeriod / 2.0);
    end
  end

  // ports
  logic rst_n = 1'b1;
  logic hrst_n = 1'b1;
  logic px_valid = 1'b0;
  logic px_last = 1'b0;
  logic [63:0] px_data = '0;
  wire px_ready;
  logic [128:0] wf_in = '0;
  wire [128:0] wf_out;
  wire hd_valid;
  wire hd_last;
  wire [31:0] hd_data;
  logic hd_ready = 1'b0;
  wire st_idle;
  wire st_band;
  wire st_err_frame;
  wire st_err_type;
  wire st_err_range;
  wire st_err_head;
  wire st_head_line;
  wire st_fifo_empty;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  eolienne_ndc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .px_valid     (px_valid),
    .px_last      (px_last),
    .px_data      (px_data),
    .px_ready     (px_ready),
    .wf_in        (wf_in),
    .wf_out       (wf_out),
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .hd_valid     (hd_valid),
    .hd_last      (hd_last),
    .hd_data      (hd_data),
    .hd_ready     (hd_ready),
    .st_idle      (st_idle),
    .st_band      (st_band),
    .st_err_frame (st_err_frame),
    .st_err_type  (st_err_type),
    .st_err_range (st_err_range),
    .st_err_head  (st_err_head),
    .st_head_line (st_head_line),
    .st_fifo_empty(st_fifo_empty),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state
  ndc_model model;
  ndc_stimulus stimulus;
  ndc_scoreboard scoreboard;
  bit bench_ready = 0;
  string test_name = "";
  int seed = 1;
  int error_limit = 5;
  int gap_percent = 0;
  int ready_percent = 100;
  longint words_received = 0;
  longint beats_accepted = 0;
  longint pixel_beats = 0;
  longint last_pixel_cycle = 0;
  int head_grants = 0;
  longint head_edges = 0;

  // reset tracking
  bit core_in_reset = 0;
  bit head_in_reset = 0;
  bit core_checks = 0;
  bit head_checks = 0;
  int clk_since_release = 99;
  int hclk_since_release = 99;
  int clk_since_core_assert = 99;
  int clk_since_head_assert = 99;
  bit core_clear = 0;
  bit head_clear = 0;
  longint hrst_cycle = -1;
  longint hrst_bound = -1;
  bit hrst_bound_pending = 0;
  bit err_head_known = 1;
  bit head_hold_valid = 0;
  realtime core_release_time = -1000.0;

  // status tracking
  bit head_inside = 0;
  realtime inside_times[$];
  bit inside_values[$];
  realtime clk_edges[4] = '{0.0, 0.0, 0.0, 0.0};
  longint clear_until[4] = '{-1, -1, -1, -1};
  longint open_cycle = Never;
  bit band_expected = 0;
  ndc_line blank_line = null;
  longint blank_until = -1;
  bit fifo_check = 0;
  longint pixel_times[$];
  longint beats_old = 0;
  longint beats_delivered = 0;
  longint last_progress = 0;

  // events the tests wait for
  longint status_header_count = 0;
  realtime status_header_time = 0.0;
  longint early_end_count = 0;
  bit measure_lines = 0;
  longint line_cycles_max = 0;
  int line_cycles_count = 0;

  function automatic void report_error(string message);
    ndc_report::error(message);
  endfunction

  // thin wrappers keep the tests short
  function automatic void push(logic [63:0] data, bit last);
    stimulus.push(data, last);
  endfunction

  function automatic logic [63:0] lines_header(int count, int row);
    return stimulus.lines_header(count, row);
  endfunction

  function automatic logic [63:0] register_header(int address, logic [31:0] value);
    return stimulus.register_header(address, value);
  endfunction

  function automatic logic [63:0] memory_header(int code, int address, int count);
    return stimulus.memory_header(code, address, count);
  endfunction

  function automatic logic [63:0] status_header(int nozzle, int value);
    return stimulus.status_header(nozzle, value);
  endfunction

  function automatic logic [63:0] contone_beat(int mode, int value, int line, int beat);
    return stimulus.contone_beat(mode, value, line, beat);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [31:0] curve_word(int style);
    return stimulus.curve_word(style);
  endfunction

  function automatic void send_null(int beats = 1);
    stimulus.send_null(beats);
  endfunction

  function automatic void send_register(int address, logic [31:0] value);
    stimulus.send_register(address, value);
  endfunction

  function automatic void send_status(int nozzle, int value);
    stimulus.send_status(nozzle, value);
  endfunction

  function automatic void send_memory(int code, int address, logic [31:0] words[$]);
    stimulus.send_memory(code, address, words);
  endfunction

  function automatic void send_lines(int count, int row, int beats, int mode = ContoneRandom, int value = 0);
    stimulus.send_lines(count, row, beats, mode, value);
  endfunction

  function automatic void send_random_splits();
    stimulus.send_random_splits();
  endfunction

  function automatic void head_inside_change(bit value);
    head_inside = value;
    inside_times.push_back($realtime);
    inside_values.push_back(value);
  endfunction

  // st_head_line may show the head drive as it was between the third and the second clk edge before
  function automatic bit head_line_allowed(bit value);
    bit earlier;
    earlier = 0;
    foreach (inside_times[i]) begin
      if (inside_times[i] <= clk_edges[3]) earlier = inside_values[i];
      else if (inside_times[i] < clk_edges[2] && inside_values[i] == value) return 1;
    end
    return earlier == value;
  endfunction

  // reset events
  function automatic void core_reset_event();
    model.reset_core();
    err_head_known = 1;
    scoreboard.core_reset(head_edges, clk_cycle);
    core_in_reset = 1;
    core_checks = 0;
    clk_since_release = 99;
    clk_since_core_assert = 0;
    core_clear = 1;
    foreach (clear_until[i]) clear_until[i] = Never;
    open_cycle = Never;
    band_expected = 0;
    blank_line = null;
    blank_until = -1;
    fifo_check = 0;
  endfunction

  // The spec leaves open the clk edge at which the core leaves reset, so a head reset that begins before the
  // third edge after the rst_n release may or may not set st_err_head.
  function automatic void head_reset_event();
    model.reset_head(!core_in_reset);
    if (!core_in_reset && clk_since_release <= 2) err_head_known = 0;
    scoreboard.head_reset();
    head_in_reset = 1;
    head_checks = 0;
    hclk_since_release = 99;
    clk_since_head_assert = 0;
    head_clear = 1;
    head_hold_valid = 0;
    head_inside_change(0);
    hrst_cycle = clk_cycle;
    hrst_bound = Never;
    hrst_bound_pending = 1;
    fifo_check = 0;
  endfunction

  // keep resets and releases clear of both clocks' edges
  function automatic bit near_edge(realtime now, realtime margin);
    real half;
    real offset;
    half = clk_period / 2.0;
    offset = now - clk_rise_time;
    offset = offset - half * $floor(offset / half);
    if (offset < margin || half - offset < margin) return 1;
    half = HclkPeriod / 2.0;
    offset = now - HclkPhase;
    offset = offset - half * $floor(offset / half);
    if (offset < margin || half - offset < margin) return 1;
    return 0;
  endfunction

  task automatic wait_quiet(realtime margin = 0.5);
    while (near_edge($realtime, margin)) #0.1;
  endtask

  task automatic assert_resets(bit core, bit head);
    if (core) begin
      rst_n = 1'b0;
      core_reset_event();
    end
    if (head) begin
      hrst_n = 1'b0;
      head_reset_event();
    end
  endtask

  task automatic release_resets(bit core, bit head);
    wait_quiet();
    if (core) begin
      rst_n = 1'b1;
      core_in_reset = 0;
      clk_since_release = 0;
      core_release_time = $realtime;
      foreach (clear_until[i]) clear_until[i] = clk_cycle + 24;
    end
    if (head) begin
      hrst_n = 1'b1;
      head_in_reset = 0;
      hclk_since_release = 0;
    end
  endtask

  function automatic real minimum_reset();
    return (16.0 * clk_period > 8.0 * HclkPeriod) ? 16.0 * clk_period : 8.0 * HclkPeriod;
  endfunction

  task automatic reset_pulse(bit core, bit head);
    wait_quiet();
    assert_resets(core, head);
    #(minimum_reset());
    release_resets(core, head);
  endtask

  // accepted beat
  function automatic void take_beat();
    beat_t beat;
    ndc_line line;
    beat = stimulus.queue.pop_front();
    if (beat.data !== px_data || beat.last !== px_last) report_error("bench: source queue out of step");
    if (clk_cycle <= blank_until)
      report_error($sformatf("beat taken %0d cycles after an early px_last, while blank beats are made",
                             clk_cycle - (blank_until - model.blank_beats)));
    model.stamp = clk_cycle;
    model.accept(beat.data, beat.last);
    beats_accepted++;
    last_progress = clk_cycle;

    if (model.was_pixel) begin
      pixel_times.push_back(clk_cycle);
      pixel_beats++;
      last_pixel_cycle = clk_cycle;
      if (head_in_reset && clk_since_head_assert >= 4) report_error("pixel beat taken while the head FIFO is cleared");
      if (hrst_bound_pending && !head_in_reset) begin
        hrst_bound = clk_cycle;
        hrst_bound_pending = 0;
      end
      if (!core_in_reset) core_clear = 0;
      if (!head_in_reset) head_clear = 0;
    end
    if (model.was_header && model.packet_kind == 4) begin
      status_header_count++;
      status_header_time = $realtime;
    end
    // a line dropped after a head reset may end without blank beats
    if (model.ended_early) begin
      early_end_count++;
      if (model.line_first_cycle > hrst_cycle) blank_until = clk_cycle + model.blank_beats;
    end
    band_expected = model.band_open();
    if (!model.packet_open()) open_cycle = Never;
    else if (model.was_header) open_cycle = clk_cycle;
    for (int i = 0; i < 4; i++) if (model.cleared[i]) clear_until[i] = clk_cycle + 24;
    if (model.cleared[3] && !head_in_reset && !core_in_reset) err_head_known = 1;

    while (model.lines.size() > 0) begin
      line = model.lines.pop_front();
      line.optional = 0;
      // in the FIFO at most 12 cycles after its last beat, or after its blank beats end
      line.written_cycle = line.blank_tail ? Never : clk_cycle + 12;
      if (line.blank_tail) blank_line = line;
      line.lost = line.first_cycle <= hrst_cycle;
      line.skippable = line.first_cycle < hrst_bound;
      if (line.unknown) report_error($sformatf("bench: line %0d reads memory never written", line.serial));
      if (measure_lines && line.beats == 512) begin
        line_cycles_count++;
        if (line.last_cycle - line.first_cycle + 1 > line_cycles_max)
          line_cycles_max = line.last_cycle - line.first_cycle + 1;
      end
      scoreboard.add_expected(line);
    end
  endfunction

  // core side: samples just before each clk edge
  initial begin : core_side
    logic [128:0] wf_previous;
    logic [128:0] wf_older;
    int wf_count;
    logic flags[4];
    logic flags_previous[4];
    bit taken;
    wf_count = 0;
    foreach (flags_previous[i]) flags_previous[i] = 1'b0;
    wf_previous = '0;
    wf_older = '0;
    wait (bench_ready);
    void'($urandom(seed + 1));
    forever begin
      @(posedge clk);
      for (int i = 3; i > 0; i--) clk_edges[i] = clk_edges[i-1];
      clk_edges[0] = $realtime;
      while (inside_times.size() > 1 && inside_times[1] <= clk_edges[3]) begin
        void'(inside_times.pop_front());
        void'(inside_values.pop_front());
      end
      if (clk_since_core_assert < 99) clk_since_core_assert++;
      if (clk_since_head_assert < 99) clk_since_head_assert++;

      // waveform bus
      if (wf_count >= 2 && wf_out !== wf_older)
        report_error($sformatf("wf_out %h, expected %h from two cycles before", wf_out, wf_older));
      wf_older = wf_previous;
      wf_previous = wf_in;
      if (wf_count < 2) wf_count++;

      // px_ready around core resets
      if (clk_since_release < 99) clk_since_release++;
      if (clk_cycle > 2 && !rst_n && px_ready !== 1'b0) report_error("px_ready high while rst_n is low");
      if (clk_since_release <= 2 && px_ready !== 1'b0)
        report_error($sformatf("px_ready high at clk edge %0d after the rst_n release", clk_since_release));
      if (clk_since_release == 3) core_checks = 1;

      // the head FIFO reads empty while it is cleared and until a pixel beat is taken
      if (((core_clear && clk_since_core_assert >= 2) || (head_clear && clk_since_head_assert >= 5)) &&
          st_fifo_empty !== 1'b1)
        report_error($sformatf("st_fifo_empty %b while the head FIFO is cleared, %0d clk edges after the %s reset %s",
                               st_fifo_empty, core_clear ? clk_since_core_assert : clk_since_head_assert,
                               core_clear ? "core" : "head",
                               (core_clear ? core_in_reset : head_in_reset) ? "assertion" : "assertion, now released"));
      if (blank_line != null && px_ready === 1'b1 && !core_in_reset) begin
        blank_line.written_cycle = clk_cycle + 12;
        blank_line = null;
      end

      flags[0] = st_err_frame;
      flags[1] = st_err_type;
      flags[2] = st_err_range;
      flags[3] = st_err_head;
      if (core_checks && !core_in_reset) begin
        if ($isunknown({px_ready, st_idle, st_band, st_err_frame, st_err_type, st_err_range, st_err_head,
                        st_head_line, st_fifo_empty}))
          report_error("unknown value on px_ready or st_*");

        // sticky flags
        for (int i = 0; i < 4; i++)
          if (flags_previous[i] === 1'b1 && flags[i] === 1'b0 && clk_cycle > clear_until[i])
            report_error($sformatf("sticky error flag %0d fell without ERR_CLEAR or reset", i));

        // packet state
        if (model.packet_open() && clk_cycle >= open_cycle + 2 && st_idle !== 1'b0)
          report_error("st_idle high while a packet is open");
        if (model.state == PARSE_RESYNC && clk_since_release >= 4 && st_idle !== 1'b1)
          report_error($sformatf("st_idle low while the block waits for px_last, %0d clk edges after the release",
                                 clk_since_release));
        if (st_band !== band_expected)
          report_error($sformatf("st_band %b after the edge that took beat %0d, expected %b", st_band, beats_accepted,
                                 band_expected));

        // head drive state, two to three cycles late
        if (!head_in_reset && $realtime - core_release_time > 6.0 * clk_period && !head_line_allowed(st_head_line))
          report_error($sformatf("st_head_line %b, head drive %s a line", st_head_line,
                                 head_inside ? "inside" : "outside"));

        // words of beats accepted long ago are in the FIFO or delivered
        while (pixel_times.size() > 0 && pixel_times[0] + 20 < clk_cycle) begin
          void'(pixel_times.pop_front());
          beats_old++;
        end
        if (fifo_check && beats_old - beats_delivered >= 16 && st_fifo_empty !== 1'b0)
          report_error($sformatf("st_fifo_empty high with %0d beats accepted and not delivered",
                                 beats_old - beats_delivered));
      end
      foreach (flags[i]) flags_previous[i] = flags[i];

      // stall watchdog
      if (stimulus.queue.size() == 0 && !scoreboard.mandatory_pending() && scoreboard.words.size() == 0)
        last_progress = clk_cycle;
      if (clk_cycle - last_progress > StallLimit) begin
        report_error($sformatf("no progress for %0d clk cycles (px_valid %b, px_ready %b, hd_valid %b)", StallLimit,
                               px_valid, px_ready, hd_valid));
        $display("BENCH FAIL (hang)");
        $finish;
      end

      taken = px_valid === 1'b1 && px_ready === 1'b1 && rst_n === 1'b1;
      if (taken) take_beat();

      // drive after the edge
      #1.0;
      if (taken || !px_valid) begin
        if (stimulus.queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
          px_valid = 1'b1;
          px_last = stimulus.queue[0].last;
          px_data = stimulus.queue[0].data;
        end else begin
          px_valid = 1'b0;
          px_last = 1'($urandom);
          px_data = {random_word(), random_word()};
        end
      end
      wf_in = {1'($urandom), random_word(), random_word(), random_word(), random_word()};
      scan_in = 8'($urandom);
    end
  end

  // head side: samples just before each hclk edge
  initial begin : head_side
    logic [31:0] data_previous;
    logic last_previous;
    longint offer_edge;
    data_previous = '0;
    offer_edge = 0;
    last_previous = 1'b0;
    wait (bench_ready);
    void'($urandom(seed + 2));
    forever begin
      @(posedge hclk);
      head_edges++;
      if (hclk_since_release < 99) hclk_since_release++;
      if (hclk_cycle > 2 && !hrst_n && hd_valid !== 1'b0) report_error("hd_valid high while hrst_n is low");
      if (hclk_since_release <= 2 && hd_valid !== 1'b0)
        report_error($sformatf("hd_valid high at hclk edge %0d after the hrst_n release", hclk_since_release));
      if (hclk_since_release == 3) head_checks = 1;

      if (head_checks && hrst_n) begin
        if ($isunknown(hd_valid) || (hd_valid && $isunknown({hd_last, hd_data})))
          report_error("unknown value on hd_valid, hd_last or hd_data");
        if (head_hold_valid && (hd_valid !== 1'b1 || hd_data !== data_previous || hd_last !== last_previous))
          report_error("offered head word changed before it was taken");
        if (hd_valid === 1'b1 && hd_ready === 1'b1) begin
          words_received++;
          beats_delivered += 2;
          last_progress = clk_cycle;
          if (head_grants > 0) head_grants--;
          if (scoreboard.receive(hd_data, hd_last, head_edges, head_hold_valid ? offer_edge : head_edges)) begin
            if (head_inside) head_inside_change(0);
          end else begin
            if (!head_inside) head_inside_change(1);
          end
        end
        if (!head_hold_valid) offer_edge = head_edges;
        head_hold_valid = hd_valid === 1'b1 && hd_ready !== 1'b1;
        data_previous = hd_data;
        last_previous = hd_last;
      end

      #1.3;
      hd_ready = head_grants > 0 || $urandom_range(99) < ready_percent;
    end
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source_empty();
    while (stimulus.queue.size() > 0 || px_valid) @(posedge clk);
  endtask

  // Drain everything, then check the quiet state. One process serves every call, which keeps the compiled
  // bench small.
  int settle_requests = 0;
  int settle_served = 0;
  string settle_label = "";

  task automatic settle(string label = "");
    settle_label = label;
    settle_requests++;
    wait (settle_served == settle_requests);
  endtask

  initial begin : settle_server
    longint start;
    wait (bench_ready);
    forever begin
      wait (settle_served != settle_requests);
      start = clk_cycle;
      wait_source_empty();
      while (scoreboard.mandatory_pending() || scoreboard.words.size() > 0) begin
        @(posedge clk);
        if (clk_cycle - start > 200000) begin
          report_error($sformatf("settle %s: lines still pending", settle_label));
          break;
        end
      end
      wait_cycles(40);
      if (model.state != PARSE_HEADER) report_error($sformatf("bench: settle %s inside a packet", settle_label));
      scoreboard.close(settle_label);
      @(posedge clk);
      if (st_idle !== 1'b1) report_error($sformatf("settle %s: st_idle %b", settle_label, st_idle));
      if (st_band !== 1'b0) report_error($sformatf("settle %s: st_band %b", settle_label, st_band));
      if (st_fifo_empty !== 1'b1)
        report_error($sformatf("settle %s: st_fifo_empty %b", settle_label, st_fifo_empty));
      if (st_head_line !== 1'b0) report_error($sformatf("settle %s: st_head_line %b", settle_label, st_head_line));
      if (hd_valid !== 1'b0) report_error($sformatf("settle %s: hd_valid %b with no word due", settle_label, hd_valid));
      if (st_err_frame !== model.err_frame)
        report_error($sformatf("settle %s: st_err_frame %b, expected %b", settle_label, st_err_frame, model.err_frame));
      if (st_err_type !== model.err_type)
        report_error($sformatf("settle %s: st_err_type %b, expected %b", settle_label, st_err_type, model.err_type));
      if (st_err_range !== model.err_range)
        report_error($sformatf("settle %s: st_err_range %b, expected %b", settle_label, st_err_range, model.err_range));
      if (err_head_known && st_err_head !== model.err_head)
        report_error($sformatf("settle %s: st_err_head %b, expected %b", settle_label, st_err_head, model.err_head));
      pixel_times.delete();
      beats_old = 0;
      beats_delivered = 0;
      fifo_check = !core_in_reset && !head_in_reset;
      settle_served = settle_requests;
    end
  end

  task automatic clear_errors();
    send_register(8'h10, 32'hf);
    settle("error clear");
  endtask

  // Both resets are asserted after a few clock cycles, so that the synchronized resets inside the block fall too.
  // The source then starts afresh with a Null packet, held at the release.
  task automatic start_run();
    #(3.0 * HclkPeriod);
    wait_quiet();
    assert_resets(1, 1);
    px_valid = 1'b1;
    px_last = 1'b1;
    px_data = 64'd0;
    push(64'd0, 1);
    hd_ready = 1'b1;
    #(minimum_reset());
    release_resets(1, 1);
    wait_cycles(30);
    send_register(8'h10, 32'hf);
    settle("start");
  endtask

  task automatic configure(int curves, int failed_percent, int tile, int failed_list[$] = {});
    stimulus.load_curves(curves);
    stimulus.load_status(failed_percent, failed_list);
    stimulus.load_tile(tile);
  endtask

  // sustained 4,096-column lines
  task automatic test_workload();
    int failed_list[$] = '{3, 700, 1501, 2048, 2049, 3333, 4094};
    configure(CurveReal, 0, TileRandom, failed_list);
    send_register(8'h08, 32'h0000_4444);
    send_register(8'h09, 32'h0000_2662);
    send_register(8'h0a, 32'h0000_0880);
    send_register(8'h0b, 32'h0000_1771);
    send_register(8'h00, 512);
    settle("load");
    ready_percent = 100;
    gap_percent = 0;
    measure_lines = 1;
    send_lines(4, 30, 512);
    send_lines(2, 7, 512);
    settle("workload");
    measure_lines = 0;
    $display("FIGURE line_cycles %0d", line_cycles_max);
    if (line_cycles_count != 6) report_error($sformatf("bench: %0d lines measured", line_cycles_count));
  endtask

  // registers, memory loads and status updates, each followed at once by lines
  task automatic test_config();
    logic [31:0] words[$];
    int beat_values[6] = '{2, 4, 6, 30, 64, 16};
    logic [31:0] gain_values[4] = '{0, 255, 1, 32'h1234_56c8};
    configure(CurveRandom, 12, TileRandom);
    send_random_splits();
    send_register(8'h01, 32'h0000_0050);
    send_register(8'h00, 16);
    send_lines(2, 0, 16);
    foreach (beat_values[i]) begin
      send_register(8'h00, beat_values[i]);
      send_lines(2, i, beat_values[i]);
    end
    foreach (gain_values[i]) begin
      send_register(8'h01, gain_values[i]);
      send_lines(1, 3, 16);
    end
    for (int k = 0; k < 8; k++) begin
      send_register(8 + k, random_word());
      send_lines(1, k, 16);
    end
    send_register(8'h01, 200);
    send_register(8'h01, 17);
    send_register(8'h0d, 32'hffff_ffff);
    send_register(8'h0d, 32'h0000_5a5a);
    send_lines(2, 9, 16);
    settle("registers");

    // partial curve, status and tile writes
    words = {};
    for (int a = 0; a < 16; a++) words.push_back(curve_word(CurveRandom));
    send_memory(3, 0, words);
    send_lines(1, 0, 16);
    words = {};
    for (int a = 0; a < 5; a++) words.push_back(curve_word(CurveReal));
    send_memory(6, 3, words);
    send_lines(1, 0, 16);
    send_memory(0, 9, '{32'h00ff_00ff});
    send_memory(0, 9, '{32'hff00_ff00});
    send_lines(1, 0, 16);
    send_memory(7, 511, '{curve_word(CurveReal)});
    send_memory(8, 2, '{32'h1111_1111, 32'h0101_0001, 32'h2121_2121});
    send_lines(1, 0, 16);
    words = {};
    for (int a = 0; a < 8; a++) words.push_back(random_word());
    send_memory(9, 8 * 5, words);
    send_lines(1, 5, 16);
    send_memory(9, 255, '{32'hffff_ffff});
    send_lines(1, 31, 16);
    settle("memories");

    // status updates: two to one word, one nozzle twice, each then a band at once
    send_register(8'h01, 64);
    send_status(8 * 3 + 1, 4'b0011);
    send_status(8 * 3 + 6, 4'b0101);
    send_lines(1, 0, 16);
    send_status(8 * 4 + 2, 4'b1001);
    send_status(8 * 4 + 2, 4'b0000);
    send_lines(1, 0, 16);
    send_status(8 * 5 + 7, 4'b1111);
    send_lines(1, 0, 16);
    send_status(8 * 5 + 7, 4'b1110);
    send_status(8 * 6 + 0, 4'b0111);
    send_status(8 * 6 + 1, 4'b1011);
    send_status(8 * 6 + 2, 4'b1101);
    send_lines(2, 0, 16);
    send_status(4095, 4'b0001);
    send_register(8'h00, 512);
    send_lines(1, 0, 512);
    settle("status updates");

    // flags and a partial clear
    send_register(8'h00, 513);
    send_register(8'h22, 5);
    push({4'd9, 60'd0}, 1);
    settle("two errors");
    send_register(8'h10, 32'h4);
    settle("clear range");
    send_register(8'h10, 32'hffff_fff0);
    settle("clear nothing");
    send_register(8'h10, 32'h2);
    settle("clear type");
  endtask

  // every framing rule, each followed by traffic
  task automatic test_framing();
    logic [31:0] words[$];
    int positions[3] = '{0, 5, 14};
    int bad_beats[7] = '{0, 1, 3, 513, 514, 1023, 511};
    configure(CurveReal, 8, TileRandom);
    send_random_splits();
    send_register(8'h00, 16);
    settle("load");

    push(lines_header(3, 0), 1);
    send_lines(1, 1, 16);
    settle("last on lines header");
    clear_errors();

    foreach (positions[i]) begin
      push(lines_header(3, 2), 0);
      for (int b = 0; b <= positions[i]; b++) push(contone_beat(ContoneRandom, 0, 0, b), b == positions[i]);
      send_lines(1, 4, 16);
      settle("last inside a line");
      clear_errors();
    end
    push(lines_header(3, 2), 0);
    for (int b = 0; b < 16 + 9; b++) push(contone_beat(ContoneRandom, 0, 0, b), b == 16 + 8);
    send_lines(1, 4, 16);
    settle("last inside the second line");
    clear_errors();

    push(lines_header(4, 6), 0);
    for (int b = 0; b < 32; b++) push(contone_beat(ContoneRandom, 0, b / 16, b % 16), b == 31);
    send_lines(1, 4, 16);
    settle("last on a line end");
    clear_errors();

    push(lines_header(2, 6), 0);
    for (int b = 0; b < 32; b++) push(contone_beat(ContoneRandom, 0, b / 16, b % 16), 0);
    push(lines_header(1, 0), 0);
    push(register_header(8'h01, 1), 0);
    push(64'd0, 1);
    send_lines(2, 8, 16);
    settle("missing last");
    clear_errors();

    push(register_header(8'h01, 150), 0);
    push(lines_header(1, 0), 0);
    push(64'd5, 1);
    send_lines(1, 0, 16);
    settle("register without last");
    clear_errors();
    push(status_header(8 * 2 + 3, 4'b0111), 0);
    push(64'd6, 1);
    send_lines(1, 0, 16);
    settle("status without last");
    clear_errors();

    push(memory_header(2, 0, 8), 0);
    push({32'h00ff_0000, 32'h0080_4000}, 0);
    push({32'hff80_4000, 32'h0000_0000}, 1);
    send_lines(1, 0, 16);
    settle("memory write cut short");
    clear_errors();
    push(memory_header(4, 1, 3), 1);
    send_lines(1, 0, 16);
    settle("memory header with last");
    clear_errors();

    push(memory_header(5, 4, 3), 0);
    push({32'h4080_c0ff, 32'h2040_6080}, 0);
    push({32'h1122_3344, 32'h0010_2030}, 0);
    push({32'h5555_5555, 32'h6666_6666}, 0);
    push(64'd0, 1);
    send_lines(1, 0, 16);
    settle("memory write too long");
    clear_errors();

    words = {};
    for (int a = 0; a < 6; a++) words.push_back(curve_word(CurveRandom));
    send_memory(1, 509, words);
    send_lines(1, 0, 16);
    words = {};
    for (int a = 0; a < 10; a++) words.push_back(random_word());
    send_memory(9, 250, words);
    send_lines(2, 31, 16);
    send_memory(9, 300, '{32'h0, 32'h0, 32'h0});
    send_lines(1, 0, 16);
    words = {};
    for (int a = 0; a < 7; a++) words.push_back(random_word());
    send_memory(8, 508, words);
    send_lines(1, 0, 16);
    settle("memory write past the end");
    clear_errors();

    for (int code = 10; code < 16; code++) begin
      words = {};
      for (int a = 0; a < 4; a++) words.push_back(random_word());
      send_memory(code, 2 * code - 20, words);
    end
    send_lines(2, 0, 16);
    settle("bad memory code");
    clear_errors();

    // only words that arrive can be out of range
    push(memory_header(9, 254, 6), 0);
    push({random_word(), random_word()}, 1);
    push(memory_header(8, 510, 5), 0);
    push({32'h0, 32'h0}, 1);
    push(memory_header(12, 0, 4), 1);
    push(memory_header(15, 7, 1), 1);
    send_lines(1, 31, 16);
    settle("cut before the end");
    clear_errors();
    push(memory_header(8, 511, 4), 0);
    push({32'h0, 32'h0}, 1);
    send_lines(1, 0, 16);
    settle("cut after the end");
    clear_errors();

    push({4'd5, 60'd0}, 1);
    push({4'd15, 60'h0fff_ffff_ffff_fff}, 0);
    push({4'd1, 60'd0}, 0);
    push(64'd0, 1);
    send_lines(1, 0, 16);
    settle("unknown type");
    clear_errors();

    send_null(4);
    send_null(1);
    send_lines(1, 0, 16);
    settle("null packets");

    foreach (bad_beats[i]) begin
      send_register(8'h00, bad_beats[i]);
      send_lines(1, 0, 16);
    end
    settle("bad LINE_BEATS");
    clear_errors();
    send_register(8'h02, 0);
    send_register(8'h11, 1);
    send_register(8'hff, 1);
    send_lines(1, 0, 16);
    settle("bad register address");
    clear_errors();
  endtask

  // wait until no pixel beat has been taken for a while
  task automatic wait_pixels_stop();
    do wait_cycles(20); while (clk_cycle - last_pixel_cycle < 80);
  endtask

  // 34 beats fill an empty block with the head drive stopped, and each word taken lets two more in
  task automatic check_capacity();
    longint count;
    ready_percent = 0;
    gap_percent = 0;
    count = pixel_beats;
    send_lines(3, 0, 64);
    wait_pixels_stop();
    if (pixel_beats - count != 34)
      report_error($sformatf("%0d pixel beats taken with hd_ready low, expected 34", pixel_beats - count));
    for (int word = 0; word < 5; word++) begin
      count = pixel_beats;
      head_grants = 1;
      wait (head_grants == 0);
      wait_pixels_stop();
      if (pixel_beats - count != 2)
        report_error($sformatf("%0d pixel beats taken after head word %0d, expected 2", pixel_beats - count, word));
    end
    head_grants = 3;
    wait (head_grants == 0);
    wait_pixels_stop();
    ready_percent = 100;
    settle("capacity");
  endtask

  // head drive backpressure and source gaps
  task automatic test_backpressure();
    int failed_list[$] = '{0, 1, 250, 251, 511};
    configure(CurveReal, 3, TileRandom, failed_list);
    send_random_splits();
    send_register(8'h00, 64);
    settle("load");
    check_capacity();
    for (int round = 0; round < 4; round++) begin
      ready_percent = 15 + 20 * round;
      gap_percent = 40 - 10 * round;
      send_lines(3, round, 64);
      send_register(8'h01, $urandom_range(255));
      send_lines(2, round + 8, 64);
      settle("random ready");
    end

    ready_percent = 0;
    gap_percent = 0;
    send_lines(6, 0, 64);
    wait_cycles(400);
    ready_percent = 100;
    settle("long stall");
    ready_percent = 50;
    gap_percent = 0;
    send_register(8'h00, 2);
    send_lines(40, 0, 2);
    send_register(8'h00, 512);
    send_lines(1, 0, 512);
    settle("short and long lines");
    ready_percent = 100;
  endtask

  // solid fill and blank at every threshold
  task automatic test_levels();
    logic [31:0] words[$];
    configure(CurveIdentity, 0, TileAllValues);
    send_register(8'h00, 4);
    settle("load");
    send_lines(32, 0, 4, ContoneConstant, 255);
    send_lines(32, 0, 4, ContoneConstant, 0);
    send_lines(32, 16, 4, ContoneRamp, 0);
    send_lines(32, 5, 4, ContoneRamp, 128);
    send_lines(32, 0, 4, ContoneRandom);
    settle("levels");
    send_register(8'h00, 512);
    send_lines(1, 0, 512, ContoneConstant, 255);
    send_lines(1, 0, 512, ContoneConstant, 0);
    settle("full lines");
  endtask

  // failed nozzles at line ends, back-to-back lines
  function automatic void send_strong_splits();
    for (int k = 0; k < 8; k++)
      send_register(8 + k, {random_word(), 4'($urandom_range(1, 15)), 4'($urandom_range(1, 15)),
                            4'($urandom_range(1, 15)), 4'($urandom_range(1, 15))});
  endfunction

  function automatic void set_failed(int nozzles[$], bit failed);
    foreach (nozzles[n]) send_status(nozzles[n], {3'($urandom), failed});
  endfunction

  task automatic test_nozzles();
    configure(CurveReal, 0, TileRandom);
    send_strong_splits();
    send_register(8'h01, 160);
    send_register(8'h00, 16);
    settle("load");

    // first two columns failed, so nothing may reach the line before
    set_failed('{0, 1, 60, 61, 130, 131}, 1);
    send_lines(6, 0, 16);
    send_lines(4, 6, 16);
    settle("first columns");

    // last two columns failed, so nothing may reach the line after
    set_failed('{0, 1}, 0);
    set_failed('{126, 127}, 1);
    send_lines(6, 10, 16);
    send_lines(4, 16, 16, ContoneConstant, 100);
    settle("last columns");

    // failed just past the line end, and then inside a longer line
    set_failed('{126, 127}, 0);
    set_failed('{128, 129}, 1);
    send_lines(4, 20, 16);
    send_register(8'h00, 18);
    send_lines(3, 24, 18);
    set_failed('{142, 143}, 1);
    send_lines(3, 28, 18);
    settle("past the end");

    // both ends, short lines and saturation
    set_failed('{0, 1, 14, 15, 16, 17}, 1);
    send_register(8'h00, 2);
    send_lines(8, 0, 2);
    send_register(8'h01, 255);
    send_register(8'h00, 16);
    set_failed('{126, 127}, 1);
    send_lines(4, 12, 16, ContoneConstant, 255);
    send_lines(2, 12, 16, ContoneConstant, 200);
    send_register(8'h01, 64);
    for (int k = 0; k < 8; k++) send_register(8 + k, 32'hffff);
    send_lines(2, 0, 16, ContoneConstant, 128);
    settle("both ends");
  endtask

  // core reset alone
  task automatic recover_core(int beats);
    send_null();
    send_register(8'h00, beats);
    send_random_splits();
  endtask

  task automatic wait_inside(int line_index);
    longint start;
    start = clk_cycle;
    while (!(model.state == PARSE_LINES && model.line_index >= line_index && head_inside)) begin
      @(posedge clk);
      if (clk_cycle - start > 20000) begin
        report_error("bench: traffic never reached the reset point");
        break;
      end
    end
  endtask

  task automatic test_reset_core();
    int failed_list[$] = '{2, 9, 31, 32};
    configure(CurveReal, 10, TileRandom, failed_list);
    send_random_splits();
    send_register(8'h00, 32);
    settle("load");

    // mid-line with words flowing
    ready_percent = 60;
    send_lines(6, 0, 32);
    wait_inside(2);
    wait_cycles(5);
    reset_pulse(1, 0);
    recover_core(32);
    send_lines(3, 5, 32);
    settle("core reset mid-line");

    // a word offered and held across the reset
    ready_percent = 100;
    send_lines(6, 0, 32);
    wait_inside(1);
    ready_percent = 0;
    wait_cycles(12);
    reset_pulse(1, 0);
    wait_cycles(40);
    ready_percent = 100;
    recover_core(32);
    send_lines(2, 1, 32);
    settle("core reset with a word held");

    // idle, memories kept
    reset_pulse(1, 0);
    recover_core(32);
    send_lines(3, 0, 32);
    settle("core reset idle");

    // during blank beats
    send_register(8'h00, 64);
    settle("beats 64");
    push(lines_header(2, 0), 0);
    for (int b = 0; b < 3; b++) push(contone_beat(ContoneRandom, 0, 0, b), b == 2);
    send_lines(1, 0, 64);
    wait (early_end_count > 0);
    wait_cycles(10);
    reset_pulse(1, 0);
    recover_core(64);
    send_lines(2, 3, 64);
    settle("core reset after an early end");

    // reset across a status update, other status words must stay
    test_status_reset();

    test_reset_backlog();
  endtask

  // whole lines wait in the FIFO and the head drive starts taking them just before the core reset
  task automatic test_reset_backlog();
    for (int step = 0; step < 25; step++) begin
      realtime when;
      send_register(8'h00, step < 15 ? 2 : 4);
      settle("backlog load");
      ready_percent = 0;
      send_lines(20, step, step < 15 ? 2 : 4);
      wait_pixels_stop();
      ready_percent = 100;
      repeat (step % 5) @(posedge hclk);
      when = $realtime + 0.3 + 3.9 * (step / 5);
      #(when - $realtime);
      while (near_edge($realtime, 0.05)) #0.1;
      assert_resets(1, 0);
      #(minimum_reset());
      release_resets(1, 0);
      recover_core(8);
      send_lines(2, 0, 8);
      settle($sformatf("core reset with a backlog %0d", step));
    end
  endtask

  task automatic test_status_reset();
    logic [31:0] words[$];
    int target;
    target = 77;
    for (int a = 0; a < 512; a++) begin
      logic [31:0] word;
      for (int i = 0; i < 8; i++) word[4*i+:4] = {3'($urandom), 1'($urandom_range(99) < 30)};
      words.push_back(word);
    end
    words[target] = 32'h1357_9b11 & 32'hffff_0fff;
    words[target][12] = 1'b0;
    words[0] = 32'h0000_0000;
    words[target+1] = 32'h0;
    words[target-1] = 32'h1111_1111;
    send_memory(8, 0, words);
    settle("status load");
    for (int step = 0; step < 27; step++) begin
      longint count;
      realtime when;
      count = status_header_count;
      send_status(8 * target + 3, {3'($urandom), 1'b0});
      wait (status_header_count != count);
      when = status_header_time + step * clk_period / 3.0 + 0.25;
      if (when > $realtime) #(when - $realtime);
      assert_resets(1, 0);
      #(minimum_reset());
      release_resets(1, 0);
      send_null();
      send_lines(1, 0, 512, ContoneConstant, 255);
      send_lines(1, 7, 512);
      settle($sformatf("status update reset %0d", step));
    end
  endtask

  // head reset alone
  task automatic test_reset_head();
    longint count;
    configure(CurveReal, 10, TileRandom);
    send_random_splits();
    send_register(8'h00, 32);
    settle("load");

    ready_percent = 100;
    send_lines(6, 0, 32);
    wait_inside(2);
    reset_pulse(0, 1);
    send_lines(2, 3, 32);
    settle("head reset mid-line");
    clear_errors();

    ready_percent = 0;
    send_lines(8, 0, 32);
    wait_cycles(300);
    reset_pulse(0, 1);
    wait_cycles(20);
    ready_percent = 70;
    send_lines(2, 3, 32);
    settle("head reset with the FIFO full");
    clear_errors();

    ready_percent = 100;
    reset_pulse(0, 1);
    send_lines(2, 3, 32);
    settle("head reset idle");
    clear_errors();

    send_register(8'h00, 64);
    send_lines(4, 0, 64);
    wait_inside(1);
    wait_cycles(7);
    reset_pulse(0, 1);
    wait_inside(3);
    reset_pulse(0, 1);
    send_lines(1, 3, 64);
    settle("head reset twice");
    clear_errors();

    // the stream pauses mid-line, so the last beat waits in the window
    push(lines_header(2, 0), 0);
    for (int b = 0; b < 9; b++) push(contone_beat(ContoneRandom, 0, 0, b), 0);
    wait_source_empty();
    wait_cycles(30);
    reset_pulse(0, 1);
    wait_cycles(10);
    for (int b = 9; b < 128; b++) push(contone_beat(ContoneRandom, 0, b / 64, b % 64), b == 127);
    send_lines(1, 2, 64);
    settle("head reset in a pause");
    clear_errors();

    // the rest of the dropped line ends early
    push(lines_header(2, 0), 0);
    for (int b = 0; b < 9; b++) push(contone_beat(ContoneRandom, 0, 0, b), 0);
    wait_source_empty();
    wait_cycles(30);
    reset_pulse(0, 1);
    wait_cycles(10);
    for (int b = 9; b < 20; b++) push(contone_beat(ContoneRandom, 0, 0, b), b == 19);
    send_lines(1, 2, 64);
    settle("head reset, then an early end");
    clear_errors();

    // while blank beats wait for FIFO space
    count = early_end_count;
    ready_percent = 0;
    push(lines_header(3, 0), 0);
    for (int b = 0; b < 5; b++) push(contone_beat(ContoneRandom, 0, 0, b), b == 4);
    send_lines(2, 1, 64);
    wait (early_end_count != count);
    wait_cycles(40);
    reset_pulse(0, 1);
    ready_percent = 100;
    settle("head reset during blank beats");
    clear_errors();
  endtask

  // both resets
  task automatic test_reset_both();
    configure(CurveReal, 10, TileRandom);
    send_random_splits();
    send_register(8'h00, 32);
    settle("load");

    ready_percent = 80;
    send_lines(6, 0, 32);
    wait_inside(2);
    reset_pulse(1, 1);
    recover_core(32);
    send_lines(2, 3, 32);
    settle("both resets");
    clear_errors();

    send_lines(6, 0, 32);
    wait_inside(2);
    wait_quiet();
    assert_resets(1, 0);
    #(0.5 * minimum_reset());
    wait_quiet();
    assert_resets(0, 1);
    #(0.5 * minimum_reset());
    release_resets(1, 0);
    #(0.5 * minimum_reset());
    release_resets(0, 1);
    recover_core(32);
    send_lines(2, 3, 32);
    settle("core reset then head reset");
    clear_errors();

    send_lines(6, 0, 32);
    wait_inside(2);
    wait_quiet();
    assert_resets(0, 1);
    #(0.3 * minimum_reset());
    wait_quiet();
    assert_resets(1, 0);
    #(minimum_reset());
    release_resets(1, 1);
    recover_core(32);
    send_lines(2, 3, 32);
    settle("head reset then core reset");
    clear_errors();

    test_scan_mode();
  endtask

  // scan_mode changes only while both resets are asserted
  task automatic switch_scan_mode(bit value);
    wait_quiet();
    assert_resets(1, 1);
    #(0.5 * minimum_reset());
    scan_mode = value;
    #(0.5 * minimum_reset());
    release_resets(1, 1);
    recover_core(32);
    send_lines(2, 0, 32);
    settle($sformatf("scan_mode %b", value));
  endtask

  // each reset pin acts straight on its domain
  task automatic test_scan_mode();
    switch_scan_mode(1);
    ready_percent = 80;
    send_lines(6, 0, 32);
    wait_inside(2);
    reset_pulse(1, 0);
    recover_core(32);
    send_lines(2, 3, 32);
    settle("scan mode core reset");

    send_lines(6, 0, 32);
    wait_inside(2);
    reset_pulse(0, 1);
    send_lines(2, 3, 32);
    settle("scan mode head reset");
    clear_errors();

    send_lines(6, 0, 32);
    wait_inside(2);
    reset_pulse(1, 1);
    recover_core(32);
    send_lines(2, 3, 32);
    settle("scan mode both resets");
    clear_errors();

    reset_pulse(1, 0);
    recover_core(32);
    send_lines(1, 0, 32);
    settle("scan mode idle core reset");
    ready_percent = 100;
    switch_scan_mode(0);
  endtask

  // reset assertion swept across the clock phases while words flow
  task automatic test_sweep();
    configure(CurveReal, 10, TileRandom);
    send_random_splits();
    send_register(8'h00, 8);
    settle("load");
    ready_percent = 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 44; step++) begin
        longint words;
        realtime when;
        bit core;
        bit head;
        core = kind != 1;
        head = kind != 0;
        send_lines(8, step % 32, 8);
        words = words_received;
        while (words_received < words + 5) @(posedge clk);
        @(posedge hclk);
        when = $realtime + 0.3 + 1.37 * step;
        #(when - $realtime);
        while (near_edge($realtime, 0.05)) #0.1;
        assert_resets(core, head);
        #(minimum_reset());
        release_resets(core, head);
        if (core) recover_core(8);
        send_lines(2, 0, 8);
        settle($sformatf("sweep %0d %0d", kind, step));
        if (head) clear_errors();
      end
    end

    // a head reset swept across the FIFO clear that follows a core reset
    for (int step = 0; step < 44; step++) begin
      send_lines(8, step % 32, 8);
      wait (words_received > 0);
      reset_pulse(1, 0);
      #(0.3 + 3.1 * step);
      while (near_edge($realtime, 0.05)) #0.1;
      assert_resets(0, 1);
      #(minimum_reset());
      release_resets(0, 1);
      recover_core(8);
      send_lines(2, 0, 8);
      settle($sformatf("sweep 3 %0d", step));
      clear_errors();
    end
  endtask

  // any address but LINE_BEATS and ERR_CLEAR, whose writes are timed by the caller
  function automatic int random_address();
    int address;
    do address = $urandom_range(1, 255); while (address == 8'h10);
    return address;
  endfunction

  // random packets, random errors, random handshakes
  task automatic test_random();
    int beats;
    configure(CurveRandom, 10, TileRandom);
    send_random_splits();
    beats = 2 * $urandom_range(1, 24);
    send_register(8'h00, beats);
    settle("load");
    for (int packet = 0; packet < 120; packet++) begin
      int choice;
      choice = $urandom_range(99);
      if (packet % 12 == 0) begin
        ready_percent = $urandom_range(20, 100);
        gap_percent = $urandom_range(0, 50);
      end
      if (choice < 40) begin
        int count;
        int end_beat;
        int style;
        count = $urandom_range(1, 3);
        style = $urandom_range(9);
        push(lines_header(count, $urandom_range(31)), 0);
        end_beat = count * beats - 1;
        if (style == 0) end_beat = $urandom_range(count * beats - 2);
        if (style == 1 && count > 1) end_beat = beats * $urandom_range(1, count - 1) - 1;
        for (int b = 0; b <= end_beat; b++)
          push(contone_beat($urandom_range(3) == 0 ? ContoneConstant : ContoneRandom, $urandom_range(255), b / beats,
                            b % beats), b == end_beat && style != 2);
        if (style == 2) for (int extra = $urandom_range(2); extra >= 0; extra--) push({random_word(), random_word()}, extra == 0);
      end else if (choice < 52) begin
        int address;
        address = $urandom_range(9);
        if (address == 0) begin
          if ($urandom_range(3) == 0) send_register(8'h00, $urandom_range(1023));
          else begin
            beats = 2 * $urandom_range(1, 24);
            send_register(8'h00, beats);
          end
        end else if (address < 4) send_register(8'h01, random_word());
        else if (address < 8) send_register(8 + $urandom_range(7), random_word());
        else send_register(random_address(), random_word());
        if (address == 0) begin
          settle("random register");
          beats = model.line_beats;
        end
      end else if (choice < 66) begin
        logic [31:0] words[$];
        int code;
        int size;
        int address;
        int count;
        bit short;
        code = ($urandom_range(15) == 0) ? $urandom_range(10, 15) : $urandom_range(9);
        count = $urandom_range(1, 9);
        size = code < 9 ? 512 : 256;
        address = ($urandom_range(3) == 0) ? size - $urandom_range(1, 6) : $urandom_range(size - 12);
        if ($urandom_range(5) == 0) address = ($urandom_range(3) == 0) ? $urandom_range(511) : $urandom_range(24);
        for (int a = 0; a < count; a++) words.push_back(code < 8 ? curve_word(CurveRandom) : random_word());
        short = $urandom_range(4) == 0;
        if (short) begin
          int sent;
          sent = $urandom_range((count + 1) / 2 - 1);
          push(memory_header(code, address, count), sent == 0);
          for (int k = 0; k < sent; k++) push({words[2*k+1], words[2*k]}, k == sent - 1);
        end else begin
          send_memory(code, address, words);
          if ($urandom_range(7) == 0) begin
            beat_t final_beat;
            final_beat = stimulus.queue.pop_back();
            push(final_beat.data, 0);
            push({random_word(), random_word()}, 0);
            push({random_word(), random_word()}, 1);
          end
        end
      end else if (choice < 84) begin
        send_status($urandom_range(8 * beats + 3), $urandom_range(15));
      end else if (choice < 92) begin
        send_null($urandom_range(1, 3));
      end else begin
        int length;
        length = $urandom_range(1, 3);
        push({4'($urandom_range(5, 15)), random_word(), 28'($urandom)}, length == 1);
        for (int b = 1; b < length; b++) push({random_word(), random_word()}, b == length - 1);
      end
      if (packet % 10 == 9) begin
        settle($sformatf("random %0d", packet));
        clear_errors();
      end
    end
    ready_percent = 100;
    settle("random end");
  endtask

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    model = new();
    stimulus = new();
    scoreboard = new();
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("max_errors=%d", error_limit)) ndc_report::limit = error_limit;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    scoreboard.verbose = $test$plusargs("verbose");
    bench_ready = 1;
    start_run();
    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "levels": test_levels();
      "nozzles": test_nozzles();
      "reset_core": test_reset_core();
      "reset_head": test_reset_head();
      "reset_both": test_reset_both();
      "sweep": test_sweep();
      "random": test_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    settle("end");
    $display("test %s: %0d beats accepted, %0d lines matched, %0d completed with level 0, %0d lost, %0d words",
             test_name, beats_accepted, scoreboard.matched, scoreboard.filled, scoreboard.dropped, words_received);
    if (ndc_report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", ndc_report::errors);
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
