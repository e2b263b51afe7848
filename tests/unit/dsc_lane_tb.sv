`timescale 1ns / 1ps

module dsc_lane_tb;

  localparam int MAX_ROWS = 16;
  localparam int MAX_PAIRS = 60000;

  logic clk;
  logic rst_n = 1'b0;

  real period_ns = 0.714;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    // the half period comes from a plusarg, so it is not a constant
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = !clk;
    /* verilator lint_on ZERODLY */
  end

  // run settings
  int seed = 1;
  int ready_percent = 70;
  int send_percent = 80;
  int rate = 0;
  int random_geometry = 0;
  int samples;
  int volumes;
  int depth [2];
  int width;
  int window_beats [2];
  int failures;
  int check_failures;

  // volume geometry
  logic [16:0] volume_range_start [2];
  logic [14:0] volume_range_step  [2];
  logic [15:0] volume_background  [2];
  logic [17:0] beam_start [2][MAX_ROWS];
  logic [13:0] beam_step  [2][MAX_ROWS];
  logic [17:0] elev_start [2][MAX_ROWS];
  logic [13:0] elev_step  [2][MAX_ROWS];
  logic [7:0]  share_first [2][MAX_ROWS];
  logic [8:0]  share_count [2][MAX_ROWS];
  int          base [2][MAX_ROWS / 4];

  // int arguments index small arrays
  /* verilator lint_off UNUSEDSIGNAL */
  // interpolator model
  function automatic int rounded_sixty_fourth(int value);
    if (value >= 0) begin
      return (value + 32) / 64;
    end
    return -((-value + 32) / 64);
  endfunction

  function automatic int coefficient(int k, int t);
    int c0;
    int c2;
    int c3;
    c0 = rounded_sixty_fourth(-k * k * k + 64 * k * k - 1024 * k);
    c2 = rounded_sixty_fourth(-3 * k * k * k + 128 * k * k + 1024 * k);
    c3 = rounded_sixty_fourth(k * k * k - 32 * k * k);
    case (t)
      0: return c0;
      1: return 1024 - c0 - c2 - c3;
      2: return c2;
      default: return c3;
    endcase
  endfunction

  function automatic int interpolate(int phase, int s0, int s1, int s2, int s3);
    int sum;
    sum = coefficient(phase, 0) * s0 + coefficient(phase, 1) * s1 + coefficient(phase, 2) * s2
      + coefficient(phase, 3) * s3;
    sum = (sum + 512) >>> 10;
    if (sum < 0) begin
      return 0;
    end
    if (sum > 65535) begin
      return 65535;
    end
    return sum;
  endfunction

  // input samples as the verification plan defines them
  function automatic logic [15:0] sample(int volume, int line, int beam, int index);
    logic [31:0] h;
    h = 32'(seed) * 32'h9E3779B1 + 32'(volume) * 32'h85EBCA77 + 32'(line) * 32'hC2B2AE3D
      + 32'(beam) * 32'h27D4EB2F + 32'(index) * 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  function automatic int range_position(int v, int z);
    return (int'($signed(volume_range_start[v])) <<< 5) + z * int'(volume_range_step[v]);
  endfunction

  function automatic int window_start(int v, int g);
    int w;
    w = ((range_position(v, 4 * g) >>> 11) - 1) >>> 3;
    if (w > samples / 8 - window_beats[v]) begin
      w = samples / 8 - window_beats[v];
    end
    if (w < 0) begin
      w = 0;
    end
    return w;
  endfunction

  // pass models
  int range_out [2][MAX_ROWS][64][64];
  int beam_out  [2][MAX_ROWS][64][256];

  task automatic model_row(int v, int z);
    int position;
    int line;
    int phase;
    int w;
    int s [4];
    int n;
    int background;
    background = int'(volume_background[v]);
    w = window_start(v, z / 4);
    position = range_position(v, z);
    line = position >>> 11;
    phase = (position >> 6) & 31;
    for (int e = 0; e < 64; e++) begin
      for (int b = 0; b < 64; b++) begin
        for (int t = 0; t < 4; t++) begin
          n = line - 1 + t;
          if (n < 0 || n >= samples || n < 8 * w || n >= 8 * (w + window_beats[v])) begin
            s[t] = background;
          end else begin
            s[t] = int'(sample(v, e, b, n));
          end
        end
        range_out[v][z][e][b] = (line < 0 || line >= samples) ? background : interpolate(phase, s[0], s[1], s[2], s[3]);
      end
    end
    for (int e = 0; e < 64; e++) begin
      for (int x = 0; x < width; x++) begin
        position = (int'($signed(beam_start[v][z])) <<< 5) + x * int'(beam_step[v][z]);
        line = position >>> 11;
        phase = (position >> 6) & 31;
        for (int t = 0; t < 4; t++) begin
          n = line - 1 + t;
          s[t] = (n < 0 || n > 63) ? background : range_out[v][z][e][n];
        end
        beam_out[v][z][e][x] = (line < 0 || line > 63) ? background : interpolate(phase, s[0], s[1], s[2], s[3]);
      end
    end
  endtask

  function automatic int voxel(int v, int z, int x, int y, ref int error);
    int position;
    int line;
    int phase;
    int n;
    int s [4];
    int background;
    background = int'(volume_background[v]);
    position = (int'($signed(elev_start[v][z])) <<< 5) + y * int'(elev_step[v][z]);
    line = position >>> 11;
    phase = (position >> 6) & 31;
    for (int t = 0; t < 4; t++) begin
      n = line - 1 + t;
      if (n < 0 || n > 63) begin
        s[t] = background;
      end else if (n - base[v][z / 4] < 0 || n - base[v][z / 4] > 15) begin
        s[t] = background;
        error = 1;
      end else begin
        s[t] = beam_out[v][z][n][x];
      end
    end
    return (line < 0 || line > 63) ? background : interpolate(phase, s[0], s[1], s[2], s[3]);
  endfunction

  // expected pairs, in the lane's order
  logic [31:0] expected_data   [MAX_PAIRS];
  logic [23:0] expected_index  [MAX_PAIRS];
  logic        expected_parity [MAX_PAIRS];
  logic        expected_end    [MAX_PAIRS];
  int          expected_pairs = 0;
  int          expected_errors = 0;
  int          expected_beats = 0;
  int          ideal_cycles = 0;

  // geometry: small and legal, with one illegal base for the window check
  task automatic make_geometry();
    int target;
    int first;
    int count;
    int step;
    volumes = (rate != 0) ? 1 : 2;
    width = (rate != 0) ? 256 : 16;
    window_beats[0] = 3;
    window_beats[1] = 4;
    samples = 64;
    depth[0] = 8;
    depth[1] = 4;
    for (int v = 0; v < volumes; v++) begin
      volume_range_start[v] = 17'((v == 0) ? 2918 : -70);
      volume_range_step[v] = 15'((v == 0) ? 5530 : 6100);
      volume_background[v] = 16'((v == 0) ? 16'h1234 : 16'h0777);
      for (int g = 0; g < depth[v] / 4; g++) begin
        base[v][g] = 20 + 3 * g - 21 * v;
      end
      for (int z = 0; z < depth[v]; z++) begin
        beam_start[v][z] = 18'((z == 2) ? -200 : 150 + 13 * z);
        beam_step[v][z] = 14'((rate != 0) ? 480 : 6000 + 37 * z);
        step = 2600 + 150 * z;
        count = (rate != 0) ? 43 : 3 + z % 3;
        first = 40 + z;
        if (v == 1 && z == 1) begin
          count = 0;
        end
        if (rate != 0) begin
          step = 500;
        end
        // share positions from base + 1.3 lines on; one row of the second
        // volume reaches past its window
        target = ((base[v][z / 4] + 1) <<< 11) + 600 + 100 * z;
        if (v == 1 && z == 3) begin
          target += 12 * 2048;
        end
        elev_step[v][z] = 14'(step);
        elev_start[v][z] = 18'((target - first * step) >>> 5);
        share_first[v][z] = 8'(first);
        share_count[v][z] = 9'(count);
      end
    end
  endtask

  // random legal geometry: every share stays inside lines base + 1 to
  // base + 12 of its window, and the range step keeps the window rule
  task automatic make_random_geometry();
    int target;
    int first;
    int count;
    int step;
    int samples_choice [5] = '{40, 48, 56, 64, 128};
    samples = samples_choice[$urandom_range(0, 4)];
    width = 2 * int'($urandom_range(1, 16));
    for (int v = 0; v < volumes; v++) begin
      window_beats[v] = int'($urandom_range(3, 5));
      volume_range_start[v] = 17'(int'($urandom_range(0, samples * 64 + 512)) - 512);
      volume_range_step[v] = 15'($urandom_range(0, (8 * window_beats[v] - 12) * 2048 / 3));
      volume_background[v] = 16'($urandom);
      for (int g = 0; g < depth[v] / 4; g++) begin
        base[v][g] = int'($urandom_range(0, 51)) - 1;
      end
      for (int z = 0; z < depth[v]; z++) begin
        beam_start[v][z] = 18'(int'($urandom_range(0, 4400)) - 300);
        beam_step[v][z] = 14'($urandom_range(0, 4 * 2048));
        count = int'($urandom_range(0, 5));
        first = int'($urandom_range(0, 250 - count));
        step = (count > 1) ? int'($urandom_range(0, 10 * 2048 / (count - 1))) : int'($urandom_range(0, 4096));
        target = ((base[v][z / 4] + 1) <<< 11)
          + int'($urandom_range(0, 12 * 2048 - 64 - ((count > 1) ? (count - 1) * step : 0)));
        elev_step[v][z] = 14'(step);
        elev_start[v][z] = 18'((target - first * step + 31) >>> 5);
        share_first[v][z] = 8'(first);
        share_count[v][z] = 9'(count);
      end
    end
  endtask

  task automatic make_expected();
    int error;
    for (int v = 0; v < volumes; v++) begin
      for (int z = 0; z < depth[v]; z++) begin
        model_row(v, z);
        for (int y = int'(share_first[v][z]); y < int'(share_first[v][z]) + int'(share_count[v][z]); y++) begin
          for (int x = 0; x < width; x += 2) begin
            error = 0;
            expected_data[expected_pairs][15:0] = 16'(voxel(v, z, x, y, error));
            expected_data[expected_pairs][31:16] = 16'(voxel(v, z, x + 1, y, error));
            expected_index[expected_pairs] = 24'(z * 65536 + y * 256 + x);
            expected_parity[expected_pairs] = 1'(v);
            expected_end[expected_pairs] = (y == int'(share_first[v][z]) + int'(share_count[v][z]) - 1)
              && (x == width - 2);
            expected_errors += error;
            expected_pairs++;
          end
        end
        ideal_cycles += int'(share_count[v][z]) * width / 2;
      end
      for (int g = 0; g < depth[v] / 4; g++) begin
        for (int e = base[v][g]; e <= base[v][g] + 15; e++) begin
          if (e >= 0 && e <= 63) begin
            expected_beats += 64 * window_beats[v];
          end
        end
      end
    end
  endtask

  /* verilator lint_on UNUSEDSIGNAL */

  // design under test
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_line;
  logic [5:0]   in_beam;
  logic [2:0]   in_beat;
  logic         in_last;
  logic         in_credit;
  logic         plan_valid;
  logic         plan_ready;
  logic [7:0]   plan_row;
  logic         plan_parity;
  logic [17:0]  plan_beam_start;
  logic [13:0]  plan_beam_step;
  logic [17:0]  plan_elev_start;
  logic [13:0]  plan_elev_step;
  logic [7:0]   plan_share_first;
  logic [8:0]   plan_share_count;
  logic [6:0]   plan_base;
  logic [16:0]  plan_range_start;
  logic [14:0]  plan_range_step;
  logic [2:0]   plan_window_beats;
  logic [10:0]  plan_samples;
  logic [8:0]   plan_width;
  logic [15:0]  plan_background;
  logic         vox_valid;
  logic         vox_ready;
  logic [31:0]  vox_data;
  logic [23:0]  vox_index;
  logic         vox_parity;
  logic         vox_end;
  logic         stat_busy;
  logic         stat_row_done;
  logic         stat_window_error;
  logic [7:0]   unused_scan_out;

  dsc_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_id           (3'd2),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_line           (in_line),
    .in_beam           (in_beam),
    .in_beat           (in_beat),
    .in_last           (in_last),
    .in_credit         (in_credit),
    .plan_valid        (plan_valid),
    .plan_ready        (plan_ready),
    .plan_row          (plan_row),
    .plan_parity       (plan_parity),
    .plan_beam_start   (plan_beam_start),
    .plan_beam_step    (plan_beam_step),
    .plan_elev_start   (plan_elev_start),
    .plan_elev_step    (plan_elev_step),
    .plan_share_first  (plan_share_first),
    .plan_share_count  (plan_share_count),
    .plan_base         (plan_base),
    .plan_range_start  (plan_range_start),
    .plan_range_step   (plan_range_step),
    .plan_window_beats (plan_window_beats),
    .plan_samples      (plan_samples),
    .plan_width        (plan_width),
    .plan_background   (plan_background),
    .vox_valid         (vox_valid),
    .vox_ready         (vox_ready),
    .vox_data          (vox_data),
    .vox_index         (vox_index),
    .vox_parity        (vox_parity),
    .vox_end           (vox_end),
    .stat_busy         (stat_busy),
    .stat_row_done     (stat_row_done),
    .stat_window_error (stat_window_error),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (unused_scan_out)
  );

  // plan sender against eight credits, as the top sends
  int plan_credits;
  int plan_volume;
  int plan_z;
  int plans_freed;

  always @(posedge clk) begin
    if (!rst_n) begin
      plan_credits <= 8;
      plan_valid <= 1'b0;
      plan_volume <= 0;
      plan_z <= 0;
      plans_freed <= 0;
    end else begin
      plan_valid <= 1'b0;
      if (plan_ready) begin
        plans_freed <= plans_freed + 1;
      end
      if (plan_credits > 0 && plan_volume < volumes && int'($urandom_range(0, 99)) < send_percent) begin
        plan_credits <= plan_credits - 1 + int'(plan_ready);
        plan_valid <= 1'b1;
        plan_row <= 8'(plan_z);
        plan_parity <= 1'(plan_volume);
        plan_beam_start <= beam_start[plan_volume][plan_z];
        plan_beam_step <= beam_step[plan_volume][plan_z];
        plan_elev_start <= elev_start[plan_volume][plan_z];
        plan_elev_step <= elev_step[plan_volume][plan_z];
        plan_share_first <= share_first[plan_volume][plan_z];
        plan_share_count <= share_count[plan_volume][plan_z];
        plan_base <= 7'(base[plan_volume][plan_z / 4]);
        plan_range_start <= volume_range_start[plan_volume];
        plan_range_step <= volume_range_step[plan_volume];
        plan_window_beats <= 3'(window_beats[plan_volume]);
        plan_samples <= 11'(samples);
        plan_width <= 9'(width);
        plan_background <= volume_background[plan_volume];
        if (plan_z == depth[plan_volume] - 1) begin
          plan_z <= 0;
          plan_volume <= plan_volume + 1;
        end else begin
          plan_z <= plan_z + 1;
        end
      end else begin
        plan_credits <= plan_credits + int'(plan_ready);
      end
    end
  end

  // beat sender against credits
  int credits;
  int beat_volume;
  int beat_group;
  int beat_line;
  int beat_beam;
  int beat_number;
  int beats_sent;
  int credits_returned;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int last_line(int v, int g);
    return (base[v][g] + 15 > 63) ? 63 : base[v][g] + 15;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    int w;
    if (!rst_n) begin
      in_valid <= 1'b0;
      credits <= 16;
      beat_volume <= 0;
      beat_group <= 0;
      beat_line <= 0;
      beat_beam <= 0;
      beat_number <= 0;
      beats_sent <= 0;
      credits_returned <= 0;
    end else begin
      in_valid <= 1'b0;
      if (beat_volume < volumes && beat_line == 0 && beat_beam == 0 && beat_number == 0 && base[beat_volume][beat_group] < 0) begin
        beat_line <= -base[beat_volume][beat_group];
      end else if (beat_volume < volumes && credits > 0 && int'($urandom_range(0, 99)) < send_percent) begin
        w = window_start(beat_volume, beat_group);
        in_valid <= 1'b1;
        for (int i = 0; i < 8; i++) begin
          in_data[16*i +: 16] <= sample(beat_volume, base[beat_volume][beat_group] + beat_line, beat_beam,
            8 * (w + beat_number) + i);
        end
        in_line <= 4'(beat_line);
        in_beam <= 6'(beat_beam);
        in_beat <= 3'(beat_number);
        in_last <= (base[beat_volume][beat_group] + beat_line == last_line(beat_volume, beat_group))
          && beat_beam == 63 && beat_number == window_beats[beat_volume] - 1;
        beats_sent <= beats_sent + 1;
        credits <= credits - 1 + int'(in_credit);
        if (beat_number < window_beats[beat_volume] - 1) begin
          beat_number <= beat_number + 1;
        end else begin
          beat_number <= 0;
          if (beat_beam < 63) begin
            beat_beam <= beat_beam + 1;
          end else begin
            beat_beam <= 0;
            if (base[beat_volume][beat_group] + beat_line < last_line(beat_volume, beat_group)) begin
              beat_line <= beat_line + 1;
            end else begin
              beat_line <= 0;
              if (beat_group < depth[beat_volume] / 4 - 1) begin
                beat_group <= beat_group + 1;
              end else begin
                beat_group <= 0;
                beat_volume <= beat_volume + 1;
              end
            end
          end
        end
      end else begin
        credits <= credits + int'(in_credit);
      end
      if (in_credit) begin
        credits_returned <= credits_returned + 1;
      end
    end
  end

  // voxel receiver with random backpressure
  logic [1:0] ready_history;
  int         received;
  int         rows_done;
  int         window_errors;
  int         cycle;
  int         row_start_cycle;
  int         row_cycles_total;
  int         row_cycles_max;

  always @(posedge clk) begin
    if (!rst_n) begin
      vox_ready <= 1'b0;
      ready_history <= '0;
      received <= 0;
      rows_done <= 0;
      window_errors <= 0;
      row_cycles_total <= 0;
      row_cycles_max <= 0;
      row_start_cycle <= 0;
      check_failures <= 0;
    end else begin
      vox_ready <= int'($urandom_range(0, 99)) < ready_percent;
      ready_history <= {ready_history[0], vox_ready};
      if (vox_valid) begin
        if (!ready_history[1]) begin
          $error("vox_valid without the lane's copy of vox_ready");
          check_failures <= check_failures + 1;
        end
        if (received >= expected_pairs) begin
          $error("unexpected pair %08x at index %06x", vox_data, vox_index);
          check_failures <= check_failures + 1;
        end else if (vox_data !== expected_data[received] || vox_index !== expected_index[received]
            || vox_parity !== expected_parity[received] || vox_end !== expected_end[received]) begin
          $error("pair %0d: got %08x index %06x parity %0d end %0d, expected %08x index %06x parity %0d end %0d",
            received, vox_data, vox_index, vox_parity, vox_end, expected_data[received],
            expected_index[received], expected_parity[received], expected_end[received]);
          check_failures <= check_failures + 1;
        end
        received <= received + 1;
      end
      if (stat_row_done) begin
        rows_done <= rows_done + 1;
        // rows after the first show the steady rate
        if (rows_done > 0) begin
          row_cycles_total <= row_cycles_total + cycle - row_start_cycle;
          if (cycle - row_start_cycle > row_cycles_max) begin
            row_cycles_max <= cycle - row_start_cycle;
          end
        end
        row_start_cycle <= cycle;
      end
      if (stat_window_error) begin
        window_errors <= window_errors + 1;
      end
      // a credit returned before its plan or beat has left would let the
      // sender overrun the lane's queue or FIFO
      if (plan_credits > 8 || credits > 16) begin
        $error("more credits returned than plans or beats sent");
        check_failures <= check_failures + 1;
      end
    end
  end

  initial begin
    int rows;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("ready=%d", ready_percent)) begin
    end
    if ($value$plusargs("send=%d", send_percent)) begin
    end
    if ($value$plusargs("rate=%d", rate)) begin
    end
    if ($value$plusargs("random=%d", random_geometry)) begin
    end
    void'($urandom(seed));
    make_geometry();
    if (random_geometry != 0) begin
      make_random_geometry();
    end
    make_expected();
    rows = 0;
    for (int v = 0; v < volumes; v++) begin
      rows += depth[v];
    end
    cycle = 0;
    failures = 0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    while (cycle < 400000 && !(received == expected_pairs && rows_done == rows && !stat_busy && cycle > 100)) begin
      @(posedge clk);
      cycle++;
      if (rst_n && $isunknown({in_credit, plan_ready, vox_valid, stat_busy, stat_row_done, stat_window_error})) begin
        $error("unknown control output after reset");
        failures++;
      end
    end
    repeat (10) @(posedge clk);
    failures += check_failures;
    if (received != expected_pairs || rows_done != rows) begin
      $error("received %0d of %0d pairs, %0d of %0d rows done", received, expected_pairs, rows_done, rows);
      failures++;
    end
    if (plans_freed != rows) begin
      $error("plan credits: %0d returned for %0d rows", plans_freed, rows);
      failures++;
    end
    if (beats_sent != expected_beats || credits_returned != expected_beats) begin
      $error("beats: %0d sent, %0d credits back, %0d expected", beats_sent, credits_returned, expected_beats);
      failures++;
    end
    if (window_errors != expected_errors) begin
      $error("window errors: %0d seen, %0d expected", window_errors, expected_errors);
      failures++;
    end
    if (stat_busy) begin
      $error("lane still busy at the end");
      failures++;
    end
    $display("pairs %0d, beats %0d, window errors %0d, rows %0d, cycles %0d", received, beats_sent,
      window_errors, rows_done, cycle);
    if (rows_done > 1) begin
      $display("cycles a row after the first: mean %0d, max %0d, ideal %0d", row_cycles_total / (rows_done - 1),
        row_cycles_max, ideal_cycles / rows);
    end
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
