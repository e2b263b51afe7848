module dsc_range_pass_tb;

  localparam int GROUPS = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fifo_valid = 1'b0;
  logic [127:0] fifo_data = '0;
  logic [3:0]   fifo_line = '0;
  logic [5:0]   fifo_beam = '0;
  logic         fifo_last = 1'b0;
  logic         fifo_pop;
  logic         plan_valid = 1'b0;
  logic [7:0]   plan_row = '0;
  logic [16:0]  plan_range_start = '0;
  logic [14:0]  plan_range_step = '0;
  logic [2:0]   plan_window_beats = '0;
  logic [10:0]  plan_samples = '0;
  logic [15:0]  plan_background = '0;
  logic         plan_next;
  logic         half_free;
  logic         half;
  logic         group_done;
  logic         write_enable;
  logic [2:0]   write_bank;
  logic [6:0]   write_address;
  logic [63:0]  write_data;
  logic         busy;

  dsc_range_pass dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_line         (fifo_line),
    .fifo_beam         (fifo_beam),
    .fifo_last         (fifo_last),
    .fifo_pop          (fifo_pop),
    .plan_valid        (plan_valid),
    .plan_row          (plan_row),
    .plan_range_start  (plan_range_start),
    .plan_range_step   (plan_range_step),
    .plan_window_beats (plan_window_beats),
    .plan_samples      (plan_samples),
    .plan_background   (plan_background),
    .plan_next         (plan_next),
    .half_free         (half_free),
    .half              (half),
    .group_done        (group_done),
    .write_enable      (write_enable),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .busy              (busy)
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

  // test data of the verification plan, volume 0
  int seed = 1;
  int shift = 0;

  function automatic int sample_value(int e, int b, int n);
    int unsigned h;
    h = int'(seed) * 32'h9E3779B1 + e * 32'hC2B2AE3D + b * 32'h27D4EB2F + n * 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return int'((h & 32'hffff) >> shift);
  endfunction

  function automatic int floor_div(int a, int b);
    int q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q -= 1;
    end
    return q;
  endfunction

  // group parameters
  int group_row        [GROUPS];
  int group_start      [GROUPS];
  int group_step       [GROUPS];
  int group_beats      [GROUPS];
  int group_samples    [GROUPS];
  int group_background [GROUPS];
  int group_base       [GROUPS];
  int group_window     [GROUPS];
  int group_stall      [GROUPS];
  int group_words      [GROUPS];

  function automatic int position(int g, int z);
    return group_start[g] * 32 + z * group_step[g];
  endfunction

  int inside_values = 0;
  int partial_values = 0;
  int outside_values = 0;

  // a(z, e, b) of the specification, taps outside the window as background
  function automatic int range_value(int g, int d, int e, int b);
    int p;
    int f;
    int k;
    int n;
    int s [4];
    int partial;
    p = position(g, group_row[g] + d);
    f = p >>> 11;
    k = (p >> 6) & 31;
    if (f < 0 || f > group_samples[g] - 1) begin
      outside_values += 1;
      return group_background[g];
    end
    partial = 0;
    for (int t = 0; t < 4; t++) begin
      n = f - 1 + t;
      if (n < 0 || n > group_samples[g] - 1 || n < 8 * group_window[g]
          || n >= 8 * (group_window[g] + group_beats[g])) begin
        s[t] = group_background[g];
        partial = 1;
      end else begin
        s[t] = sample_value(e, b, n);
      end
    end
    if (partial != 0) begin
      partial_values += 1;
    end else begin
      inside_values += 1;
    end
    return interpolate(s[0], s[1], s[2], s[3], k);
  endfunction

  // beats in FIFO order, expected words by group, line, row and column
  logic [127:0] beat_data  [$];
  int           beat_line  [$];
  int           beat_beam  [$];
  int           beat_beat  [$];
  int           beat_last  [$];
  int           beat_group [$];
  logic [63:0]  expected   [int];
  int           written    [int];

  function automatic int word_key(int g, int line, int d, int column);
    return ((g * 16 + line) * 4 + d) * 16 + column;
  endfunction

  function automatic int random_step(int beats);
    int limit;
    if ($urandom_range(0, 3) == 0) begin
      return int'($urandom_range(0, 32'h5fff));
    end
    limit = ((8 * beats - 12) * 2048) / 3;
    return int'($urandom_range(0, limit));
  endfunction

  task automatic make_group(int g);
    int first_line;
    int last_line;
    int e;
    int word;
    int f0;
    int target;
    logic [127:0] data;
    group_beats[g] = (g == 4) ? 3 : int'($urandom_range(3, 5));
    group_samples[g] = (g == 4) ? 1024 : 8 * int'($urandom_range(5, ($urandom_range(0, 1) == 0) ? 16 : 128));
    // group 4 breaks the window rule, so some taps fall outside the window
    group_step[g] = (g == 4) ? int'($urandom_range(32'h3000, 32'h5fff)) : random_step(group_beats[g]);
    // rows that the range start can still bring back to the line
    group_row[g] = 4 * int'($urandom_range(0, 63));
    while (group_row[g] * group_step[g] > 1000 * 2048) begin
      group_row[g] -= 4;
    end
    // aim row 4g at the start, the end or the middle of the line
    // group 1 starts at sample 0, so its first tap is outside the line, and
    // group 3 starts past the last sample
    case ((g == 1) ? 0 : (g == 3) ? 1 : (g == 4) ? 2 : $urandom_range(0, 3))
      0: target = (g == 1) ? 0 : int'($urandom_range(0, 8)) - 4;
      1: target = group_samples[g] - ((g == 3) ? 0 : int'($urandom_range(0, 14)));
      2: target = int'($urandom_range(0, (g == 4) ? 100 : group_samples[g] - 1));
      default: target = int'($urandom_range(0, 8191)) - 4096;
    endcase
    group_start[g] = floor_div(target * 2048 + int'($urandom_range(0, 2047)) - group_row[g] * group_step[g], 32);
    if (group_start[g] < -65536) begin
      group_start[g] = -65536;
    end
    if (group_start[g] > 65535) begin
      group_start[g] = 65535;
    end
    group_background[g] = int'($urandom_range(0, 65535));
    group_base[g] = (g == 2) ? -1 : int'($urandom_range(58, 62));
    group_stall[g] = (g == 0 || g == 3) ? 0 : int'($urandom_range(1, 4));
    f0 = position(g, group_row[g]) >>> 11;
    group_window[g] = floor_div(f0 - 1, 8);
    if (group_window[g] > group_samples[g] / 8 - group_beats[g]) begin
      group_window[g] = group_samples[g] / 8 - group_beats[g];
    end
    if (group_window[g] < 0) begin
      group_window[g] = 0;
    end
    first_line = (group_base[g] < 0) ? -group_base[g] : 0;
    last_line = (63 - group_base[g] < 15) ? 63 - group_base[g] : 15;
    group_words[g] = 0;
    for (int line = first_line; line <= last_line; line++) begin
      e = group_base[g] + line;
      for (int b = 0; b < 64; b++) begin
        for (int j = 0; j < group_beats[g]; j++) begin
          for (int i = 0; i < 8; i++) begin
            data[16*i +: 16] = 16'(sample_value(e, b, 8 * (group_window[g] + j) + i));
          end
          beat_data.push_back(data);
          beat_line.push_back(line);
          beat_beam.push_back(b);
          beat_beat.push_back(j);
          beat_last.push_back((line == last_line && b == 63 && j == group_beats[g] - 1) ? 1 : 0);
          beat_group.push_back(g);
        end
      end
      for (int d = 0; d < 4; d++) begin
        for (int column = 0; column < 16; column++) begin
          for (int lane = 0; lane < 4; lane++) begin
            word = range_value(g, d, e, 4 * column + lane);
            expected[word_key(g, line, d, column)][16*lane +: 16] = 16'(word);
          end
          group_words[g] += 1;
        end
      end
    end
  endtask

  int cycle = 0;

  int failed = 0;
  int checked = 0;
  int plan_group = 0;
  int plan_delay = 0;
  int done_groups = 0;
  int expected_half = 0;
  int popped_group = 0;
  int group_first_pop [GROUPS];
  int group_last_pop  [GROUPS];
  int group_pops      [GROUPS];
  int group_done_cycle [GROUPS];
  int last_write_cycle [GROUPS];
  logic [1:0] full = 2'b00;
  int release_delay [2];

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    failed += 1;
  endtask

  assign half_free = !full[half];

  // inputs change on the falling edge and the cycle is observed just
  // before the rising edge that samples them
  int set_full = -1;

  always @(negedge clk) begin
    int key;
    int g;

    // lane control: a half set full by group_done shows from the next cycle,
    // and the next stage of the lane releases each half after a while
    for (int h = 0; h < 2; h++) begin
      if (full[h]) begin
        if (release_delay[h] == 0) begin
          full[h] = 1'b0;
        end else begin
          release_delay[h] -= 1;
        end
      end
    end
    if (set_full >= 0) begin
      full[set_full] = 1'b1;
      release_delay[set_full] = int'($urandom_range(0, 400));
      set_full = -1;
    end

    // plan view
    if (plan_delay > 0) begin
      plan_delay -= 1;
    end
    plan_valid = rst_n && (plan_group < GROUPS) && (plan_delay == 0);
    if (plan_group < GROUPS) begin
      plan_row = 8'(group_row[plan_group]);
      plan_range_start = 17'(group_start[plan_group]);
      plan_range_step = 15'(group_step[plan_group]);
      plan_window_beats = 3'(group_beats[plan_group]);
      plan_samples = 11'(group_samples[plan_group]);
      plan_background = 16'(group_background[plan_group]);
    end

    // input fifo head
    if (beat_data.size() != 0) begin
      g = beat_group[0];
      fifo_valid = (group_stall[g] == 0) || ($urandom_range(0, 7) >= 3'(group_stall[g]));
      fifo_data = beat_data[0];
      fifo_line = 4'(beat_line[0]);
      fifo_beam = 6'(beat_beam[0]);
      fifo_last = beat_last[0] != 0;
    end else begin
      fifo_valid = 1'b0;
    end

    #1;
    cycle += 1;
    if (rst_n) begin
      if (fifo_pop && !fifo_valid) begin
        fail("pop of an empty fifo");
      end
      if (fifo_pop && (!half_free || !plan_valid)) begin
        fail("pop without plan_valid and half_free");
      end
      if (plan_next !== group_done) begin
        fail("plan_next and group_done differ");
      end
      if (int'(half) != expected_half) begin
        fail("half out of step with group_done");
      end
      if (write_enable) begin
        g = done_groups;
        key = word_key(g, int'(write_address[6:3]), int'(write_address[2:1]),
                       8 * int'(write_address[0]) + int'(write_bank));
        if (full[half]) begin
          fail("write into a full half");
        end
        if (!expected.exists(key)) begin
          fail($sformatf("unexpected write bank %0d address %0d", write_bank, write_address));
        end else if (written.exists(key)) begin
          fail($sformatf("second write bank %0d address %0d", write_bank, write_address));
        end else if (write_data !== expected[key]) begin
          fail($sformatf("group %0d bank %0d address %0d: %h, expected %h", g, write_bank,
                         write_address, write_data, expected[key]));
        end else begin
          checked += 1;
        end
        written[key] = 1;
        last_write_cycle[g] = cycle;
      end
      if (group_done) begin
        g = done_groups;
        if (g >= GROUPS) begin
          fail("group_done without a group");
        end else begin
          for (int line = 0; line < 16; line++) begin
            for (int d = 0; d < 4; d++) begin
              for (int column = 0; column < 16; column++) begin
                key = word_key(g, line, d, column);
                if (expected.exists(key) && !written.exists(key)) begin
                  fail($sformatf("group %0d line %0d row %0d column %0d not written", g, line, d, column));
                end
              end
            end
          end
          if (group_last_pop[g] < 0) begin
            fail("group_done before the last pop");
          end
          group_done_cycle[g] = cycle;
        end
        set_full = int'(half);
        done_groups += 1;
        expected_half ^= 1;
      end
      if (plan_next) begin
        plan_group += 1;
        plan_delay = int'($urandom_range(0, 1)) * int'($urandom_range(0, 40));
      end
      if (fifo_pop) begin
        g = beat_group[0];
        if (g != done_groups) begin
          fail("beat of a later group popped before group_done");
        end
        if (group_first_pop[g] < 0) begin
          group_first_pop[g] = cycle;
        end
        group_pops[g] += 1;
        if (beat_last[0] != 0) begin
          group_last_pop[g] = cycle;
        end
        void'(beat_data.pop_front());
        void'(beat_line.pop_front());
        void'(beat_beam.pop_front());
        void'(beat_beat.pop_front());
        void'(beat_last.pop_front());
        void'(beat_group.pop_front());
      end
    end
  end

  initial begin
    int span;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift=%d", shift));
    void'($urandom(seed));
    for (int g = 0; g < GROUPS; g++) begin
      make_group(g);
      group_first_pop[g] = -1;
      group_last_pop[g] = -1;
      group_pops[g] = 0;
      group_done_cycle[g] = -1;
      last_write_cycle[g] = -1;
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    while (done_groups < GROUPS && cycle < 40000) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (done_groups != GROUPS) begin
      fail($sformatf("%0d of %0d groups done", done_groups, GROUPS));
    end
    if (busy) begin
      fail("busy after the last group");
    end
    for (int g = 0; g < GROUPS; g++) begin
      span = group_last_pop[g] - group_first_pop[g] + 1;
      $display("group %0d: row %0d W %0d NS %0d start %0d step %0d window %0d, %0d words, %0d beats in %0d cycles, done %0d cycles after the last pop",
               g, group_row[g], group_beats[g], group_samples[g], group_start[g], group_step[g],
               group_window[g], group_words[g], group_pops[g], span, group_done_cycle[g] - group_last_pop[g]);
      if (group_stall[g] == 0 && span != group_pops[g]) begin
        fail($sformatf("group %0d: bubbles between lines without input stalls", g));
      end
      if (last_write_cycle[g] >= group_done_cycle[g]) begin
        fail($sformatf("group %0d: group_done before its last write", g));
      end
    end
    $display("values: %0d inside, %0d with background taps, %0d background", inside_values,
             partial_values, outside_values);
    if (inside_values == 0 || partial_values == 0 || outside_values == 0) begin
      fail("a kind of value was not covered");
    end
    $display("dsc_range_pass: %0d passed, %0d failed", checked, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "dsc_range_pass unit test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
