module dsc_elev_pass (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          plan_valid,
  input  logic [7:0]    plan_row,
  input  logic          plan_parity,
  input  logic [17:0]   plan_elev_start,
  input  logic [13:0]   plan_elev_step,
  input  logic [7:0]    plan_share_first,
  input  logic [8:0]    plan_share_count,
  input  logic [6:0]    plan_base,
  input  logic [8:0]    plan_width,
  input  logic [15:0]   plan_background,
  output logic          plan_next,

  input  logic          source_full,
  output logic          source_half,
  output logic          row_done,

  output logic          read_enable,
  output logic [55:0]   read_address,
  input  logic [1023:0] read_data,

  output logic          pair_valid,
  output logic [31:0]   pair_data,
  output logic [23:0]   pair_index,
  output logic          pair_parity,
  output logic          pair_end,
  input  logic          pair_room,

  output logic          window_error,
  output logic          busy
);

  localparam int INTERP_LATENCY = 6;

  // row control
  logic setting_up;
  logic loading;
  logic running;
  logic start_row;
  logic skip_row;
  logic fire;
  logic last_pair_of_y;
  logic last_y;
  logic finish;

  logic [13:0] step;
  logic [6:0]  last_pair;
  logic [6:0]  base;
  logic [17:0] start;
  logic [7:0]  first;
  logic [7:0]  row;
  logic        parity;
  logic [15:0] background;
  logic [17:0] product_low;
  logic [17:0] product_high;
  logic [23:0] offset;
  logic [12:0] window_offset;

  assign window_offset = {{6{base[6]}}, base} + 13'd1;

  // position counters
  // position is the elevation position less (base + 1) lines, so its
  // integer part is the window line of tap 0 and bits 14:11 address the banks
  logic [23:0] position;
  logic [6:0]  pair;
  logic [7:0]  y;
  logic [8:0]  y_left;

  assign start_row = !setting_up && !loading && !running && plan_valid && (plan_share_count != 9'd0);
  assign skip_row = !setting_up && !loading && !running && plan_valid && (plan_share_count == 9'd0) && source_full;
  assign fire = running && source_full && pair_room;
  assign last_pair_of_y = (pair == last_pair);
  assign last_y = (y_left == 9'd1);
  assign finish = fire && last_pair_of_y && last_y;
  assign plan_next = finish || skip_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_up <= 1'b0;
      loading <= 1'b0;
      running <= 1'b0;
      source_half <= 1'b0;
      row_done <= 1'b0;
    end else begin
      setting_up <= start_row;
      loading <= setting_up;
      if (loading) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (finish || skip_row) begin
        source_half <= !source_half;
      end
      row_done <= finish || skip_row;
    end
  end

  // row setup
  // the plan fields are registered first, then share_first * step is formed
  // in two 4-bit halves, then the first position is summed
  always_ff @(posedge clk) begin
    if (start_row) begin
      step <= plan_elev_step;
      last_pair <= 7'((plan_width - 9'd2) >> 1);
      base <= plan_base;
      start <= plan_elev_start;
      first <= plan_share_first;
      row <= plan_row;
      parity <= plan_parity;
      background <= plan_background;
    end
  end

  // loaded every cycle without an enable, as their inputs change only
  // at the start of a row
  always_ff @(posedge clk) begin
    product_low <= first[3:0] * step;
    product_high <= first[7:4] * step;
    offset <= {start[17], start, 5'd0} - {window_offset, 11'd0};
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      y <= plan_share_first;
      y_left <= plan_share_count;
    end else if (fire && last_pair_of_y) begin
      y <= y + 8'd1;
      y_left <= y_left - 9'd1;
    end
    if (loading) begin
      position <= offset + 24'(product_low) + {2'd0, product_high, 4'd0};
      pair <= '0;
    end else if (fire) begin
      if (last_pair_of_y) begin
        position <= position + 24'(step);
        pair <= '0;
      end else begin
        pair <= pair + 7'd1;
      end
    end
  end

  // bank address
  // tap t is in bank (line + t) mod 8, and a bank below the first tap's
  // bank holds a line of the other group of eight
  assign read_enable = fire;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_address[7*k +: 7] = {position[14] ^ (3'(k) < position[13:11]), pair[6:1]};
    end
  end

  // read stage
  logic        read_valid;
  logic [31:0] read_select [4];
  logic [12:0] read_window_line;
  logic [12:0] read_line;
  logic [4:0]  read_phase;
  logic [22:0] read_index;
  logic        read_parity;
  logic        read_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      read_select[t] <= 32'd1 << {source_half, 3'(position[13:11] + 3'(t)), pair[0]};
    end
    read_window_line <= position[23:11];
    read_line <= position[23:11] + {{6{base[6]}}, base};
    read_phase <= position[10:6];
    read_index <= {row, y, pair};
    read_parity <= parity;
    read_end <= last_pair_of_y && last_y;
  end

  // bank steering
  // selects are registered a cycle ahead, so the macro outputs pass one
  // AND-OR level into the tap registers
  logic [31:0] steered [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      steered[t] = '0;
      for (int m = 0; m < 32; m++) begin
        steered[t] = steered[t] | ({32{read_select[t][m]}} & read_data[32*m +: 32]);
      end
    end
  end

  // window checks
  // tap t reads line + t, which must lie in 0 to 15 of the window and 0 to 63 of the volume
  logic [3:0][13:0] window_tap_line;
  logic [3:0][13:0] volume_tap_line;
  logic [3:0]       in_window;
  logic [3:0]       in_volume;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      window_tap_line[t] = {read_window_line[12], read_window_line} + 14'(t);
      volume_tap_line[t] = {read_line[12], read_line} + 14'(t);
      in_window[t] = !window_tap_line[t][13] && (window_tap_line[t][12:0] <= 13'd15);
      in_volume[t] = !volume_tap_line[t][13] && (volume_tap_line[t][12:0] <= 13'd63);
    end
  end

  // tap stage
  logic        tap_valid;
  logic [63:0] tap_low;
  logic [63:0] tap_high;
  logic [3:0]  tap_background;
  logic        tap_out_background;
  logic [4:0]  tap_phase;
  logic [15:0] tap_background_value;
  logic [22:0] tap_index;
  logic        tap_parity;
  logic        tap_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      window_error <= 1'b0;
    end else begin
      tap_valid <= read_valid;
      window_error <= read_valid && |(in_volume & ~in_window);
    end
  end

  // the next row's setup rewrites background one cycle after the last
  // issue at the earliest, which is when the last pair takes it here
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      tap_low[16*t +: 16] <= steered[t][15:0];
      tap_high[16*t +: 16] <= steered[t][31:16];
    end
    tap_background <= ~(in_volume & in_window);
    tap_out_background <= !in_volume[1];
    tap_phase <= read_phase;
    tap_background_value <= background;
    tap_index <= read_index;
    tap_parity <= read_parity;
    tap_end <= read_end;
  end

  // interpolators for x and x + 1
  logic        low_valid;
  logic        high_valid;
  logic [15:0] low_result;
  logic [15:0] high_result;

  dsc_interp u_interp_low (
    .clk            (clk),
    .valid_in       (tap_valid),
    .taps           (tap_low),
    .tap_background (tap_background),
    .out_background (tap_out_background),
    .phase          (tap_phase),
    .background     (tap_background_value),
    .valid_out      (low_valid),
    .result         (low_result)
  );

  dsc_interp u_interp_high (
    .clk            (clk),
    .valid_in       (tap_valid),
    .taps           (tap_high),
    .tap_background (tap_background),
    .out_background (tap_out_background),
    .phase          (tap_phase),
    .background     (tap_background_value),
    .valid_out      (high_valid),
    .result         (high_result)
  );

  // pair tags, delayed with the interpolators
  logic [INTERP_LATENCY-1:0] tag_valid;
  logic [22:0]               tag_index  [INTERP_LATENCY];
  logic                      tag_parity [INTERP_LATENCY];
  logic                      tag_end    [INTERP_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[INTERP_LATENCY-2:0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_index[0] <= tap_index;
    tag_parity[0] <= tap_parity;
    tag_end[0] <= tap_end;
    for (int s = 1; s < INTERP_LATENCY; s++) begin
      tag_index[s] <= tag_index[s-1];
      tag_parity[s] <= tag_parity[s-1];
      tag_end[s] <= tag_end[s-1];
    end
  end

  assign pair_valid = low_valid && high_valid;
  assign pair_data = {high_result, low_result};
  assign pair_index = {tag_index[INTERP_LATENCY-1], 1'b0};
  assign pair_parity = tag_parity[INTERP_LATENCY-1];
  assign pair_end = tag_end[INTERP_LATENCY-1];

  assign busy = setting_up || loading || running || read_valid || tap_valid || (|tag_valid) || row_done || window_error;

endmodule
