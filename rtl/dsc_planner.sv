module dsc_planner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        volume_start,
  input  logic [8:0]  snap_width,
  input  logic [8:0]  snap_height,
  input  logic [8:0]  snap_depth,
  input  logic [10:0] snap_samples,
  input  logic [2:0]  snap_window_beats,
  input  logic [16:0] snap_range_start,
  input  logic [14:0] snap_range_step,
  input  logic [15:0] snap_background,
  input  logic        snap_parity,

  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [7:0]  table_row,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,

  output logic        group_valid,
  output logic [41:0] group_base,
  input  logic        group_ready,

  output logic        plan_valid,
  input  logic        plan_ready,
  output logic [7:0]  plan_row,
  output logic        plan_parity,
  output logic [17:0] plan_beam_start,
  output logic [13:0] plan_beam_step,
  output logic [17:0] plan_elev_start,
  output logic [13:0] plan_elev_step,
  output logic [47:0] plan_share_first,
  output logic [53:0] plan_share_count,
  output logic [41:0] plan_base,
  output logic [16:0] plan_range_start,
  output logic [14:0] plan_range_step,
  output logic [2:0]  plan_window_beats,
  output logic [10:0] plan_samples,
  output logic [8:0]  plan_width,
  output logic [15:0] plan_background,

  output logic        bg_row_valid,
  input  logic        bg_row_ready,
  output logic [7:0]  bg_row,
  output logic        bg_parity,
  output logic [7:0]  bg_inside_first,
  output logic [8:0]  bg_inside_count,
  output logic [8:0]  bg_width,
  output logic [8:0]  bg_height,
  output logic [15:0] bg_background,

  output logic        busy
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] FIND = 4'd2;
  localparam logic [3:0] REDUCE = 4'd3;
  localparam logic [3:0] DIVIDE = 4'd4;
  localparam logic [3:0] BOUNDS = 4'd5;
  localparam logic [3:0] SETUP = 4'd6;
  localparam logic [3:0] SHARE = 4'd7;
  localparam logic [3:0] SEND = 4'd8;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [4:0] step;

  // pending snapshot
  logic        pending_valid;
  logic [8:0]  pending_width;
  logic [8:0]  pending_height;
  logic [8:0]  pending_depth;
  logic [10:0] pending_samples;
  logic [2:0]  pending_window_beats;
  logic [16:0] pending_range_start;
  logic [14:0] pending_range_step;
  logic [15:0] pending_background;
  logic        pending_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (volume_start) begin
      pending_valid <= 1'b1;
    end else if (state == IDLE) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (volume_start) begin
      pending_width <= snap_width;
      pending_height <= snap_height;
      pending_depth <= snap_depth;
      pending_samples <= snap_samples;
      pending_window_beats <= snap_window_beats;
      pending_range_start <= snap_range_start;
      pending_range_step <= snap_range_step;
      pending_background <= snap_background;
      pending_parity <= snap_parity;
    end
  end

  // snapshot of the volume being planned
  // the plan and row record outputs read these registers directly, so the
  // planner takes the next volume only once both outputs are empty
  logic [8:0]  volume_width;
  logic [8:0]  volume_height;
  logic [8:0]  volume_depth;
  logic [10:0] volume_samples;
  logic [2:0]  volume_window_beats;
  logic [16:0] volume_range_start;
  logic [14:0] volume_range_step;
  logic [15:0] volume_background;
  logic        volume_parity;

  always_ff @(posedge clk) begin
    if (state == IDLE && pending_valid) begin
      volume_width <= pending_width;
      volume_height <= pending_height;
      volume_depth <= pending_depth;
      volume_samples <= pending_samples;
      volume_window_beats <= pending_window_beats;
      volume_range_start <= pending_range_start;
      volume_range_step <= pending_range_step;
      volume_background <= pending_background;
      volume_parity <= pending_parity;
    end
  end

  assign plan_parity = volume_parity;
  assign plan_range_start = volume_range_start;
  assign plan_range_step = volume_range_step;
  assign plan_window_beats = volume_window_beats;
  assign plan_samples = volume_samples;
  assign plan_width = volume_width;
  assign plan_background = volume_background;
  assign bg_parity = volume_parity;
  assign bg_width = volume_width;
  assign bg_height = volume_height;
  assign bg_background = volume_background;

  // sequence
  logic [5:0] group_index;
  logic [7:0] scan_y;
  logic       find_last;
  logic       last_group;
  logic       sharing;
  logic       sent;
  logic       drained;
  logic       group_pending;
  logic [2:0] plan_next;
  logic [2:0] record_next;
  logic [3:0] share_active;

  assign find_last = ({1'b0, scan_y} + 9'd1 == volume_height);
  assign last_group = ({1'b0, group_index, 2'b00} + 9'd4 == volume_depth);
  assign sharing = |share_active;
  assign sent = (plan_next == 3'd4) && (record_next == 3'd4) && !group_pending;
  assign drained = !plan_valid && !bg_row_valid;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pending_valid) begin
          state_next = READ;
        end
      end
      READ: begin
        if (step == 5'd4) begin
          state_next = FIND;
        end
      end
      FIND: begin
        if (find_last) begin
          state_next = REDUCE;
        end
      end
      REDUCE: begin
        if (step == 5'd3) begin
          state_next = DIVIDE;
        end
      end
      DIVIDE: begin
        if (step == 5'd17) begin
          state_next = BOUNDS;
        end
      end
      BOUNDS: begin
        if (step == 5'd4) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = SHARE;
      end
      SHARE: begin
        if (!sharing) begin
          state_next = SEND;
        end
      end
      // send, and the unused codes
      default: begin
        if (sent && !last_group) begin
          state_next = READ;
        end else if (sent && drained) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
    end else begin
      state <= state_next;
      step <= (state_next == state) ? step + 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      group_index <= 6'd0;
    end else if (state == SEND && state_next == READ) begin
      group_index <= group_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      scan_y <= 8'd0;
    end else if (state == FIND) begin
      scan_y <= scan_y + 8'd1;
    end
  end

  // geometry tables
  logic        planner_reading;
  logic [7:0]  read_address;
  logic        access_start;
  logic        table_served;
  logic        access_select;
  logic        beam_enable;
  logic        beam_write;
  logic [7:0]  beam_address;
  logic [31:0] beam_read_data;
  logic        elev_enable;
  logic        elev_write;
  logic [7:0]  elev_address;
  logic [31:0] elev_read_data;

  assign planner_reading = (state == READ) && (step != 5'd4);
  assign read_address = {group_index, step[1:0]};
  assign access_start = table_request && !table_served && !planner_reading;

  assign beam_enable = planner_reading || (access_start && !table_select);
  assign beam_write = access_start && !table_select && table_write;
  assign beam_address = planner_reading ? read_address : table_row;
  assign elev_enable = planner_reading || (access_start && table_select);
  assign elev_write = access_start && table_select && table_write;
  assign elev_address = planner_reading ? read_address : table_row;

  dsc_sram_256x32 u_beam_table (
    .clk        (clk),
    .enable     (beam_enable),
    .write      (beam_write),
    .address    (beam_address),
    .write_data (table_write_data),
    .read_data  (beam_read_data)
  );

  dsc_sram_256x32 u_elev_table (
    .clk        (clk),
    .enable     (elev_enable),
    .write      (elev_write),
    .address    (elev_address),
    .write_data (table_write_data),
    .read_data  (elev_read_data)
  );

  // register access
  // the request is still high in the table_done cycle and may stay high
  // longer, so an access is served once and the port rearms only after the
  // request has fallen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_served <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_done <= access_start;
      if (access_start) begin
        table_served <= 1'b1;
      end else if (!table_request) begin
        table_served <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_select <= table_select;
    end
  end

  assign table_read_data = access_select ? elev_read_data : beam_read_data;

  // row scan
  logic [31:0] beam_word [4];
  logic [31:0] elev_word [4];
  logic [23:0] position [4];
  logic [3:0]  found;
  logic [7:0]  inside_first [4];
  logic [7:0]  inside_last [4];
  logic [16:0] first_position [4];
  logic [16:0] last_position [4];
  logic [3:0]  in_sector;

  // share scan
  logic [2:0]  share_lane [4];
  logic [7:0]  share_y [4];
  logic [16:0] share_bound [4];
  logic [16:0] next_bound [4];
  logic [7:0]  share_first [4][6];
  logic [8:0]  share_count [4][6];
  logic [3:0]  at_bound;
  logic [3:0]  share_end;

  // group span and bounds
  logic [16:0] bound [5];
  logic [16:0] bound_value [6];
  logic        any_inside;
  logic [16:0] lowest;
  logic [16:0] highest;
  logic [16:0] span;
  logic [2:0]  remainder;
  logic [2:0]  fraction;
  logic [3:0]  trial;
  logic [3:0]  fraction_sum;
  logic        fraction_carry;
  logic [41:0] bases;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      in_sector[r] = (position[r][23:17] == 7'd0);
      at_bound[r] = (share_lane[r] != 3'd5) && (position[r][16:0] >= share_bound[r]);
      share_end[r] = (share_y[r] == inside_last[r]);
      case (share_lane[r])
        3'd0: next_bound[r] = bound_value[2];
        3'd1: next_bound[r] = bound_value[3];
        3'd2: next_bound[r] = bound_value[4];
        default: next_bound[r] = bound_value[5];
      endcase
    end
  end

  // table capture and row scan, all four rows in step
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (state == READ && step == 5'(r + 1)) begin
        beam_word[r] <= beam_read_data;
        elev_word[r] <= elev_read_data;
        position[r] <= {elev_read_data[31], elev_read_data[31:14], 5'd0};
        found[r] <= 1'b0;
        inside_first[r] <= 8'd0;
        inside_last[r] <= 8'd0;
      end else if (state == FIND) begin
        if (in_sector[r]) begin
          if (!found[r]) begin
            inside_first[r] <= scan_y;
            first_position[r] <= position[r][16:0];
          end
          found[r] <= 1'b1;
          inside_last[r] <= scan_y;
          last_position[r] <= position[r][16:0];
        end
        position[r] <= position[r] + {10'd0, elev_word[r][13:0]};
      end else if (state == SETUP) begin
        position[r] <= {7'd0, first_position[r]};
      end else if (state == SHARE && share_active[r] && !at_bound[r] && !share_end[r]) begin
        position[r] <= position[r] + {10'd0, elev_word[r][13:0]};
      end
    end
  end

  // span of the group over the rows with inside values
  always_ff @(posedge clk) begin
    if (state == FIND) begin
      any_inside <= 1'b0;
      lowest <= 17'd0;
      highest <= 17'd0;
    end else if (state == REDUCE && found[step[1:0]]) begin
      if (!any_inside || first_position[step[1:0]] < lowest) begin
        lowest <= first_position[step[1:0]];
      end
      if (last_position[step[1:0]] > highest) begin
        highest <= last_position[step[1:0]];
      end
      any_inside <= 1'b1;
    end
  end

  // span divided by six, one quotient bit a cycle
  assign trial = {remainder, span[16]};

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      if (step == 5'd0) begin
        span <= highest - lowest;
        remainder <= 3'd0;
      end else if (trial >= 4'd6) begin
        span <= {span[15:0], 1'b1};
        remainder <= 3'(trial - 4'd6);
      end else begin
        span <= {span[15:0], 1'b0};
        remainder <= trial[2:0];
      end
    end
  end

  // bounds B1 to B5: each adds the quotient, plus one when the running
  // remainder passes six
  assign fraction_sum = {1'b0, fraction} + {1'b0, remainder};
  assign fraction_carry = (fraction_sum >= 4'd6);

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      fraction <= 3'd0;
    end else if (state == BOUNDS) begin
      for (int k = 0; k < 5; k++) begin
        if (step == 5'(k)) begin
          bound[k] <= bound_value[k] + span + {16'd0, fraction_carry};
        end
      end
      fraction <= fraction_carry ? 3'(fraction_sum - 4'd6) : fraction_sum[2:0];
    end
  end

  always_comb begin
    bound_value[0] = lowest;
    for (int k = 1; k < 6; k++) begin
      bound_value[k] = bound[k - 1];
    end
    for (int l = 0; l < 6; l++) begin
      bases[7*l +: 7] = {1'b0, bound_value[l][16:11]} - 7'd1;
    end
  end

  // shares
  // a row's lane advances while its position has reached the lane's upper
  // bound, holding y, so a y passes several equal bounds in as many cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_active <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (state == SETUP) begin
          share_active[r] <= found[r];
        end else if (state == SHARE && share_active[r] && !at_bound[r] && share_end[r]) begin
          share_active[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (state == SETUP) begin
        share_lane[r] <= 3'd0;
        share_y[r] <= inside_first[r];
        share_bound[r] <= bound_value[1];
        for (int l = 0; l < 6; l++) begin
          share_first[r][l] <= 8'd0;
          share_count[r][l] <= 9'd0;
        end
      end else if (state == SHARE && share_active[r]) begin
        if (at_bound[r]) begin
          share_lane[r] <= share_lane[r] + 3'd1;
          share_bound[r] <= next_bound[r];
        end else begin
          for (int l = 0; l < 6; l++) begin
            if (share_lane[r] == 3'(l)) begin
              if (share_count[r][l] == 9'd0) begin
                share_first[r][l] <= share_y[r];
              end
              share_count[r][l] <= share_count[r][l] + 9'd1;
            end
          end
          if (!share_end[r]) begin
            share_y[r] <= share_y[r] + 8'd1;
          end
        end
      end
    end
  end

  // outputs
  logic find_done;
  logic share_done;
  logic group_load;
  logic plan_load;
  logic record_load;

  assign group_load = group_pending && (!group_valid || group_ready);
  assign plan_load = share_done && (plan_next != 3'd4) && (!plan_valid || plan_ready);
  assign record_load = find_done && (record_next != 3'd4) && (!bg_row_valid || bg_row_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_done <= 1'b0;
      share_done <= 1'b0;
      group_pending <= 1'b0;
      plan_next <= 3'd4;
      record_next <= 3'd4;
      group_valid <= 1'b0;
      plan_valid <= 1'b0;
      bg_row_valid <= 1'b0;
    end else begin
      if (state == READ) begin
        find_done <= 1'b0;
        share_done <= 1'b0;
        plan_next <= 3'd0;
        record_next <= 3'd0;
      end else begin
        if (state == FIND && find_last) begin
          find_done <= 1'b1;
        end
        if (state == SHARE && !sharing) begin
          share_done <= 1'b1;
        end
        if (plan_load) begin
          plan_next <= plan_next + 3'd1;
        end
        if (record_load) begin
          record_next <= record_next + 3'd1;
        end
      end

      if (state == SETUP) begin
        group_pending <= 1'b1;
      end else if (group_load) begin
        group_pending <= 1'b0;
      end

      if (group_load) begin
        group_valid <= 1'b1;
      end else if (group_ready) begin
        group_valid <= 1'b0;
      end

      if (plan_load) begin
        plan_valid <= 1'b1;
      end else if (plan_ready) begin
        plan_valid <= 1'b0;
      end

      if (record_load) begin
        bg_row_valid <= 1'b1;
      end else if (bg_row_ready) begin
        bg_row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_base <= bases;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_row <= {group_index, plan_next[1:0]};
      plan_beam_start <= beam_word[plan_next[1:0]][31:14];
      plan_beam_step <= beam_word[plan_next[1:0]][13:0];
      plan_elev_start <= elev_word[plan_next[1:0]][31:14];
      plan_elev_step <= elev_word[plan_next[1:0]][13:0];
      for (int l = 0; l < 6; l++) begin
        plan_share_first[8*l +: 8] <= share_first[plan_next[1:0]][l];
        plan_share_count[9*l +: 9] <= share_count[plan_next[1:0]][l];
      end
      plan_base <= bases;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      bg_row <= {group_index, record_next[1:0]};
      bg_inside_first <= inside_first[record_next[1:0]];
      if (found[record_next[1:0]]) begin
        bg_inside_count <= {1'b0, inside_last[record_next[1:0]]} - {1'b0, inside_first[record_next[1:0]]} + 9'd1;
      end else begin
        bg_inside_count <= 9'd0;
      end
    end
  end

  assign busy = (state != IDLE) || pending_valid || group_valid || table_served;

endmodule
