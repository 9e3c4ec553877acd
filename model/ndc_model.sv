package ndc_model_pkg;

  localparam int MaxBeats = 512;
  localparam int MaxColumns = 8 * MaxBeats;

  typedef enum int {
    PARSE_HEADER,
    PARSE_LINES,
    PARSE_MEMORY,
    PARSE_DROP,
    PARSE_RESYNC
  } parse_state_t;

  class ndc_line;
    logic [31:0] words[$];
    int unsigned serial;
    longint first_cycle;
    longint last_cycle;
    int beats;
    bit blank_tail;
    bit unknown;
    bit optional;
    bit skippable;
    bit lost;
    longint written_cycle;
    bit in_fifo;
    longint reset_edge;
    longint edges[$];
    longint offers[$];
  endclass

  class ndc_model;

    // memories
    logic [31:0] curve[8][512];
    logic [31:0] status[512];
    logic [31:0] tile[256];

    // registers
    bit [9:0] line_beats;
    bit [7:0] gain;
    bit [15:0] split[8];

    // sticky flags
    bit err_frame;
    bit err_type;
    bit err_range;
    bit err_head;

    // parser
    parse_state_t state;
    bit dropping_lines;
    int packet_kind;

    // lines packet
    int line_count;
    int line_index;
    int beat_index;
    int tile_row;
    int packet_beats;
    logic [7:0] contone[MaxColumns];
    bit blank[MaxBeats];
    longint line_first_cycle;
    int window[MaxColumns];

    // memory write
    int memory_code;
    int memory_address;
    int memory_words;
    int memory_beat;
    int memory_beats;

    // results
    ndc_line lines[$];
    int unsigned line_serial;
    longint stamp;

    // report of the last accepted beat
    bit was_header;
    bit was_pixel;
    bit started_line;
    bit finished_line;
    bit ended_early;
    int blank_beats;
    bit cleared[4];

    function new();
      foreach (curve[lane, address]) curve[lane][address] = 'x;
      foreach (status[address]) status[address] = 'x;
      foreach (tile[address]) tile[address] = 'x;
      line_serial = 0;
      stamp = 0;
      err_head = 0;
      reset_core();
    endfunction

    function void reset_core();
      line_beats = 10'd512;
      gain = 8'd64;
      foreach (split[k]) split[k] = 16'd0;
      err_frame = 0;
      err_type = 0;
      err_range = 0;
      err_head = 0;
      state = PARSE_RESYNC;
      dropping_lines = 0;
      packet_kind = -1;
      beat_index = 0;
      line_index = 0;
    endfunction

    // a head reset that begins while the core is in reset leaves the flag clear
    function void reset_head(bit core_running);
      if (core_running) err_head = 1;
    endfunction

    // curve and lane output
    static function int lane_output(int x, logic [31:0] knots);
      int t, segment, fraction, low, high, u;
      t = (771 * x + 128) >> 8;
      segment = t >> 8;
      fraction = t & 255;
      low = knots[8*segment+:8];
      high = (segment == 3) ? knots[31:24] : knots[8*(segment+1)+:8];
      u = 4 * low + (((high - low) * fraction) >>> 6);
      return u + (u >> 8);
    endfunction

    static function int level(int y, int threshold);
      return (3 * y + 4 * threshold + 3) >> 10;
    endfunction

    static function int weight(bit [15:0] value, int offset);
      case (offset)
        -2: return value[3:0];
        -1: return value[7:4];
        1: return value[11:8];
        default: return value[15:12];
      endcase
    endfunction

    function int memory_size(int code);
      if (code < 9) return 512;
      if (code == 9) return 256;
      return 0;
    endfunction

    function void write_word(int address, logic [31:0] value);
      if (address >= memory_size(memory_code)) begin
        err_range = 1;
        return;
      end
      if (memory_code < 8) curve[memory_code][address] = value;
      else if (memory_code == 8) status[address] = value;
      else tile[address] = value;
    endfunction

    function void register_write(int address, bit [31:0] value);
      case (address)
        8'h00: begin
          if (value[0] || value[9:0] < 2 || value[9:0] > 512) err_range = 1;
          else line_beats = value[9:0];
        end
        8'h01: gain = value[7:0];
        8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f: split[address-8] = value[15:0];
        8'h10: begin
          if (value[0]) err_frame = 0;
          if (value[1]) err_type = 0;
          if (value[2]) err_range = 0;
          if (value[3]) err_head = 0;
          for (int i = 0; i < 4; i++) cleared[i] = value[i];
        end
        default: err_range = 1;
      endcase
    endfunction

    function void status_update(int nozzle, bit [3:0] value);
      status[nozzle>>3][4*(nozzle&7)+:4] = value;
    endfunction

    // packet parsing, one accepted beat at a time
    function void accept(logic [63:0] data, bit last);
      was_header = 0;
      was_pixel = 0;
      started_line = 0;
      finished_line = 0;
      ended_early = 0;
      blank_beats = 0;
      foreach (cleared[i]) cleared[i] = 0;
      case (state)
        PARSE_RESYNC, PARSE_DROP: begin
          if (last) begin
            state = PARSE_HEADER;
            dropping_lines = 0;
          end
        end
        PARSE_HEADER: header(data, last);
        PARSE_LINES: pixel(data, last);
        PARSE_MEMORY: memory_data(data, last);
        default: ;
      endcase
    endfunction

    function void header(logic [63:0] data, bit last);
      was_header = 1;
      packet_kind = data[63:60];
      case (data[63:60])
        4'd0: if (!last) state = PARSE_DROP;
        4'd1: begin
          if (last) err_frame = 1;
          else begin
            line_count = data[15:0] + 1;
            tile_row = data[20:16];
            line_index = 0;
            beat_index = 0;
            packet_beats = line_beats;
            state = PARSE_LINES;
          end
        end
        4'd2: begin
          register_write(data[39:32], data[31:0]);
          if (!last) begin
            err_frame = 1;
            state = PARSE_DROP;
          end
        end
        4'd3: begin
          memory_code = data[35:32];
          memory_address = data[8:0];
          memory_words = data[24:16] + 1;
          memory_beats = (memory_words + 1) / 2;
          memory_beat = 0;
          if (last) err_frame = 1;
          else state = PARSE_MEMORY;
        end
        4'd4: begin
          status_update(data[11:0], data[19:16]);
          if (!last) begin
            err_frame = 1;
            state = PARSE_DROP;
          end
        end
        default: begin
          err_type = 1;
          if (!last) state = PARSE_DROP;
        end
      endcase
    endfunction

    function void pixel(logic [63:0] data, bit last);
      was_pixel = 1;
      if (beat_index == 0) begin
        started_line = 1;
        line_first_cycle = stamp;
      end
      for (int i = 0; i < 8; i++) contone[8*beat_index+i] = data[8*i+:8];
      blank[beat_index] = 0;

      if (beat_index == packet_beats - 1) begin
        finish_line();
        if (line_index == line_count - 1) begin
          if (last) state = PARSE_HEADER;
          else begin
            err_frame = 1;
            dropping_lines = 1;
            state = PARSE_DROP;
          end
        end else if (last) begin
          err_frame = 1;
          state = PARSE_HEADER;
        end else begin
          line_index++;
          beat_index = 0;
        end
      end else begin
        beat_index++;
        if (last) begin
          // the rest of the line is made of blank beats
          blank_beats = packet_beats - beat_index;
          for (int b = beat_index; b < packet_beats; b++) blank[b] = 1;
          err_frame = 1;
          ended_early = 1;
          finish_line();
          state = PARSE_HEADER;
        end
      end
    endfunction

    function void memory_data(logic [63:0] data, bit last);
      for (int half = 0; half < 2; half++) begin
        int number;
        number = 2 * memory_beat + half;
        if (number < memory_words) write_word(memory_address + number, data[32*half+:32]);
      end
      memory_beat++;
      if (memory_beat == memory_beats) begin
        if (last) state = PARSE_HEADER;
        else begin
          err_frame = 1;
          state = PARSE_DROP;
        end
      end else if (last) begin
        err_frame = 1;
        state = PARSE_HEADER;
      end
    endfunction

    // processing of one whole line
    function void finish_line();
      int columns;
      int row;
      int value[MaxColumns];
      bit failed[MaxColumns];
      int select[MaxColumns];
      bit is_blank[MaxColumns];
      int levels[MaxColumns];
      ndc_line line = new();

      columns = 8 * packet_beats;
      row = (tile_row + line_index) % 32;
      line.unknown = 0;
      for (int c = 0; c < columns; c++) begin
        logic [31:0] knots;
        logic [3:0] nibble;
        is_blank[c] = blank[c/8];
        value[c] = 0;
        failed[c] = 0;
        select[c] = 0;
        if (!is_blank[c]) begin
          knots = curve[c%8][c/8];
          nibble = status[c/8][4*(c%8)+:4];
          if ($isunknown(knots) || $isunknown(nibble) || $isunknown(contone[c])) line.unknown = 1;
          value[c] = lane_output(contone[c], knots);
          failed[c] = nibble[0];
          select[c] = nibble[3:1];
        end
      end

      for (int c = 0; c < columns; c++) begin
        int sum;
        int y;
        int threshold;
        logic [31:0] thresholds;
        sum = 0;
        thresholds = tile[8*row+(c%32)/4];
        threshold = thresholds[8*(c%4)+:8];
        for (int d = -2; d <= 2; d++) begin
          int n;
          n = c + d;
          if (d == 0 || n < 0 || n >= columns) continue;
          if (failed[n]) sum += value[n] * weight(split[select[n]], -d);
        end
        if (failed[c]) y = 0;
        else begin
          y = value[c] + ((gain * sum) >> 10);
          if (y > 1023) y = 1023;
        end
        window[c] = is_blank[c] ? 0 : y;
        if (is_blank[c]) levels[c] = 0;
        else begin
          if ($isunknown(thresholds[8*(c%4)+:8])) line.unknown = 1;
          levels[c] = level(y, threshold);
        end
      end

      for (int w = 0; w < columns / 16; w++) begin
        logic [31:0] word = '0;
        for (int j = 0; j < 16; j++) word[2*j+:2] = levels[16*w+j];
        line.words.push_back(word);
      end

      line.serial = line_serial++;
      line.first_cycle = line_first_cycle;
      line.last_cycle = stamp;
      line.beats = packet_beats;
      line.blank_tail = ended_early;
      lines.push_back(line);
      finished_line = 1;
    endfunction

    function bit packet_open();
      return state == PARSE_LINES || state == PARSE_MEMORY || state == PARSE_DROP;
    endfunction

    // a Lines packet stays open while beats after its last line are dropped
    function bit band_open();
      return state == PARSE_LINES || (state == PARSE_DROP && dropping_lines);
    endfunction

  endclass

endpackage
