`timescale 1ps/1ps

module dsc_splitter_tb;

  localparam int LANES = 6;
  localparam int VOLUMES = 10;
  localparam int RESET_VOLUME = 6;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   line;
    logic [5:0]   beam;
    logic [2:0]   beat;
    logic         last;
  } lane_beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #357 clk = ~clk;

  logic         bf_tvalid = 1'b0;
  logic         bf_tready;
  logic [127:0] bf_tdata = '0;
  logic         bf_tlast = 1'b0;
  logic         bf_tuser = 1'b0;

  logic [8:0]  cfg_width = 9'd256;
  logic [8:0]  cfg_height = 9'd256;
  logic [8:0]  cfg_depth = 9'd4;
  logic [10:0] cfg_samples = 11'd1024;
  logic [2:0]  cfg_window_beats = 3'd3;
  logic [16:0] cfg_range_start = '0;
  logic [14:0] cfg_range_step = 15'h2000;
  logic [15:0] cfg_background = '0;

  logic        error_frame;
  logic        volume_done = 1'b0;
  logic        volume_done_parity = 1'b0;
  logic [1:0]  volumes_in_flight;
  logic        volume_start;
  logic [8:0]  snap_width;
  logic [8:0]  snap_height;
  logic [8:0]  snap_depth;
  logic [10:0] snap_samples;
  logic [2:0]  snap_window_beats;
  logic [16:0] snap_range_start;
  logic [14:0] snap_range_step;
  logic [15:0] snap_background;
  logic        snap_parity;
  logic        group_valid = 1'b0;
  logic [41:0] group_base = '0;
  logic        group_ready;
  logic [5:0]  lane_credit;
  logic [5:0]  beat_valid;
  logic [127:0] beat_data;
  logic [23:0] beat_line;
  logic [5:0]  beat_beam;
  logic [2:0]  beat_beat;
  logic [5:0]  beat_last;
  logic        clock_enable;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the splitter's own clock gate, held open through reset as in the top
  logic work_clk;
  int   gated_cycles = 0;

  dsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (work_clk)
  );

  always @(posedge clk) begin
    if (!(clock_enable | ~rst_n)) begin
      gated_cycles++;
    end
  end

  dsc_splitter u_splitter (
    .clk               (clk),
    .work_clk          (work_clk),
    .rst_n             (rst_n),
    .port_rst_n        (rst_n),
    .bf_tvalid         (bf_tvalid),
    .bf_tready         (bf_tready),
    // verilator lint_off PINCONNECTEMPTY
    .port_ready        (),
    // verilator lint_on PINCONNECTEMPTY
    .bf_tdata          (bf_tdata),
    .bf_tlast          (bf_tlast),
    .bf_tuser          (bf_tuser),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_depth         (cfg_depth),
    .cfg_samples       (cfg_samples),
    .cfg_window_beats  (cfg_window_beats),
    .cfg_range_start   (cfg_range_start),
    .cfg_range_step    (cfg_range_step),
    .cfg_background    (cfg_background),
    .error_frame       (error_frame),
    .volume_done       (volume_done),
    .volume_done_parity (volume_done_parity),
    .volumes_in_flight (volumes_in_flight),
    .volume_start      (volume_start),
    .snap_width        (snap_width),
    .snap_height       (snap_height),
    .snap_depth        (snap_depth),
    .snap_samples      (snap_samples),
    .snap_window_beats (snap_window_beats),
    .snap_range_start  (snap_range_start),
    .snap_range_step   (snap_range_step),
    .snap_background   (snap_background),
    .snap_parity       (snap_parity),
    .group_valid       (group_valid),
    .group_base        (group_base),
    .group_ready       (group_ready),
    .lane_credit       (lane_credit),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_line         (beat_line),
    .beat_beam         (beat_beam),
    .beat_beat         (beat_beat),
    .beat_last         (beat_last),
    .clock_enable      (clock_enable)
  );

  // spine, one stage a lane column, lanes in column order 0 3 1 4 2 5
  logic [5:0]  column_valid [3];
  logic [127:0] column_data [3];
  logic [23:0] column_line [3];
  logic [5:0]  column_beam [3];
  logic [2:0]  column_beat [3];
  logic [5:0]  column_last [3];
  logic [5:0]  column_credit [3];
  logic [5:0]  lane_in_credit;

  logic [5:0]  ordered_valid;
  logic [23:0] ordered_line;
  logic [5:0]  ordered_last;

  assign ordered_valid = {beat_valid[5], beat_valid[2], beat_valid[4], beat_valid[1], beat_valid[3], beat_valid[0]};
  assign ordered_last = {beat_last[5], beat_last[2], beat_last[4], beat_last[1], beat_last[3], beat_last[0]};
  assign ordered_line = {beat_line[23:20], beat_line[11:8], beat_line[19:16], beat_line[7:4], beat_line[15:12], beat_line[3:0]};

  dsc_spine_stage #(.LANES(6)) u_column0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .beat_valid_in (ordered_valid), .beat_data_in (beat_data), .beat_line_in (ordered_line),
    .beat_beam_in (beat_beam), .beat_beat_in (beat_beat), .beat_last_in (ordered_last),
    .beat_valid_out (column_valid[0]), .beat_data_out (column_data[0]), .beat_line_out (column_line[0]),
    .beat_beam_out (column_beam[0]), .beat_beat_out (column_beat[0]), .beat_last_out (column_last[0]),
    .credit_in ({column_credit[1][3:0], lane_in_credit[3], lane_in_credit[0]}), .credit_out (column_credit[0])
  );

  dsc_spine_stage #(.LANES(4)) u_column1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .beat_valid_in (column_valid[0][5:2]), .beat_data_in (column_data[0]), .beat_line_in (column_line[0][23:8]),
    .beat_beam_in (column_beam[0]), .beat_beat_in (column_beat[0]), .beat_last_in (column_last[0][5:2]),
    .beat_valid_out (column_valid[1][3:0]), .beat_data_out (column_data[1]), .beat_line_out (column_line[1][15:0]),
    .beat_beam_out (column_beam[1]), .beat_beat_out (column_beat[1]), .beat_last_out (column_last[1][3:0]),
    .credit_in ({column_credit[2][1:0], lane_in_credit[4], lane_in_credit[1]}), .credit_out (column_credit[1][3:0])
  );

  dsc_spine_stage #(.LANES(2)) u_column2 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .beat_valid_in (column_valid[1][3:2]), .beat_data_in (column_data[1]), .beat_line_in (column_line[1][15:8]),
    .beat_beam_in (column_beam[1]), .beat_beat_in (column_beat[1]), .beat_last_in (column_last[1][3:2]),
    .beat_valid_out (column_valid[2][1:0]), .beat_data_out (column_data[2]), .beat_line_out (column_line[2][7:0]),
    .beat_beam_out (column_beam[2]), .beat_beat_out (column_beat[2]), .beat_last_out (column_last[2][1:0]),
    .credit_in ({lane_in_credit[5], lane_in_credit[2]}), .credit_out (column_credit[2][1:0])
  );

  assign lane_credit = {column_credit[0][5], column_credit[0][3], column_credit[0][1], column_credit[0][4], column_credit[0][2], column_credit[0][0]};

  // lane models: input FIFO of 16, compared with the expected beats on arrival
  // expected beats a lane, as rings, because Verilator mishandles an array of queues under a variable index
  lane_beat_t expected [LANES][256];
  int         expected_head [LANES];
  int         expected_tail [LANES];
  int         lane_fill [LANES];
  int         lane_pop_percent [LANES];
  int         received [LANES];
  bit         all_lanes_draining = 1'b0;

  lane_beat_t arriving [LANES];
  logic       arriving_valid [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane % 3;
    localparam int SIDE = lane / 3;

    assign arriving_valid[lane] = column_valid[COLUMN][SIDE];
    assign arriving[lane].data = column_data[COLUMN];
    assign arriving[lane].line = column_line[COLUMN][4*SIDE+3:4*SIDE];
    assign arriving[lane].beam = column_beam[COLUMN];
    assign arriving[lane].beat = column_beat[COLUMN];
    assign arriving[lane].last = column_last[COLUMN][SIDE];

    always @(posedge clk) begin
      lane_in_credit[lane] <= 1'b0;
      if (!rst_n) begin
        lane_fill[lane] = 0;
      end else begin
        if (lane_fill[lane] > 0 && $urandom_range(1, 100) <= lane_pop_percent[lane]) begin
          lane_fill[lane]--;
          lane_in_credit[lane] <= 1'b1;
        end
        if (arriving_valid[lane]) begin
          lane_fill[lane]++;
          if (lane_fill[lane] > 16) begin
            fail($sformatf("lane %0d input FIFO overflows", lane));
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (cycle % 4000 == 0) begin
      all_lanes_draining = $urandom_range(0, 3) == 0;
      for (int lane = 0; lane < LANES; lane++) begin
        case (all_lanes_draining ? 4 : $urandom_range(0, 4))
          0: lane_pop_percent[lane] = 0;
          1: lane_pop_percent[lane] = 20;
          2: lane_pop_percent[lane] = 60;
          default: lane_pop_percent[lane] = 100;
        endcase
      end
    end
  end

  // reference model of the input framing
  logic        model_open = 1'b0;
  logic        model_first_wait = 1'b0;
  int          model_group;
  int          model_line;
  int          model_beam;
  int          model_beat;
  int          model_groups;
  int          model_beats;
  int          model_in_flight = 0;
  int          model_volume = -1;
  logic        model_parity = 1'b0;
  logic        expect_error = 1'b0;
  logic        expect_start = 1'b0;
  logic [88:0] expect_snapshot;
  logic        expect_parity;
  logic signed [6:0] window [VOLUMES][64][LANES];
  int          volume_groups [VOLUMES];
  int          accepted_volumes = 0;
  int          finished_volumes = 0;
  int          done_due [$];
  int          dropped = 0;
  int          frame_faults = 0;
  int          admission_waits = 0;
  int          full_rate_cycles = 0;
  int          full_rate_stalls = 0;

  always @(posedge clk) begin
    logic bad;
    logic last;
    lane_beat_t entry;
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (arriving_valid[lane]) begin
          checks++;
          received[lane]++;
          if (expected_head[lane] == expected_tail[lane]) begin
            fail($sformatf("lane %0d gets an unexpected beat", lane));
          end else begin
            entry = expected[lane][expected_head[lane] % 256];
            if (arriving[lane] != entry) begin
              fail($sformatf("lane %0d beat: line %0d beam %0d beat %0d last %0d, expected line %0d beam %0d beat %0d last %0d%s",
                             lane, arriving[lane].line, arriving[lane].beam, arriving[lane].beat, arriving[lane].last,
                             entry.line, entry.beam, entry.beat, entry.last, arriving[lane].data == entry.data ? "" : ", data differ"));
            end
            expected_head[lane]++;
          end
        end
      end
    end
    if (!rst_n) begin
      model_open = 1'b0;
      model_first_wait = 1'b0;
      model_in_flight = 0;
      model_parity = 1'b0;
      expect_error = 1'b0;
      expect_start = 1'b0;
      done_due.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        expected_head[lane] = 0;
        expected_tail[lane] = 0;
      end
    end else begin
      checks++;
      if (error_frame !== expect_error) begin
        fail($sformatf("error_frame is %b, expected %b", error_frame, expect_error));
      end
      if (volume_start !== expect_start) begin
        fail("volume_start differs from the model");
      end
      if (volume_start && ({snap_width, snap_height, snap_depth, snap_samples, snap_window_beats, snap_range_start, snap_range_step,
                            snap_background} != expect_snapshot || snap_parity != expect_parity)) begin
        fail("snapshot differs from the configuration in the cycle of the first beat");
      end
      if (volumes_in_flight != 2'(model_in_flight)) begin
        fail($sformatf("volumes_in_flight is %0d, model %0d", volumes_in_flight, model_in_flight));
      end
      if (bf_tready && !model_open && model_in_flight == 2) begin
        fail("bf_tready high while a new volume must wait for admission");
      end
      if (bf_tvalid && !bf_tready && !model_open && model_in_flight == 2) begin
        admission_waits++;
      end
      if (bf_tready && model_first_wait) begin
        fail("bf_tready high before the planner has given the first group of the volume");
      end
      if (group_valid && group_ready) begin
        model_first_wait = 1'b0;
      end
      // full rate while every lane drains its FIFO at once and the windows are loaded
      if (bf_tvalid && model_open && u_splitter.window_valid && all_lanes_draining) begin
        full_rate_cycles++;
        if (!bf_tready) begin
          full_rate_stalls++;
        end
      end
      expect_error = 1'b0;
      expect_start = 1'b0;
      if (volume_done) begin
        model_in_flight--;
      end
      if (bf_tvalid && bf_tready) begin
        if (!model_open && !bf_tuser) begin
          expect_error = 1'b1;
          dropped++;
        end else begin
          if (!model_open) begin
            if (model_in_flight >= 2) begin
              fail("first beat accepted with two volumes in flight");
            end
            model_open = 1'b1;
            model_volume++;
            model_in_flight++;
            model_group = 0;
            model_line = 0;
            model_beam = 0;
            model_beat = 0;
            model_groups = int'(cfg_depth) / 4;
            model_beats = int'(cfg_window_beats);
            expect_start = 1'b1;
            model_first_wait = 1'b1;
            expect_snapshot = {cfg_width, cfg_height, cfg_depth, cfg_samples, cfg_window_beats, cfg_range_start, cfg_range_step,
                               cfg_background};
            expect_parity = model_parity;
            model_parity = ~model_parity;
            bad = bf_tlast;
            accepted_volumes++;
          end else begin
            bad = bf_tuser;
          end
          last = model_group == model_groups - 1 && model_line == 63 && model_beam == 63 && model_beat == model_beats - 1;
          if (bf_tlast != last) begin
            bad = 1'b1;
          end
          expect_error = bad;
          if (bad) begin
            frame_faults++;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            int base;
            int top;
            base = int'(window[model_volume % VOLUMES][model_group][lane]);
            top = (base + 15 > 63) ? 63 : base + 15;
            if (model_line >= base && model_line <= base + 15) begin
              entry.data = bf_tdata;
              entry.line = 4'(model_line - base);
              entry.beam = 6'(model_beam);
              entry.beat = 3'(model_beat);
              entry.last = model_line == top && model_beam == 63 && model_beat == model_beats - 1;
              expected[lane][expected_tail[lane] % 256] = entry;
              expected_tail[lane]++;
            end
          end
          if (last) begin
            model_open = 1'b0;
            // volume 1 stays in flight until long after volume 2 has ended, so that volume 3 waits for admission
            if (model_volume == 1) begin
              done_due.push_back(cycle + 250000);
            end else if ($urandom_range(0, 1) == 0) begin
              done_due.push_back(cycle + $urandom_range(40000, 120000));
            end else begin
              done_due.push_back(cycle + $urandom_range(0, 2000));
            end
          end else if (model_beat == model_beats - 1) begin
            model_beat = 0;
            if (model_beam == 63) begin
              model_beam = 0;
              if (model_line == 63) begin
                model_line = 0;
                model_group++;
              end else begin
                model_line++;
              end
            end else begin
              model_beam++;
            end
          end else begin
            model_beat++;
          end
        end
      end
    end
  end

  // volume ends from the output side, in order, after a random delay
  always @(posedge clk) begin
    volume_done <= 1'b0;
    if (rst_n && done_due.size() > 0 && cycle >= done_due[0]) begin
      volume_done <= 1'b1;
      volume_done_parity <= 1'(finished_volumes);
      void'(done_due.pop_front());
      finished_volumes++;
    end
  end

  // configuration writes at random, and in half the cycles in which a first beat is offered, so that some land at
  // the edge before the one that takes the beat and some at that edge
  always @(posedge clk) begin
    if ($urandom_range(0, 999) == 0 || (bf_tvalid && bf_tuser && $urandom_range(0, 1) == 1)) begin
      cfg_width <= 9'(2 * $urandom_range(1, 128));
      cfg_height <= 9'($urandom_range(1, 256));
      cfg_depth <= ($urandom_range(0, 2) == 0) ? 9'd8 : 9'd4;
      cfg_samples <= 11'(8 * $urandom_range(5, 128));
      cfg_window_beats <= 3'($urandom_range(3, 5));
      cfg_range_start <= 17'($urandom());
      cfg_range_step <= 15'($urandom_range(0, 15'h5FFF));
      cfg_background <= 16'($urandom());
    end
  end

  // windows drawn for every group of every volume, given by the planner model after volume_start
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int volume = 0; volume < VOLUMES; volume++) begin
      for (int group = 0; group < 64; group++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          window[volume][group][lane] = 7'($signed($urandom_range(0, 63)) - 1);
        end
      end
    end
  end

  int planner_volumes [$];
  int planner_group = 0;
  int planner_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      planner_volumes.delete();
      group_valid <= 1'b0;
      planner_group = 0;
      planner_wait = 0;
    end else begin
      if (volume_start) begin
        planner_volumes.push_back(model_volume);
        volume_groups[model_volume % VOLUMES] = int'(snap_depth) / 4;
      end
      if (group_valid && group_ready) begin
        group_valid <= 1'b0;
        planner_group++;
        if (planner_group == volume_groups[planner_volumes[0] % VOLUMES]) begin
          void'(planner_volumes.pop_front());
          planner_group = 0;
        end
        planner_wait = $urandom_range(0, 3) == 0 ? $urandom_range(0, 3000) : $urandom_range(0, 20);
      end else if (!group_valid && planner_volumes.size() > 0) begin
        if (planner_wait > 0) begin
          planner_wait--;
        end else begin
          group_valid <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            group_base[7*lane+:7] <= window[planner_volumes[0] % VOLUMES][planner_group][lane];
          end
        end
      end
    end
  end

  // beamformer, driven on the falling edge from the model state after each transfer
  logic took = 1'b0;

  always @(posedge clk) begin
    took <= bf_tvalid && bf_tready;
  end

  task automatic send(input logic [127:0] data, input logic user, input logic last);
    bf_tvalid = 1'b1;
    bf_tdata = data;
    bf_tuser = user;
    bf_tlast = last;
    @(negedge clk);
    while (!took) begin
      @(negedge clk);
    end
    if ($urandom_range(0, 9) == 0) begin
      bf_tvalid = 1'b0;
      repeat ($urandom_range(1, 20)) @(negedge clk);
    end
  endtask

  int reset_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_checks++;
      if (bf_tready) begin
        fail("bf_tready high during reset");
      end
    end
  end

  // core reset in the middle of the volume after RESET_VOLUME
  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait (accepted_volumes == RESET_VOLUME + 1);
    repeat ($urandom_range(3000, 6000)) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    int beats;
    int spurious;
    int early;
    bit missing;
    repeat (25) @(negedge clk);
    while (accepted_volumes < VOLUMES) begin
      repeat ($urandom_range(0, 2)) begin
        send({4{$urandom()}}, 1'b0, $urandom_range(0, 1) == 1);
      end
      beats = 1;
      spurious = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4000) : -1;
      early = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4000) : -1;
      missing = $urandom_range(0, 3) == 0;
      send({4{$urandom()}}, 1'b1, $urandom_range(0, 19) == 0);
      while (model_open) begin
        beats++;
        send({4{$urandom()}}, beats == spurious, (beats == early) || (model_last_next() && !missing));
      end
    end
    bf_tvalid = 1'b0;
    repeat (50000) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_head[lane] != expected_tail[lane]) begin
        fail($sformatf("lane %0d misses %0d beats", lane, expected_tail[lane] - expected_head[lane]));
      end
    end
    $display("dsc_splitter_tb: %0d stalls in %0d cycles that allow full rate, clock gate closed in %0d of %0d cycles",
             full_rate_stalls, full_rate_cycles, gated_cycles, cycle);
    $display("dsc_splitter_tb: %0d volumes, %0d finished, %0d dropped beats, %0d other framing faults, %0d admission waits, beats a lane %0d %0d %0d %0d %0d %0d, %0d checks",
             accepted_volumes, finished_volumes, dropped, frame_faults, admission_waits, received[0], received[1], received[2], received[3],
             received[4], received[5], checks);
    if (admission_waits == 0 || dropped == 0 || frame_faults == 0 || reset_checks < 40 || gated_cycles == 0) begin
      fail("the run did not reach admission waits, framing faults, a reset or a closed clock gate");
    end
    if (full_rate_cycles < 1000 || full_rate_stalls * 100 > full_rate_cycles) begin
      fail("more than 1% stalls while every lane drains at full rate");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "dsc_splitter_tb failed");
    end
    $finish;
  end

  function automatic bit model_last_next();
    return model_open && model_group == model_groups - 1 && model_line == 63 && model_beam == 63 && model_beat == model_beats - 1;
  endfunction

  initial begin
    #2000000000;
    $display("0 passed, 1 failed");
    $fatal(1, "dsc_splitter_tb timed out");
  end

endmodule
