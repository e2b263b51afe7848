module dsc_beam_pass_tb;

  localparam int ROWS = 12;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          plan_valid = 1'b0;
  logic [7:0]    plan_row = '0;
  logic [17:0]   plan_beam_start = '0;
  logic [13:0]   plan_beam_step = '0;
  logic [6:0]    plan_base = '0;
  logic [8:0]    plan_width = '0;
  logic [15:0]   plan_background = '0;
  logic          plan_next;
  logic          source_full;
  logic          source_half;
  logic          source_done;
  logic          target_free;
  logic          target_half;
  logic          row_done;
  logic          read_enable;
  logic [55:0]   read_address;
  logic [1023:0] read_data = '0;
  logic          write_enable;
  logic [2:0]    write_bank;
  logic [6:0]    write_address;
  logic [63:0]   write_data;
  logic          busy;

  dsc_beam_pass dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .plan_valid      (plan_valid),
    .plan_row        (plan_row),
    .plan_beam_start (plan_beam_start),
    .plan_beam_step  (plan_beam_step),
    .plan_base       (plan_base),
    .plan_width      (plan_width),
    .plan_background (plan_background),
    .plan_next       (plan_next),
    .source_full     (source_full),
    .source_half     (source_half),
    .source_done     (source_done),
    .target_free     (target_free),
    .target_half     (target_half),
    .row_done        (row_done),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .busy            (busy)
  );

  always #5 clk = ~clk;

  // reference interpolator
  function automatic int round64(int n);
    int magnitude;
    magnitude = (n < 0) ? -n : n;
    magnitude = (magnitude + 32) / 64;
    return (n < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int coefficient(int k, int t);
    int c0;
    int c2;
    int c3;
    c0 = round64(-k * k * k + 64 * k * k - 1024 * k);
    c2 = round64(-3 * k * k * k + 128 * k * k + 1024 * k);
    c3 = round64(k * k * k - 32 * k * k);
    case (t)
      0: return c0;
      1: return 1024 - c0 - c2 - c3;
      2: return c2;
      default: return c3;
    endcase
  endfunction

  function automatic int interpolate(int s0, int s1, int s2, int s3, int k);
    longint sum;
    longint value;
    sum = longint'(coefficient(k, 0)) * s0 + longint'(coefficient(k, 1)) * s1
        + longint'(coefficient(k, 2)) * s2 + longint'(coefficient(k, 3)) * s3;
    value = (sum + 512) >>> 10;
    if (value < 0) begin
      value = 0;
    end
    if (value > 65535) begin
      value = 65535;
    end
    return int'(value);
  endfunction

  // buffer 1, both halves, as the range pass leaves them
  logic [63:0] buffer1 [2][8][128];

  function automatic int range_value(int half, int buffer_row, int b);
    return int'(buffer1[half][(b / 4) % 8][2 * buffer_row + b / 32][16 * (b % 4) +: 16]);
  endfunction

  // row plans
  int row_start      [ROWS];
  int row_step       [ROWS];
  int row_base       [ROWS];
  int row_width      [ROWS];
  int row_background [ROWS];
  int row_pairs      [ROWS];

  int inside_values = 0;
  int partial_values = 0;
  int outside_values = 0;

  // c(z, e, x) of the specification over the group's buffer 1 half
  function automatic int beam_value(int r, int line, int x);
    int p;
    int f;
    int k;
    int b;
    int s [4];
    int partial;
    p = row_start[r] * 32 + x * row_step[r];
    f = p >>> 11;
    k = (p >> 6) & 31;
    if (f < 0 || f > 63) begin
      outside_values += 1;
      return row_background[r];
    end
    partial = 0;
    for (int t = 0; t < 4; t++) begin
      b = f - 1 + t;
      if (b < 0 || b > 63) begin
        s[t] = row_background[r];
        partial = 1;
      end else begin
        s[t] = range_value((r / 4) % 2, 4 * line + r % 4, b);
      end
    end
    if (partial != 0) begin
      partial_values += 1;
    end else begin
      inside_values += 1;
    end
    return interpolate(s[0], s[1], s[2], s[3], k);
  endfunction

  function automatic int first_line(int r);
    return (row_base[r] < 0) ? -row_base[r] : 0;
  endfunction

  function automatic int last_line(int r);
    return (63 - row_base[r] < 15) ? 63 - row_base[r] : 15;
  endfunction

  task automatic make_row(int r);
    int target;
    row_step[r] = ($urandom_range(0, 3) == 0) ? int'($urandom_range(0, 16383))
                                              : int'($urandom_range(0, 4096));
    // rows 1 and 5 are full width, rows 2 and 9 have one pair a line
    case (r)
      1, 5: row_width[r] = 256;
      2, 9: row_width[r] = 2;
      default: row_width[r] = 2 * int'($urandom_range(1, 24));
    endcase
    // row 3 starts at beam 0, row 6 ends past beam 63
    case ((r == 3) ? 0 : (r == 6) ? 1 : $urandom_range(0, 3))
      0: target = (r == 3) ? 0 : int'($urandom_range(0, 6)) - 3;
      1: target = 64 - int'($urandom_range(0, 4)) - (row_width[r] - 1) * row_step[r] / 2048;
      2: target = int'($urandom_range(0, 63));
      default: target = int'($urandom_range(0, 4095)) - 2048;
    endcase
    row_start[r] = (target * 2048 + int'($urandom_range(0, 2047))) / 32;
    if (row_start[r] < -131072) begin
      row_start[r] = -131072;
    end
    if (row_start[r] > 131071) begin
      row_start[r] = 131071;
    end
    // full-width rows near the top of the volume keep the run short
    case ((r == 1 || r == 5) ? 2 : $urandom_range(0, 3))
      0: row_base[r] = -1;
      1: row_base[r] = int'($urandom_range(0, 48));
      default: row_base[r] = int'($urandom_range(58, 62));
    endcase
    row_background[r] = int'($urandom_range(0, 65535));
    row_pairs[r] = (last_line(r) - first_line(r) + 1) * row_width[r] / 2;
  endtask

  // expected buffer 2 words of the row in flight, by line and column
  logic [63:0] expected [int];
  logic [63:0] expected_mask [int];
  int          written [int];

  task automatic expect_row(int r);
    int key;
    expected.delete();
    expected_mask.delete();
    written.delete();
    for (int line = first_line(r); line <= last_line(r); line++) begin
      for (int x = 0; x < row_width[r]; x++) begin
        key = line * 64 + x / 4;
        expected[key][16 * (x % 4) +: 16] = 16'(beam_value(r, line, x));
        expected_mask[key][16 * (x % 4) +: 16] = 16'hffff;
      end
    end
  endtask

  int cycle = 0;
  int failed = 0;
  int checked = 0;
  int plan_index = 0;
  int plan_delay = 0;
  int done_rows = 0;
  int groups_filled = 0;
  int groups_read = 0;
  logic [1:0] buffer1_full = 2'b00;
  logic [1:0] buffer2_full = 2'b00;
  int buffer1_fill = 0;
  int buffer1_drain = 0;
  int buffer2_fill = 0;
  int buffer2_drain = 0;
  int fill_delay = 20;
  int release_delay [2];
  int clear_buffer1 = -1;
  int set_buffer2 = -1;
  int first_read [ROWS];
  int last_read [ROWS];
  int reads [ROWS];
  int stalls_seen [ROWS];
  int last_write [ROWS];
  int done_cycle [ROWS];
  int read_cycle [$];
  int worst_latency = 0;
  logic [63:0] pending_word [8];
  logic        pending_read = 1'b0;
  logic        pending_half;

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    failed += 1;
  endtask

  assign source_full = buffer1_full[source_half];
  assign target_free = !buffer2_full[target_half];

  // inputs change on the falling edge and the cycle is observed just
  // before the rising edge that samples them
  always @(negedge clk) begin
    int key;
    int r;
    logic [63:0] mask;

    // buffer 1 read data: the read half in the cycle after the read, and
    // anything in every other place and cycle
    for (int word = 0; word < 16; word++) begin
      read_data[64 * word +: 64] = {$urandom, $urandom};
    end
    if (pending_read) begin
      for (int k = 0; k < 8; k++) begin
        read_data[64 * (8 * int'(pending_half) + k) +: 64] = pending_word[k];
      end
    end

    // lane control and the neighbouring passes
    if (clear_buffer1 >= 0) begin
      buffer1_full[clear_buffer1] = 1'b0;
      clear_buffer1 = -1;
    end
    if (set_buffer2 >= 0) begin
      buffer2_full[set_buffer2] = 1'b1;
      release_delay[set_buffer2] = int'($urandom_range(0, 1)) * int'($urandom_range(0, 300));
      set_buffer2 = -1;
    end
    if (fill_delay > 0) begin
      fill_delay -= 1;
    end else if (!buffer1_full[buffer1_fill] && groups_filled < (ROWS + 3) / 4) begin
      for (int k = 0; k < 8; k++) begin
        for (int address = 0; address < 128; address++) begin
          buffer1[buffer1_fill][k][address] = {$urandom, $urandom};
        end
      end
      buffer1_full[buffer1_fill] = 1'b1;
      buffer1_fill ^= 1;
      groups_filled += 1;
      fill_delay = int'($urandom_range(0, 1)) * int'($urandom_range(0, 200));
    end
    if (buffer2_full[buffer2_drain]) begin
      if (release_delay[buffer2_drain] == 0) begin
        buffer2_full[buffer2_drain] = 1'b0;
        buffer2_drain ^= 1;
      end else begin
        release_delay[buffer2_drain] -= 1;
      end
    end

    // row plan view
    if (plan_delay > 0) begin
      plan_delay -= 1;
    end
    plan_valid = rst_n && (plan_index < ROWS) && (plan_delay == 0);
    if (plan_index < ROWS) begin
      plan_row = 8'(plan_index);
      plan_beam_start = 18'(row_start[plan_index]);
      plan_beam_step = 14'(row_step[plan_index]);
      plan_base = 7'(row_base[plan_index]);
      plan_width = 9'(row_width[plan_index]);
      plan_background = 16'(row_background[plan_index]);
    end

    #1;
    cycle += 1;
    pending_read = 1'b0;
    if (rst_n) begin
      r = done_rows;
      if (plan_next !== row_done) begin
        fail("plan_next and row_done differ");
      end
      if (read_enable) begin
        if (!source_full) begin
          fail("read of a buffer 1 half that is not full");
        end
        if (int'(source_half) != groups_read % 2) begin
          fail("read of the wrong buffer 1 half");
        end
        if (r >= ROWS) begin
          fail("read without a row");
        end else begin
          // the group's half is full from the row's first read on
          if (first_read[r] < 0) begin
            first_read[r] = cycle;
            expect_row(r);
          end
          last_read[r] = cycle;
          reads[r] += 1;
        end
        for (int k = 0; k < 8; k++) begin
          pending_word[k] = buffer1[source_half][k][read_address[7 * k +: 7]];
        end
        pending_half = source_half;
        pending_read = 1'b1;
        read_cycle.push_back(cycle);
      end else if (r < ROWS && first_read[r] >= 0 && reads[r] < row_pairs[r]) begin
        stalls_seen[r] += 1;
      end
      if (write_enable) begin
        key = (int'(write_address[6]) * 8 + int'(write_bank)) * 64 + int'(write_address[5:0]);
        if (!target_free) begin
          fail("write into a full buffer 2 half");
        end
        if (int'(target_half) != done_rows % 2) begin
          fail("write into the wrong buffer 2 half");
        end
        if (!expected.exists(key)) begin
          fail($sformatf("row %0d: unexpected write bank %0d address %0d", r, write_bank, write_address));
        end else if (written.exists(key)) begin
          fail($sformatf("row %0d: second write bank %0d address %0d", r, write_bank, write_address));
        end else begin
          mask = expected_mask[key];
          if ((write_data & mask) !== (expected[key] & mask)) begin
            fail($sformatf("row %0d line %0d column %0d: %h, expected %h (mask %h)", r,
                           key / 64, key % 64, write_data, expected[key], mask));
          end else begin
            checked += 1;
          end
          // a word follows the read of its last pair
          if (mask[63:32] != 0) begin
            void'(read_cycle.pop_front());
          end
          if (cycle - read_cycle[0] > worst_latency) begin
            worst_latency = cycle - read_cycle[0];
          end
          void'(read_cycle.pop_front());
        end
        written[key] = 1;
        if (r < ROWS) begin
          last_write[r] = cycle;
        end
      end
      if (row_done) begin
        if (r >= ROWS) begin
          fail("row_done without a row");
        end else begin
          foreach (expected[word]) begin
            if (!written.exists(word)) begin
              fail($sformatf("row %0d line %0d column %0d not written", r, word / 64, word % 64));
            end
          end
          if (int'(target_half) != buffer2_fill) begin
            fail("row_done for the wrong buffer 2 half");
          end
          if (read_cycle.size() != 0) begin
            fail("row_done with pairs still to be written");
          end
          done_cycle[r] = cycle;
        end
        set_buffer2 = buffer2_fill;
        buffer2_fill ^= 1;
        done_rows += 1;
      end
      if (source_done) begin
        if (!row_done || r % 4 != 3) begin
          fail("source_done not with the fourth row_done of a group");
        end
        if (int'(source_half) != buffer1_drain) begin
          fail("source_done for the wrong buffer 1 half");
        end
        clear_buffer1 = buffer1_drain;
        buffer1_drain ^= 1;
        groups_read += 1;
      end else if (row_done && r % 4 == 3) begin
        fail("fourth row of a group without source_done");
      end
      if (plan_next) begin
        plan_index += 1;
        plan_delay = int'($urandom_range(0, 2) == 0) * int'($urandom_range(0, 30));
      end
    end
  end

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int r = 0; r < ROWS; r++) begin
      make_row(r);
      first_read[r] = -1;
      last_read[r] = -1;
      reads[r] = 0;
      stalls_seen[r] = 0;
      last_write[r] = -1;
      done_cycle[r] = -1;
    end
    release_delay[0] = 0;
    release_delay[1] = 0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    while (done_rows < ROWS && cycle < 40000) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (done_rows != ROWS) begin
      fail($sformatf("%0d of %0d rows done", done_rows, ROWS));
    end
    if (busy) begin
      fail("busy after the last row");
    end
    for (int r = 0; r < ROWS; r++) begin
      $display("row %0d: start %0d step %0d base %0d X %0d, %0d pairs read in %0d cycles, done %0d cycles after the last read",
               r, row_start[r], row_step[r], row_base[r], row_width[r], reads[r],
               last_read[r] - first_read[r] + 1, done_cycle[r] - last_read[r]);
      if (reads[r] != row_pairs[r]) begin
        fail($sformatf("row %0d: %0d pairs read, expected %0d", r, reads[r], row_pairs[r]));
      end
      if (stalls_seen[r] != 0) begin
        fail($sformatf("row %0d: %0d bubbles between pairs", r, stalls_seen[r]));
      end
      if (last_write[r] >= done_cycle[r]) begin
        fail($sformatf("row %0d: row_done before its last write", r));
      end
    end
    $display("values: %0d inside, %0d with background taps, %0d background", inside_values,
             partial_values, outside_values);
    $display("latency from the read of a pair to the write of its word: %0d cycles", worst_latency);
    if (inside_values == 0 || partial_values == 0 || outside_values == 0) begin
      fail("a kind of value was not covered");
    end
    $display("dsc_beam_pass: %0d passed, %0d failed", checked, failed);
    if (failed != 0) begin
      $fatal(1, "dsc_beam_pass unit test failed");
    end
    $finish;
  end

endmodule
