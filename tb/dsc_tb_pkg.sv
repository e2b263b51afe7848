package dsc_tb_pkg;

  // register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_ERROR        = 16'h0008;
  localparam logic [15:0] ADDR_VOLUMES      = 16'h000C;
  localparam logic [15:0] ADDR_WIDTH        = 16'h0010;
  localparam logic [15:0] ADDR_HEIGHT       = 16'h0014;
  localparam logic [15:0] ADDR_DEPTH        = 16'h0018;
  localparam logic [15:0] ADDR_SAMPLES      = 16'h001C;
  localparam logic [15:0] ADDR_WINDOW_BEATS = 16'h0020;
  localparam logic [15:0] ADDR_RANGE_START  = 16'h0024;
  localparam logic [15:0] ADDR_RANGE_STEP   = 16'h0028;
  localparam logic [15:0] ADDR_BACKGROUND   = 16'h002C;
  localparam logic [15:0] ADDR_BEAM_TABLE   = 16'h1000;
  localparam logic [15:0] ADDR_ELEV_TABLE   = 16'h1400;

  localparam logic [31:0] ID_VALUE = 32'h4453_4302;

  localparam int STATUS_ERROR_ANY = 3;

  localparam int ERROR_FRAME   = 0;
  localparam int ERROR_TABLE   = 1;
  localparam int ERROR_CONFIG  = 2;
  localparam int ERROR_WINDOW  = 3;
  localparam int ERROR_ADDRESS = 4;
  localparam logic [31:0] ERROR_ALL = 32'h1F;

  localparam int LINES = 64;
  localparam int BEAMS = 64;
  localparam int LINES_PER_GROUP = LINES * BEAMS;

  // configuration registers
  function automatic bit is_config(logic [15:0] addr);
    return addr >= ADDR_WIDTH && addr <= ADDR_BACKGROUND;
  endfunction

  function automatic logic [31:0] config_mask(logic [15:0] addr);
    case (addr)
      ADDR_WIDTH, ADDR_HEIGHT, ADDR_DEPTH: return 32'h0000_01FF;
      ADDR_SAMPLES:                        return 32'h0000_07FF;
      ADDR_WINDOW_BEATS:                   return 32'h0000_0007;
      ADDR_RANGE_START:                    return 32'h0001_FFFF;
      ADDR_RANGE_STEP:                     return 32'h0000_7FFF;
      ADDR_BACKGROUND:                     return 32'h0000_FFFF;
      default:                             return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(logic [15:0] addr);
    case (addr)
      ADDR_WIDTH, ADDR_HEIGHT, ADDR_DEPTH: return 32'd256;
      ADDR_SAMPLES:                        return 32'd1024;
      ADDR_WINDOW_BEATS:                   return 32'd3;
      ADDR_RANGE_STEP:                     return 32'h0000_2000;
      default:                             return 32'h0000_0000;
    endcase
  endfunction

  // legality is judged on the field alone, because bits outside it ignore writes
  // W and the range step must keep every tap of a group in the window: 3 * step + 12 <= 8 * W
  function automatic bit window_rule(int window_beats, int range_step);
    return 3 * range_step + 12 * 2048 <= 8 * window_beats * 2048;
  endfunction

  function automatic bit config_legal(logic [15:0] addr, logic [31:0] data, int window_beats = 5, int range_step = 0);
    int value;
    value = int'(data & config_mask(addr));
    case (addr)
      ADDR_WIDTH:        return value % 2 == 0 && value >= 2 && value <= 256;
      ADDR_HEIGHT:       return value >= 1 && value <= 256;
      ADDR_DEPTH:        return value % 4 == 0 && value >= 4 && value <= 256;
      ADDR_SAMPLES:      return value % 8 == 0 && value >= 40 && value <= 1024;
      ADDR_WINDOW_BEATS: return value >= 3 && value <= 5 && window_rule(value, range_step);
      ADDR_RANGE_STEP:   return window_rule(window_beats, value);
      default:           return 1'b1;
    endcase
  endfunction

  // fixed-point helpers
  function automatic int to_q11(real value);
    return int'(value * 2048.0);
  endfunction

  function automatic int to_q6(real value);
    return int'(value * 64.0);
  endfunction

  function automatic logic [31:0] table_word(int start, int step);
    logic [17:0] start_bits;
    logic [13:0] step_bits;
    start_bits = start[17:0];
    step_bits = step[13:0];
    return {start_bits, step_bits};
  endfunction

  function automatic int word_start(logic [31:0] word);
    return int'({{14{word[31]}}, word[31:14]});
  endfunction

  function automatic int word_step(logic [31:0] word);
    return int'({18'd0, word[13:0]});
  endfunction

  function automatic int position_floor(int position);
    return position >>> 11;
  endfunction

  function automatic int position_phase(int position);
    return (position >> 6) & 31;
  endfunction

  // catmull-rom coefficients
  function automatic int round_half_away(int numerator);
    if (numerator >= 0) return (numerator + 32) / 64;
    return -((-numerator + 32) / 64);
  endfunction

  function automatic int coefficient(int k, int t);
    int c0;
    int c2;
    int c3;
    c0 = round_half_away(-k * k * k + 64 * k * k - 1024 * k);
    c2 = round_half_away(-3 * k * k * k + 128 * k * k + 1024 * k);
    c3 = round_half_away(k * k * k - 32 * k * k);
    case (t)
      0:       return c0;
      1:       return 1024 - c0 - c2 - c3;
      2:       return c2;
      default: return c3;
    endcase
  endfunction

  function automatic int saturate(int sum);
    int value;
    value = (sum + 512) >>> 10;
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return value;
  endfunction

  // test data
  function automatic int test_sample(int unsigned seed, int unsigned volume, int unsigned line,
                                     int unsigned beam, int unsigned index, int shift);
    int unsigned h;
    h = seed * 32'h9E37_79B1 + volume * 32'h85EB_CA77 + line * 32'hC2B2_AE3D
        + beam * 32'h27D4_EB2F + index * 32'h1656_67B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return int'((h & 32'hFFFF) >> shift);
  endfunction

  // zlib crc-32
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  class dsc_volume;
    string run;
    int number;
    int unsigned seed;
    int shift;
    int width;
    int height;
    int depth;
    int samples;
    int window_beats;
    logic [16:0] range_start;
    logic [14:0] range_step;
    logic [15:0] background;
    logic [31:0] beam_word [256];
    logic [31:0] elev_word [256];

    int parity;
    int written_count;
    bit started;
    bit input_done;
    bit complete;
    int quarter_count;
    int quarter_cycle;
    real quarter_ns;
    int three_quarter_count;
    int three_quarter_cycle;
    real three_quarter_ns;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint first_write_cycle;
    longint complete_cycle;
    int shared_parity_writes;
    int writer_row;
    int inside_left [256];
    int outside_left [256];
    int lane_rows;
    int writer_rows;
    int window_base [64];
    int coef [32][4];
    int range_values [64][64];
    int beam_values [64][256];

    logic [15:0] expected [];
    logic [15:0] received [];
    bit written [];

    function new(string run_name, int volume_number, int unsigned volume_seed);
      run = run_name;
      number = volume_number;
      seed = volume_seed;
      shift = 0;
      width = 256;
      height = 256;
      depth = 256;
      samples = 1024;
      window_beats = 3;
      range_start = '0;
      range_step = 15'h2000;
      background = '0;
      parity = 0;
      written_count = 0;
      started = 1'b0;
      input_done = 1'b0;
      complete = 1'b0;
      quarter_count = -1;
      three_quarter_count = -1;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      first_write_cycle = -1;
      complete_cycle = -1;
      shared_parity_writes = 0;
      writer_row = -1;
      lane_rows = 0;
      writer_rows = 0;
      for (int z = 0; z < 256; z++) begin
        beam_word[z] = '0;
        elev_word[z] = '0;
      end
    endfunction

    function int voxels();
      return width * height * depth;
    endfunction

    function int groups();
      return depth / 4;
    endfunction

    function int beats();
      return groups() * LINES_PER_GROUP * window_beats;
    endfunction

    function int range_position(int z);
      return int'({{15{range_start[16]}}, range_start}) * 32 + z * int'({17'd0, range_step});
    endfunction

    // first beat of every line in group g
    function int group_window(int g);
      int w;
      w = (position_floor(range_position(4 * g)) - 1) >>> 3;
      if (w > samples / 8 - window_beats) w = samples / 8 - window_beats;
      if (w < 0) w = 0;
      return w;
    endfunction

    virtual function int sample(int line, int beam, int index);
      return test_sample(seed, number, line, beam, index, shift);
    endfunction

    function logic [127:0] beat_data(int index);
      logic [127:0] data;
      int j;
      int line_index;
      int g;
      int first;
      j = index % window_beats;
      line_index = (index / window_beats) % LINES_PER_GROUP;
      g = index / (window_beats * LINES_PER_GROUP);
      first = 8 * (group_window(g) + j);
      for (int i = 0; i < 8; i++) begin
        data[16 * i +: 16] = 16'(sample(line_index / BEAMS, line_index % BEAMS, first + i));
      end
      return data;
    endfunction

    function void compute();
      int bg;
      int p;
      int f;
      int k;
      int n;
      int low;
      int high;
      int sum;
      int tap;
      int start;
      int step;
      bg = int'(background);
      for (int kk = 0; kk < 32; kk++) begin
        for (int t = 0; t < 4; t++) coef[kk][t] = coefficient(kk, t);
      end
      for (int g = 0; g < groups(); g++) window_base[g] = group_window(g);
      expected = new[voxels()];
      received = new[voxels()];
      written = new[voxels()];
      for (int i = 0; i < voxels(); i++) begin
        received[i] = '0;
        written[i] = 1'b0;
      end

      for (int z = 0; z < depth; z++) begin
        // range pass
        low = 8 * window_base[z / 4];
        high = low + 8 * window_beats;
        p = range_position(z);
        f = position_floor(p);
        k = position_phase(p);
        for (int e = 0; e < LINES; e++) begin
          for (int b = 0; b < BEAMS; b++) begin
            if (f < 0 || f >= samples) begin
              range_values[e][b] = bg;
            end else begin
              sum = 0;
              for (int t = 0; t < 4; t++) begin
                n = f - 1 + t;
                tap = (n >= 0 && n < samples && n >= low && n < high) ? sample(e, b, n) : bg;
                sum += coef[k][t] * tap;
              end
              range_values[e][b] = saturate(sum);
            end
          end
        end

        // beam pass
        start = word_start(beam_word[z]);
        step = word_step(beam_word[z]);
        for (int x = 0; x < width; x++) begin
          p = start * 32 + x * step;
          f = position_floor(p);
          k = position_phase(p);
          for (int e = 0; e < LINES; e++) begin
            if (f < 0 || f >= BEAMS) begin
              beam_values[e][x] = bg;
            end else begin
              sum = 0;
              for (int t = 0; t < 4; t++) begin
                n = f - 1 + t;
                tap = (n >= 0 && n < BEAMS) ? range_values[e][n] : bg;
                sum += coef[k][t] * tap;
              end
              beam_values[e][x] = saturate(sum);
            end
          end
        end

        // elevation pass
        start = word_start(elev_word[z]);
        step = word_step(elev_word[z]);
        for (int y = 0; y < height; y++) begin
          p = start * 32 + y * step;
          f = position_floor(p);
          k = position_phase(p);
          for (int x = 0; x < width; x++) begin
            if (f < 0 || f >= LINES) begin
              expected[(z * height + y) * width + x] = 16'(bg);
            end else begin
              sum = 0;
              for (int t = 0; t < 4; t++) begin
                n = f - 1 + t;
                tap = (n >= 0 && n < LINES) ? beam_values[n][x] : bg;
                sum += coef[k][t] * tap;
              end
              expected[(z * height + y) * width + x] = 16'(saturate(sum));
            end
          end
        end
      end
      count_rows();
    endfunction

    // voxels of each row still to come from the lanes (inside) and from the background writer (outside)
    function void count_rows();
      int inside_count;
      for (int z = 0; z < depth; z++) begin
        inside_count = 0;
        for (int y = 0; y < height; y++) inside_count += is_inside(z, y);
        inside_left[z] = inside_count * width;
        outside_left[z] = (height - inside_count) * width;
      end
      lane_rows = 0;
      writer_rows = 0;
      advance_rows();
    endfunction

    // rows 0 to lane_rows - 1 have every inside voxel written, rows 0 to writer_rows - 1 every outside voxel
    function void advance_rows();
      while (lane_rows < depth && inside_left[lane_rows] == 0) lane_rows++;
      while (writer_rows < depth && outside_left[writer_rows] == 0) writer_rows++;
    endfunction

    // a write holds voxels of one row, all inside or all outside
    function void row_written(int z, int y, int count);
      if (is_inside(z, y)) inside_left[z] -= count;
      else outside_left[z] -= count;
      advance_rows();
    endfunction

    // a value of y is inside the sector at row z when its elevation position lies on lines 0 to 63
    function bit is_inside(int z, int y);
      int f;
      f = position_floor(word_start(elev_word[z]) * 32 + y * word_step(elev_word[z]));
      return f >= 0 && f < LINES;
    endfunction

    // position in the arrays, -1 outside the volume
    function int offset(logic [23:0] index);
      int x;
      int y;
      int z;
      x = int'(index[7:0]);
      y = int'(index[15:8]);
      z = int'(index[23:16]);
      if (x >= width || y >= height || z >= depth) return -1;
      return (z * height + y) * width + x;
    endfunction

    function logic [31:0] digest();
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < voxels(); i++) begin
        crc = crc32_byte(crc, received[i][7:0]);
        crc = crc32_byte(crc, received[i][15:8]);
      end
      return ~crc;
    endfunction

    function void describe();
      $display("VOLUME %s %0d X=%0d Y=%0d Z=%0d NS=%0d W=%0d RANGE_START=0x%05x RANGE_STEP=0x%04x BACKGROUND=0x%04x SEED=%0d SHIFT=%0d",
               run, number, width, height, depth, samples, window_beats, range_start, range_step,
               background, seed, shift);
      for (int z = 0; z < depth; z++) $display("TABLE %s %0d beam %0d 0x%08x", run, number, z, beam_word[z]);
      for (int z = 0; z < depth; z++) $display("TABLE %s %0d elev %0d 0x%08x", run, number, z, elev_word[z]);
    endfunction
  endclass

endpackage
