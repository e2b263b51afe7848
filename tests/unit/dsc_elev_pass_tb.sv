`timescale 1ns / 1ps

module dsc_elev_pass_tb;

  localparam int ROWS = 48;
  localparam int QUEUE_DEPTH = 16;
  localparam int IN_FLIGHT = 9;
  localparam int MAX_PAIRS = 20000;

  logic clk;
  logic rst_n = 1'b0;
  int   seed = 1;
  int   ready_percent = 70;
  int   steady = 0;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = !clk;
  end

  // row plans
  logic [7:0]  plan_row           [ROWS];
  logic        plan_parity_of     [ROWS];
  logic [17:0] plan_start         [ROWS];
  logic [13:0] plan_step          [ROWS];
  logic [7:0]  plan_first         [ROWS];
  logic [8:0]  plan_count         [ROWS];
  logic [6:0]  plan_base_of       [ROWS];
  logic [8:0]  plan_width_of      [ROWS];
  logic [15:0] plan_background_of [ROWS];
  logic [15:0] row_data           [ROWS][16][256];

  // expected pairs
  logic [31:0] expected_data   [MAX_PAIRS];
  logic [23:0] expected_index  [MAX_PAIRS];
  logic        expected_parity [MAX_PAIRS];
  logic        expected_end    [MAX_PAIRS];
  int          expected_pairs;
  int          expected_errors;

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

  // voxel model, with the lane's window rule
  // int arguments index small arrays
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] voxel(int r, int x, int y, ref int error);
    int position;
    int line;
    int phase;
    int sum;
    int sample;
    int tap_line;
    int base;
    base = int'($signed(plan_base_of[r]));
    position = (int'($signed(plan_start[r])) <<< 5) + y * int'(plan_step[r]);
    line = position >>> 11;
    phase = (position >> 6) & 31;
    sum = 0;
    for (int t = 0; t < 4; t++) begin
      tap_line = line - 1 + t;
      if (tap_line < 0 || tap_line > 63) begin
        sample = int'(plan_background_of[r]);
      end else if (tap_line - base < 0 || tap_line - base > 15) begin
        sample = int'(plan_background_of[r]);
        error = 1;
      end else begin
        sample = int'(row_data[r][tap_line - base][x]);
      end
      sum += coefficient(phase, t) * sample;
    end
    if (line < 0 || line > 63) begin
      return plan_background_of[r];
    end
    sum = (sum + 512) >>> 10;
    if (sum < 0) begin
      return 16'd0;
    end
    if (sum > 65535) begin
      return 16'hffff;
    end
    return 16'(sum);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    int base;
    int target;
    int width;
    int count;
    int first;
    int step;
    int error;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("ready=%d", ready_percent)) begin
    end
    if ($value$plusargs("steady=%d", steady)) begin
    end
    void'($urandom(seed));
    expected_pairs = 0;
    expected_errors = 0;
    for (int r = 0; r < ROWS; r++) begin
      plan_row[r] = 8'(r + 3);
      plan_parity_of[r] = 1'((r / 20) & 1);
      if (steady != 0) begin
        base = 20;
        width = 64;
        count = 12;
        step = 1024;
      end else begin
        base = int'($urandom_range(0, 65)) - 1;
        width = 2 * int'($urandom_range(1, 20));
        count = ($urandom_range(0, 5) == 0) ? 0 : int'($urandom_range(1, 6));
        step = int'($urandom_range(0, 3 * 2048));
        if ($urandom_range(0, 9) == 0) begin
          width = 2 * int'($urandom_range(100, 128));
          count = 1;
        end
      end
      first = int'($urandom_range(0, 255 - count));
      // most shares land inside the window, some near its edges
      if (steady != 0) begin
        target = (base + 2) <<< 11;
      end else if ($urandom_range(0, 3) == 0) begin
        target = ((base - 3) <<< 11) + int'($urandom_range(0, 22 * 2048));
      end else begin
        target = ((base + 1) <<< 11) + int'($urandom_range(0, 10 * 2048));
      end
      plan_width_of[r] = 9'(width);
      plan_count[r] = 9'(count);
      plan_first[r] = 8'(first);
      plan_step[r] = 14'(step);
      plan_base_of[r] = 7'(base);
      plan_start[r] = 18'((target - first * step) >>> 5);
      plan_background_of[r] = 16'($urandom);
      if ($test$plusargs("verbose")) $display("row %0d base %0d width %0d first %0d count %0d step %0d start %0d", r, base, width, first, count, step, $signed(plan_start[r]));
      for (int line = 0; line < 16; line++) begin
        for (int x = 0; x < 256; x++) begin
          row_data[r][line][x] = 16'($urandom);
        end
      end
      for (int y = first; y < first + count; y++) begin
        error = 0;
        for (int x = 0; x < width; x += 2) begin
          expected_data[expected_pairs][15:0] = voxel(r, x, y, error);
          expected_data[expected_pairs][31:16] = voxel(r, x + 1, y, error);
          expected_index[expected_pairs] = 24'(r + 3) << 16 | 24'(y) << 8 | 24'(x);
          expected_parity[expected_pairs] = plan_parity_of[r];
          expected_end[expected_pairs] = (y == first + count - 1) && (x == width - 2);
          expected_pairs++;
          if (error != 0) begin
            expected_errors++;
          end
          error = 0;
        end
      end
    end
  end

  // plan view
  int          plan_index;
  logic        plan_valid;
  logic        plan_next;

  assign plan_valid = rst_n && (plan_index < ROWS);

  always @(posedge clk) begin
    if (!rst_n) begin
      plan_index <= 0;
    end else if (plan_next) begin
      plan_index <= plan_index + 1;
    end
  end

  // row writer, standing in for the beam pass
  logic        write_enable;
  logic        write_half;
  logic [2:0]  write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_row_done;
  logic        target_free;
  int          write_row;
  int          write_line;
  int          write_word;
  logic        writing;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 0;
      write_line <= 0;
      write_word <= 0;
      writing <= 1'b0;
      write_enable <= 1'b0;
      write_row_done <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      write_row_done <= 1'b0;
      if (!writing && !write_row_done && write_row < ROWS && target_free && $urandom_range(0, 3) != 0) begin
        writing <= 1'b1;
        write_line <= 0;
        write_word <= 0;
      end else if (writing) begin
        write_enable <= 1'b1;
        write_half <= 1'(write_row & 1);
        write_bank <= 3'(write_line % 8);
        write_address <= 7'(64 * (write_line / 8) + write_word);
        for (int i = 0; i < 4; i++) begin
          write_data[16*i +: 16] <= row_data[write_row][write_line][4 * write_word + i];
        end
        if (write_word == (int'(plan_width_of[write_row]) + 3) / 4 - 1) begin
          write_word <= 0;
          if (write_line == 15) begin
            writing <= 1'b0;
            write_row_done <= 1'b1;
            write_row <= write_row + 1;
          end else begin
            write_line <= write_line + 1;
          end
        end else begin
          write_word <= write_word + 1;
        end
      end
    end
  end

  // the flag set must follow the last write, which lands at the same edge
  logic write_done_late;

  always @(posedge clk) begin
    write_done_late <= write_row_done;
  end

  // output queue model
  int   queue_count;
  logic pair_room;

  assign pair_room = (queue_count <= QUEUE_DEPTH - IN_FLIGHT);

  // design under test
  logic          source_full;
  logic          source_half;
  logic          row_done;
  logic          read_enable;
  logic [55:0]   read_address;
  logic [1023:0] read_data;
  logic          pair_valid;
  logic [31:0]   pair_data;
  logic [23:0]   pair_index;
  logic          pair_parity;
  logic          pair_end;
  logic          window_error;
  logic          busy;
  logic          unused_free;
  logic          unused_full;
  logic          unused_root_enable;
  logic          unused_range_enable;
  logic          unused_beam_enable;
  logic          unused_elev_enable;
  logic          unused_busy;

  dsc_lane_buffer u_buffer2 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_half    (write_half),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_half     (source_half),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  dsc_lane_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .range_group_done (1'b0),
    .range_half       (1'b0),
    .range_half_free  (unused_free),
    .beam_source_done (1'b0),
    .beam_source_half (1'b0),
    .beam_source_full (unused_full),
    .beam_row_done    (write_done_late),
    .beam_target_half (1'(write_row & 1)),
    .beam_target_free (target_free),
    .elev_row_done    (row_done),
    .elev_source_half (source_half),
    .elev_source_full (source_full),
    .plan_arriving    (1'b0),
    .plan_held        (1'b0),
    .beat_arriving    (1'b0),
    .beat_held        (1'b0),
    .pair_held        (1'b0),
    .range_plan_valid (1'b0),
    .range_busy       (1'b0),
    .range_pulse      (1'b0),
    .beam_plan_valid  (1'b0),
    .beam_busy        (1'b0),
    .beam_pulse       (1'b0),
    .elev_plan_valid  (1'b0),
    .elev_busy        (1'b0),
    .elev_pulse       (1'b0),
    .root_enable      (unused_root_enable),
    .range_enable     (unused_range_enable),
    .beam_enable      (unused_beam_enable),
    .elev_enable      (unused_elev_enable),
    .busy             (unused_busy)
  );

  dsc_elev_pass u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .plan_valid       (plan_valid),
    .plan_row         (plan_row[plan_index % ROWS]),
    .plan_parity      (plan_parity_of[plan_index % ROWS]),
    .plan_elev_start  (plan_start[plan_index % ROWS]),
    .plan_elev_step   (plan_step[plan_index % ROWS]),
    .plan_share_first (plan_first[plan_index % ROWS]),
    .plan_share_count (plan_count[plan_index % ROWS]),
    .plan_base        (plan_base_of[plan_index % ROWS]),
    .plan_width       (plan_width_of[plan_index % ROWS]),
    .plan_background  (plan_background_of[plan_index % ROWS]),
    .plan_next        (plan_next),
    .source_full      (source_full),
    .source_half      (source_half),
    .row_done         (row_done),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_index       (pair_index),
    .pair_parity      (pair_parity),
    .pair_end         (pair_end),
    .pair_room        (pair_room),
    .window_error     (window_error),
    .busy             (busy)
  );

  // checks
  int   received;
  int   errors_seen;
  int   rows_done;
  int   plans_taken;
  int   failures;
  int   check_failures;
  int   cycle;
  int   first_pair_cycle;
  int   last_pair_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 0;
      check_failures <= 0;
      received <= 0;
      errors_seen <= 0;
      rows_done <= 0;
      plans_taken <= 0;
    end else begin
      queue_count <= queue_count + int'(pair_valid)
        - int'(queue_count > 0 && $urandom_range(0, 99) < ready_percent);
      if (queue_count > QUEUE_DEPTH) begin
        $error("output queue overflow: %0d pairs", queue_count);
        check_failures <= check_failures + 1;
      end
      if (pair_valid) begin
        if (received >= expected_pairs) begin
          $error("unexpected pair %08x at index %06x", pair_data, pair_index);
          check_failures <= check_failures + 1;
        end else if (pair_data !== expected_data[received] || pair_index !== expected_index[received]
            || pair_parity !== expected_parity[received] || pair_end !== expected_end[received]) begin
          $error("pair %0d: got %08x index %06x parity %0d end %0d, expected %08x index %06x parity %0d end %0d",
            received, pair_data, pair_index, pair_parity, pair_end, expected_data[received],
            expected_index[received], expected_parity[received], expected_end[received]);
          check_failures <= check_failures + 1;
        end
        if (received == 0) begin
          first_pair_cycle <= cycle;
        end
        last_pair_cycle <= cycle;
        received <= received + 1;
      end
      if (window_error) begin
        errors_seen <= errors_seen + 1;
      end
      if (row_done) begin
        rows_done <= rows_done + 1;
      end
      if (plan_next) begin
        plans_taken <= plans_taken + 1;
      end
      if (read_enable && source_full !== 1'b1) begin
        $error("read of a half that is not full");
        check_failures <= check_failures + 1;
      end
      if (write_enable && write_half == source_half && source_full) begin
        $error("write into the half being read");
        check_failures <= check_failures + 1;
      end
    end
  end

  initial begin
    failures = 0;
    cycle = 0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    while (cycle < 200000 && !(rows_done == ROWS && received == expected_pairs && !busy)) begin
      @(posedge clk);
      cycle++;
    end
    repeat (20) @(posedge clk);
    failures += check_failures;
    if (received != expected_pairs || rows_done != ROWS || plans_taken != ROWS) begin
      $error("received %0d of %0d pairs, %0d rows done, %0d plans taken", received, expected_pairs, rows_done, plans_taken);
      failures++;
    end
    if (errors_seen != expected_errors) begin
      $error("window errors: %0d seen, %0d expected", errors_seen, expected_errors);
      failures++;
    end
    if (busy) begin
      $error("pass still busy at the end");
      failures++;
    end
    $display("pairs %0d, window errors %0d, cycles from first to last pair %0d", received, errors_seen,
      last_pair_cycle - first_pair_cycle + 1);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
