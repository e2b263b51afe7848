module dsc_beam_pass (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          plan_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    plan_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [17:0]   plan_beam_start,
  input  logic [13:0]   plan_beam_step,
  input  logic [6:0]    plan_base,
  input  logic [8:0]    plan_width,
  input  logic [15:0]   plan_background,
  output logic          plan_next,
  input  logic          source_full,
  output logic          source_half,
  output logic          source_done,
  input  logic          target_free,
  output logic          target_half,
  output logic          row_done,
  output logic          read_enable,
  output logic [55:0]   read_address,
  input  logic [1023:0] read_data,
  output logic          write_enable,
  output logic [2:0]    write_bank,
  output logic [6:0]    write_address,
  output logic [63:0]   write_data,
  output logic          busy
);

  localparam int INTERP_LATENCY = 6;

  // row sequencer
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN
  } state_t;

  state_t       state;
  logic [1:0]   row_in_group;
  logic [3:0]   line;
  logic [3:0]   last_line;
  logic [8:0]   x;
  logic [8:0]   width;
  logic [23:0]  row_start;
  logic [23:0]  step;
  logic [23:0]  double_step;
  logic [15:0]  background;
  logic         pipeline_busy;

  logic signed [7:0] base_signed;
  logic [3:0]        first_line;
  logic [3:0]        final_line;

  // window lines that lie on the volume's lines 0 to 63
  always_comb begin
    base_signed = 8'(signed'(plan_base));
    first_line = (base_signed < 0) ? 4'(-base_signed) : 4'd0;
    final_line = (base_signed > 8'sd48) ? 4'(8'sd63 - base_signed) : 4'd15;
  end

  logic start_row;
  logic line_end;
  logic row_end;

  assign start_row = (state == IDLE) && plan_valid && source_full && target_free;
  assign line_end = (state == ISSUE) && (x + 9'd2 >= width);
  assign row_end = line_end && (line == last_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      source_half <= 1'b0;
      target_half <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_row) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (row_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= IDLE;
            target_half <= ~target_half;
            if (row_in_group == 2'd3) begin
              source_half <= ~source_half;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign row_done = (state == DRAIN) && !pipeline_busy;
  assign plan_next = row_done;
  assign source_done = row_done && (row_in_group == 2'd3);

  // row parameters are held for the row
  always_ff @(posedge clk) begin
    if (start_row) begin
      row_in_group <= plan_row[1:0];
      last_line <= final_line;
      width <= plan_width;
      row_start <= {{1{plan_beam_start[17]}}, plan_beam_start, 5'd0};
      step <= {10'd0, plan_beam_step};
      double_step <= {9'd0, plan_beam_step, 1'b0};
      background <= plan_background;
    end
  end

  // position accumulators of the pair
  logic [23:0] position0;
  logic [23:0] position1;
  logic        issue_valid;
  logic        issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (state == ISSUE);
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      line <= first_line;
      x <= 9'd0;
    end else if (state == ISSUE) begin
      if (line_end) begin
        line <= line + 4'd1;
        x <= 9'd0;
      end else begin
        x <= x + 9'd2;
      end
    end
  end

  // the accumulators run one cycle behind the pair counters, so each position is one add
  logic [3:0] issue_line;
  logic [8:0] issue_x;
  logic       first_pair;

  assign first_pair = (state == ISSUE) && (x == 9'd0);

  always_ff @(posedge clk) begin
    if (first_pair) begin
      position0 <= row_start;
      position1 <= row_start + step;
    end else begin
      position0 <= position0 + double_step;
      position1 <= position1 + double_step;
    end
    issue_line <= line;
    issue_x <= x;
    issue_last <= row_end;
  end

  // bank addresses
  // the two outputs need at most twelve adjacent beams, four words in distinct banks; bank k
  // holds the word of index j = lowest + ((k - lowest) mod 8), whose address bit j / 8 is the
  // lowest word's plus one for the banks below it
  logic signed [12:0] floor0;
  logic signed [12:0] floor1;
  logic [3:0]         lowest_word;
  logic [5:0]         buffer_row;

  always_comb begin
    floor0 = signed'(position0[23:11]);
    floor1 = signed'(position1[23:11]);
    lowest_word = 4'((6'(floor0) - 6'd1) >> 2);
    buffer_row = {issue_line, row_in_group};
    for (int k = 0; k < 8; k++) begin
      read_address[7*k +: 7] = {buffer_row, lowest_word[3] ^ (3'(k) < lowest_word[2:0])};
    end
  end

  assign read_enable = issue_valid;

  // steering selects, registered a cycle ahead of the read data
  logic [31:0] select_next [8];
  logic [3:0]  tap_background_next [2];
  logic [1:0]  out_background_next;

  always_comb begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      logic signed [12:0] floor_position;
      floor_position = (output_index == 0) ? floor0 : floor1;
      out_background_next[output_index] = (floor_position < 13'sd0) || (floor_position > 13'sd63);
      for (int t = 0; t < 4; t++) begin
        logic signed [12:0] beam;
        beam = floor_position - 13'sd1 + 13'(t);
        tap_background_next[output_index][t] = (beam < 13'sd0) || (beam > 13'sd63);
        select_next[4 * output_index + t] = '0;
        select_next[4 * output_index + t][beam[4:0]] = 1'b1;
      end
    end
  end

  logic [31:0] select [8];
  logic        read_half;
  logic [3:0]  tap_background [2];
  logic [1:0]  out_background;
  logic [4:0]  phase [2];
  logic        read_valid;
  logic [3:0]  read_line;
  logic [8:0]  read_x;
  logic        read_last;

  always_ff @(posedge clk) begin
    select <= select_next;
    read_half <= source_half;
    tap_background <= tap_background_next;
    out_background <= out_background_next;
    phase[0] <= position0[10:6];
    phase[1] <= position1[10:6];
    read_line <= issue_line;
    read_x <= issue_x;
    read_last <= issue_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // steering into the tap registers
  // the half is chosen first, by a register of its own, and a one-hot AND-OR over eight banks
  // and four beams of a word follows
  logic [511:0] bank_words;
  logic [63:0]  taps_next [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_words[64 * k +: 64] = read_half ? read_data[64 * (8 + k) +: 64] : read_data[64 * k +: 64];
    end
    for (int output_index = 0; output_index < 2; output_index++) begin
      for (int t = 0; t < 4; t++) begin
        logic [15:0] tap;
        tap = '0;
        for (int source = 0; source < 32; source++) begin
          tap = tap | (bank_words[16 * source +: 16] & {16{select[4 * output_index + t][source]}});
        end
        taps_next[output_index][16 * t +: 16] = tap;
      end
    end
  end

  logic [63:0] taps [2];
  logic [3:0]  taps_background [2];
  logic [1:0]  taps_out_background;
  logic [4:0]  taps_phase [2];
  logic        taps_valid;

  always_ff @(posedge clk) begin
    taps <= taps_next;
    taps_background <= tap_background;
    taps_out_background <= out_background;
    taps_phase <= phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= read_valid;
    end
  end

  // interpolators
  logic        result_valid [2];
  logic [15:0] result [2];

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_interp
    dsc_interp u_interp (
      .clk            (clk),
      .valid_in       (taps_valid),
      .taps           (taps[output_index]),
      .tap_background (taps_background[output_index]),
      .out_background (taps_out_background[output_index]),
      .phase          (taps_phase[output_index]),
      .background     (background),
      .valid_out      (result_valid[output_index]),
      .result         (result[output_index])
    );
  end

  // pair tags beside the interpolators
  logic [3:0] tag_line [INTERP_LATENCY + 1];
  logic [8:0] tag_x [INTERP_LATENCY + 1];
  logic       tag_last [INTERP_LATENCY + 1];

  always_ff @(posedge clk) begin
    tag_line[0] <= read_line;
    tag_x[0] <= read_x;
    tag_last[0] <= read_last;
    for (int stage = 1; stage <= INTERP_LATENCY; stage++) begin
      tag_line[stage] <= tag_line[stage - 1];
      tag_x[stage] <= tag_x[stage - 1];
      tag_last[stage] <= tag_last[stage - 1];
    end
  end

  // word gather and buffer 2 write
  // a word holds two pairs; the last pair of a line closes a half-filled word
  logic [31:0] low_pair;
  logic        result_line_end;
  logic [8:0]  result_x;
  logic [3:0]  result_line;

  assign result_x = tag_x[INTERP_LATENCY];
  assign result_line = tag_line[INTERP_LATENCY];
  assign result_line_end = result_x + 9'd2 >= width;

  always_ff @(posedge clk) begin
    if (result_valid[0] && !result_x[1]) begin
      low_pair <= {result[1], result[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= result_valid[0] && (result_x[1] || result_line_end);
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= result_line[2:0];
    write_address <= {result_line[3], result_x[7:2]};
    if (result_x[1]) begin
      write_data <= {result[1], result[0], low_pair};
    end else begin
      write_data <= {32'd0, result[1], result[0]};
    end
  end

  // drain tracking
  logic [INTERP_LATENCY + 3:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[INTERP_LATENCY + 2:0], issue_valid};
    end
  end

  assign pipeline_busy = issue_valid || (|in_flight);
  assign busy = (state != IDLE) || pipeline_busy;

endmodule
