module dsc_range_pass (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic [3:0]   fifo_line,
  input  logic [5:0]   fifo_beam,
  input  logic         fifo_last,
  output logic         fifo_pop,

  input  logic         plan_valid,
  input  logic [7:0]   plan_row,
  input  logic [16:0]  plan_range_start,
  input  logic [14:0]  plan_range_step,
  input  logic [2:0]   plan_window_beats,
  input  logic [10:0]  plan_samples,
  input  logic [15:0]  plan_background,
  output logic         plan_next,

  input  logic         half_free,
  output logic         half,
  output logic         group_done,

  output logic         write_enable,
  output logic [2:0]   write_bank,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN,
    SETTLE
  } state_t;

  // cycles from the pop of the group's last beat to the cycle before its
  // last buffer write, so that group_done follows that write
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  state_t      state;
  logic [3:0]  setup_step;
  logic [3:0]  drain_count;

  // group constants
  logic [14:0] range_step;
  logic [2:0]  window_beats;
  logic [2:0]  beat_before_last;
  logic [10:0] samples;
  logic [15:0] background;

  // group setup: r(4g) by shift and add, then the window start and one row
  // a cycle
  logic signed [23:0] position;
  logic [23:0]        addend;
  logic [7:0]         multiplier;
  logic [7:0]         window_start;

  logic signed [12:0] position_floor;
  logic signed [13:0] first_tap;
  logic signed [10:0] window_raw;
  logic [7:0]         window_max;
  logic signed [14:0] row_first;
  logic [5:0]         window_samples;
  logic [1:0]         row_index;

  assign position_floor = position[23:11];
  assign first_tap = 14'(position_floor) - 14'sd1;
  assign window_raw = 11'(first_tap >>> 3);
  assign window_max = samples[10:3] - 8'(window_beats);
  // f - 1 - 8w, because ~(8w) is -(8w) - 1
  assign row_first = 15'(position_floor) + ~{4'd0, window_start, 3'd0};
  assign window_samples = {window_beats, 3'd0};
  assign row_index = 2'(setup_step - 4'd9);

  logic [4:0]       row_phase    [4];
  logic [3:0][5:0]  row_select   [4];
  logic [3:0]       row_tap_flag [4];
  logic             row_out_flag [4];

  // window sample of each tap, negative before the window
  logic [3:0][14:0] row_tap;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      row_tap[t] = 15'(row_first) + 15'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      position <= {{2{plan_range_start[16]}}, plan_range_start, 5'd0};
      addend <= 24'(plan_range_step);
      multiplier <= plan_row;
      range_step <= plan_range_step;
      window_beats <= plan_window_beats;
      beat_before_last <= plan_window_beats - 3'd2;
      samples <= plan_samples;
      background <= plan_background;
    end else if (state == SETUP) begin
      if (setup_step < 4'd8) begin
        if (multiplier[0]) begin
          position <= position + $signed(addend);
        end
        addend <= {addend[22:0], 1'b0};
        multiplier <= {1'b0, multiplier[7:1]};
      end else if (setup_step == 4'd8) begin
        if (window_raw < 0) begin
          window_start <= 8'd0;
        end else if (window_raw > $signed({3'd0, window_max})) begin
          window_start <= window_max;
        end else begin
          window_start <= window_raw[7:0];
        end
      end else begin
        position <= position + $signed(24'(range_step));
        row_phase[row_index] <= position[10:6];
        for (int t = 0; t < 4; t++) begin
          row_select[row_index][t] <= row_tap[t][5:0];
          row_tap_flag[row_index][t] <= row_tap[t][14] || (row_tap[t][13:0] >= 14'(window_samples));
        end
        row_out_flag[row_index] <= (position_floor < 0)
          || (position_floor >= $signed({2'd0, samples}));
      end
    end
  end

  // group sequence
  logic       line_end;
  logic [4:0] beat_slot;
  logic       beat_last;

  assign fifo_pop = (state == RUN) && fifo_valid && plan_valid && half_free;
  assign line_end = fifo_pop && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      setup_step <= '0;
      drain_count <= '0;
      half <= 1'b0;
      group_done <= 1'b0;
      plan_next <= 1'b0;
    end else begin
      group_done <= 1'b0;
      plan_next <= 1'b0;
      case (state)
        IDLE: begin
          if (plan_valid) begin
            state <= SETUP;
            setup_step <= '0;
          end
        end
        SETUP: begin
          setup_step <= setup_step + 4'd1;
          if (setup_step == 4'd12) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (fifo_pop && fifo_last) begin
            state <= DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == '0) begin
            state <= SETTLE;
            group_done <= 1'b1;
            plan_next <= 1'b1;
          end
        end
        default: begin
          // one cycle for the plan view and the half flags to move on
          state <= IDLE;
          half <= !half;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // line window
  // beat 0 of the next line can land while rows 2 and 3 of this line are
  // still being selected, so those rows read beat 0 from a copy
  logic [127:0] window       [5];
  logic [127:0] beat0_copy;

  // the window slot is a one-hot count of the pops, so the slot enables
  // do not wait for the beat tag behind the fifo's read mux
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      beat_slot <= 5'b00001;
      beat_last <= 1'b0;
    end else if (fifo_pop) begin
      if (beat_last) begin
        beat_slot <= 5'b00001;
        beat_last <= 1'b0;
      end else begin
        beat_slot <= {beat_slot[3:0], 1'b0};
        beat_last <= beat_slot[beat_before_last];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 5; beat++) begin
      if (fifo_pop && beat_slot[beat]) begin
        window[beat] <= fifo_data;
      end
    end
  end

  // row selection, rows 0 and 1 then rows 2 and 3
  logic       select_first;
  logic       select_second;
  logic [1:0] beam_slot     [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_first <= 1'b0;
      select_second <= 1'b0;
    end else begin
      select_first <= line_end;
      select_second <= select_first;
    end
  end

  logic [15:0] source_sample [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      if (index < 8) begin
        source_sample[index] = select_second ? beat0_copy[16*index +: 16] : window[0][16*index +: 16];
      end else if (index < 40) begin
        source_sample[index] = window[index / 8][16*(index % 8) +: 16];
      end else begin
        source_sample[index] = '0;
      end
    end
  end

  // tap registers
  logic [63:0] tap_data    [2];
  logic [3:0]  tap_flag    [2];
  logic        out_flag    [2];
  logic [4:0]  tap_phase   [2];
  logic        tap_valid;

  always_ff @(posedge clk) begin
    if (select_first) begin
      beat0_copy <= window[0];
    end
    if (select_first || select_second) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int t = 0; t < 4; t++) begin
          tap_data[lane][16*t +: 16] <= source_sample[row_select[{select_second, 1'(lane)}][t]];
        end
        tap_flag[lane] <= row_tap_flag[{select_second, 1'(lane)}];
        out_flag[lane] <= row_out_flag[{select_second, 1'(lane)}];
        tap_phase[lane] <= row_phase[{select_second, 1'(lane)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= select_first || select_second;
    end
  end

  // interpolators, rows 0 and 2 on the first, rows 1 and 3 on the second
  logic        result_valid [2];
  logic [15:0] result       [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_interp
    dsc_interp u_interp (
      .clk            (clk),
      .valid_in       (tap_valid),
      .taps           (tap_data[lane]),
      .tap_background (tap_flag[lane]),
      .out_background (out_flag[lane]),
      .phase          (tap_phase[lane]),
      .background     (background),
      .valid_out      (result_valid[lane]),
      .result         (result[lane])
    );
  end

  // beam gather
  // the slot pipeline carries the beam from the line's last pop to its
  // results, eight cycles for rows 0 and 1 and nine for rows 2 and 3
  logic        result_second;
  logic [3:0][15:0] gather [4];

  always_ff @(posedge clk) begin
    beam_slot[0] <= fifo_beam[1:0];
    for (int stage = 1; stage < 9; stage++) begin
      beam_slot[stage] <= beam_slot[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_second <= 1'b0;
    end else if (result_valid[0]) begin
      result_second <= !result_second;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid[0]) begin
      if (result_second) begin
        gather[2][beam_slot[8]] <= result[0];
        gather[3][beam_slot[8]] <= result[1];
      end else begin
        gather[0][beam_slot[7]] <= result[0];
        gather[1][beam_slot[7]] <= result[1];
      end
    end
  end

  // buffer 1 write, one row a cycle once beam 4j + 3 is gathered
  // the address is taken at the pop of that beam's last beat and is read
  // until nine to twelve cycles later, when the next line of that beam
  // position can complete at the earliest (four lines of three beats)
  logic       write_start;
  logic       write_active;
  logic [1:0] write_row;
  logic [1:0] load_row;
  logic [3:0] word_line;
  logic [3:0] word_column;

  assign write_start = result_valid[0] && result_second && (beam_slot[8] == 2'd3);
  assign load_row = write_start ? 2'd0 : write_row;

  always_ff @(posedge clk) begin
    if (line_end && fifo_beam[1:0] == 2'd3) begin
      word_line <= fifo_line;
      word_column <= fifo_beam[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_row <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_start || write_active;
      if (write_start) begin
        write_active <= 1'b1;
        write_row <= 2'd1;
      end else if (write_active) begin
        write_row <= write_row + 2'd1;
        if (write_row == 2'd3) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= word_column[2:0];
    write_address <= {word_line, load_row, word_column[3]};
    write_data <= {gather[load_row][3], gather[load_row][2], gather[load_row][1], gather[load_row][0]};
  end

endmodule
