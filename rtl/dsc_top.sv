module dsc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         bf_tvalid,
  output logic         bf_tready,
  input  logic [127:0] bf_tdata,
  input  logic         bf_tlast,
  input  logic         bf_tuser,
  output logic         fo_tvalid,
  input  logic         fo_tready,
  output logic [191:0] fo_tdata,
  output logic [23:0]  fo_tkeep,
  output logic [24:0]  fo_tuser,
  output logic         fo_tlast,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // bits 55:48 feed the top's own chains, which are stitched in the layout
  input  logic [55:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [55:0]  scan_out
);

  localparam int LANES = 6;
  localparam int COLUMNS = 3;
  localparam int PLAN_CREDITS = 8;
  localparam int MERGE_HOLD = 31;
  localparam int BACKGROUND_HOLD = 63;

  // resets and clock gates
  logic       core_rst_n;
  logic       port_rst_n;
  logic       register_rst_n;
  logic       register_core_rst_n;
  logic [5:0] lane_rst_n;
  logic       splitter_clk;
  logic       planner_clk;
  logic       background_clk;
  logic       merge_clk;
  logic       splitter_enable;
  logic       planner_enable;
  logic       background_enable;
  logic       merge_enable;

  dsc_reset_control #(
    .GATES (4),
    .LANES (LANES)
  ) u_reset_control (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (port_rst_n),
    .register_rst_n (register_rst_n),
    .register_core_rst_n (register_core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .gate_enable    ({merge_enable, background_enable, planner_enable, splitter_enable}),
    .gated_clk      ({merge_clk, background_clk, planner_clk, splitter_clk})
  );

  // register port and register block
  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        done_level;
  logic [31:0] read_data;

  logic        error_frame;
  logic        error_window;
  logic        volume_done;
  logic        volume_done_parity;
  logic [1:0]  volumes_in_flight;
  logic        planner_busy;
  logic [8:0]  cfg_width;
  logic [8:0]  cfg_height;
  logic [8:0]  cfg_depth;
  logic [10:0] cfg_samples;
  logic [2:0]  cfg_window_beats;
  logic [16:0] cfg_range_start;
  logic [14:0] cfg_range_step;
  logic [15:0] cfg_background;
  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_row;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;

  dsc_reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .reg_rst_n          (register_rst_n),
    .core_rst_n         (register_core_rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_level         (done_level),
    .read_data          (read_data)
  );

  dsc_reg_block u_reg_block (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_level         (done_level),
    .read_data          (read_data),
    .error_frame        (error_frame),
    .error_window       (error_window),
    .volume_done        (volume_done),
    .volumes_in_flight  (volumes_in_flight),
    .planner_busy       (planner_busy),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_depth          (cfg_depth),
    .cfg_samples        (cfg_samples),
    .cfg_window_beats   (cfg_window_beats),
    .cfg_range_start    (cfg_range_start),
    .cfg_range_step     (cfg_range_step),
    .cfg_background     (cfg_background),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_row          (table_row),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  // beamformer port register
  logic         port_ready;
  logic         port_beat_valid;
  logic [127:0] port_beat_data;
  logic         port_beat_last;
  logic         port_beat_user;

  dsc_input_port u_input_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .port_ready (port_ready),
    .bf_tvalid  (bf_tvalid),
    .bf_tready  (bf_tready),
    .bf_tdata   (bf_tdata),
    .bf_tlast   (bf_tlast),
    .bf_tuser   (bf_tuser),
    .beat_valid (port_beat_valid),
    .beat_data  (port_beat_data),
    .beat_last  (port_beat_last),
    .beat_user  (port_beat_user)
  );

  // splitter
  logic         volume_start;
  logic [8:0]   snap_width;
  logic [8:0]   snap_height;
  logic [8:0]   snap_depth;
  logic [10:0]  snap_samples;
  logic [2:0]   snap_window_beats;
  logic [16:0]  snap_range_start;
  logic [14:0]  snap_range_step;
  logic [15:0]  snap_background;
  logic         snap_parity;
  logic         group_valid;
  logic [41:0]  group_base;
  logic         group_ready;
  logic [5:0]   lane_credit;
  logic [5:0]   beat_valid;
  logic [127:0] beat_data;
  logic [23:0]  beat_line;
  logic [5:0]   beat_beam;
  logic [2:0]   beat_beat;
  logic [5:0]   beat_last;

  dsc_splitter u_splitter (
    .clk               (clk),
    .work_clk          (splitter_clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .bf_tvalid         (port_beat_valid),
    // verilator lint_off PINCONNECTEMPTY
    // every beat that the port register hands over is taken, as port_ready promises
    .bf_tready         (),
    // verilator lint_on PINCONNECTEMPTY
    .port_ready        (port_ready),
    .bf_tdata          (port_beat_data),
    .bf_tlast          (port_beat_last),
    .bf_tuser          (port_beat_user),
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
    .clock_enable      (splitter_enable)
  );

  // voxel total of each volume, ready five cycles after volume_start, one before the output stage takes it;
  // X is even and Z a multiple of four
  logic [7:0]  width_half;
  logic [8:0]  height;
  logic [6:0]  depth_quarter;
  logic [12:0] area_low;
  logic [11:0] area_high;
  logic [15:0] area_half;
  logic [19:0] product_low;
  logic [18:0] product_high;
  logic [24:0] volume_total;

  always_ff @(posedge clk) begin
    width_half <= snap_width[8:1];
    height <= snap_height;
    depth_quarter <= snap_depth[8:2];
    area_low <= {5'd0, width_half} * {8'd0, height[4:0]};
    area_high <= {4'd0, width_half} * {8'd0, height[8:5]};
    area_half <= 16'(area_low) + {area_high[10:0], 5'd0};
    product_low <= {4'd0, area_half} * {16'd0, depth_quarter[3:0]};
    product_high <= {3'd0, area_half} * {16'd0, depth_quarter[6:4]};
    volume_total <= {22'(product_low) + 22'({product_high, 4'd0}), 3'b000};
  end

  // slab planner
  logic         plan_valid;
  logic         plan_ready;
  logic [7:0]   plan_row;
  logic         plan_parity;
  logic [17:0]  plan_beam_start;
  logic [13:0]  plan_beam_step;
  logic [17:0]  plan_elev_start;
  logic [13:0]  plan_elev_step;
  logic [47:0]  plan_share_first;
  logic [53:0]  plan_share_count;
  logic [41:0]  plan_base;
  logic [16:0]  plan_range_start;
  logic [14:0]  plan_range_step;
  logic [2:0]   plan_window_beats;
  logic [10:0]  plan_samples;
  logic [8:0]   plan_width;
  logic [15:0]  plan_background;
  logic         bg_row_valid;
  logic         bg_row_ready;
  logic [7:0]   bg_row;
  logic         bg_parity;
  logic [7:0]   bg_inside_first;
  logic [8:0]   bg_inside_count;
  logic [8:0]   bg_width;
  logic [8:0]   bg_height;
  logic [15:0]  bg_background;

  dsc_planner u_planner (
    .clk               (planner_clk),
    .rst_n             (core_rst_n),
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
    .table_request     (table_request),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_row         (table_row),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .group_valid       (group_valid),
    .group_base        (group_base),
    .group_ready       (group_ready),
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
    .bg_row_valid      (bg_row_valid),
    .bg_row_ready      (bg_row_ready),
    .bg_row            (bg_row),
    .bg_parity         (bg_parity),
    .bg_inside_first   (bg_inside_first),
    .bg_inside_count   (bg_inside_count),
    .bg_width          (bg_width),
    .bg_height         (bg_height),
    .bg_background     (bg_background),
    .busy              (planner_busy)
  );

  // the planner's own busy covers its outputs; a register access or a new volume opens its gate
  assign planner_enable = planner_busy | volume_start | table_request;

  // background writer
  logic        background_valid;
  logic [23:0] background_index;
  logic [11:0] background_keep;
  logic        background_parity;
  logic [15:0] background_value;
  logic        background_take;
  logic [15:0] background_rows_done;

  dsc_background_writer u_background_writer (
    .clk             (background_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bg_row_valid    (bg_row_valid),
    .bg_row_ready    (bg_row_ready),
    .bg_row          (bg_row),
    .bg_parity       (bg_parity),
    .bg_inside_first (bg_inside_first),
    .bg_inside_count (bg_inside_count),
    .bg_width        (bg_width),
    .bg_height       (bg_height),
    .bg_background   (bg_background),
    .word_valid      (background_valid),
    .word_index      (background_index),
    .word_keep       (background_keep),
    .word_parity     (background_parity),
    .word_value      (background_value),
    .word_take       (background_take),
    .rows_done       (background_rows_done)
  );

  // the writer shows no busy of its own: its gate stays open for BACKGROUND_HOLD cycles after the last row record or
  // word, longer than it takes to work off the eight rows of its queue that have no background voxel
  logic       background_activity;
  logic [5:0] background_hold;

  assign background_activity = bg_row_valid | background_valid;
  assign background_enable = background_activity | (background_hold != 6'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      background_hold <= 6'd0;
    end else if (background_activity) begin
      background_hold <= 6'(BACKGROUND_HOLD);
    end else if (background_hold != 6'd0) begin
      background_hold <= background_hold - 6'd1;
    end
  end

  // broadcast bus and beat credits along the spine, lanes in column order 0 3 1 4 2 5
  logic [5:0]   spine0_valid;
  logic [127:0] spine0_data;
  logic [23:0]  spine0_line;
  logic [5:0]   spine0_beam;
  logic [2:0]   spine0_beat;
  logic [5:0]   spine0_last;
  logic [5:0]   spine0_credit;
  logic [3:0]   spine1_valid;
  logic [127:0] spine1_data;
  logic [15:0]  spine1_line;
  logic [5:0]   spine1_beam;
  logic [2:0]   spine1_beat;
  logic [3:0]   spine1_last;
  logic [3:0]   spine1_credit;
  logic [1:0]   spine2_valid;
  logic [127:0] spine2_data;
  logic [7:0]   spine2_line;
  logic [5:0]   spine2_beam;
  logic [2:0]   spine2_beat;
  logic [1:0]   spine2_last;
  logic [1:0]   spine2_credit;
  logic [5:0]   lane_in_credit;

  dsc_spine_stage #(
    .LANES (6)
  ) u_spine_column0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid_in  ({beat_valid[5], beat_valid[2], beat_valid[4], beat_valid[1], beat_valid[3], beat_valid[0]}),
    .beat_data_in   (beat_data),
    .beat_line_in   ({beat_line[23:20], beat_line[11:8], beat_line[19:16], beat_line[7:4], beat_line[15:12], beat_line[3:0]}),
    .beat_beam_in   (beat_beam),
    .beat_beat_in   (beat_beat),
    .beat_last_in   ({beat_last[5], beat_last[2], beat_last[4], beat_last[1], beat_last[3], beat_last[0]}),
    .beat_valid_out (spine0_valid),
    .beat_data_out  (spine0_data),
    .beat_line_out  (spine0_line),
    .beat_beam_out  (spine0_beam),
    .beat_beat_out  (spine0_beat),
    .beat_last_out  (spine0_last),
    .credit_in      ({spine1_credit, lane_in_credit[3], lane_in_credit[0]}),
    .credit_out     (spine0_credit)
  );

  dsc_spine_stage #(
    .LANES (4)
  ) u_spine_column1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid_in  (spine0_valid[5:2]),
    .beat_data_in   (spine0_data),
    .beat_line_in   (spine0_line[23:8]),
    .beat_beam_in   (spine0_beam),
    .beat_beat_in   (spine0_beat),
    .beat_last_in   (spine0_last[5:2]),
    .beat_valid_out (spine1_valid),
    .beat_data_out  (spine1_data),
    .beat_line_out  (spine1_line),
    .beat_beam_out  (spine1_beam),
    .beat_beat_out  (spine1_beat),
    .beat_last_out  (spine1_last),
    .credit_in      ({spine2_credit, lane_in_credit[4], lane_in_credit[1]}),
    .credit_out     (spine1_credit)
  );

  dsc_spine_stage #(
    .LANES (2)
  ) u_spine_column2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid_in  (spine1_valid[3:2]),
    .beat_data_in   (spine1_data),
    .beat_line_in   (spine1_line[15:8]),
    .beat_beam_in   (spine1_beam),
    .beat_beat_in   (spine1_beat),
    .beat_last_in   (spine1_last[3:2]),
    .beat_valid_out (spine2_valid),
    .beat_data_out  (spine2_data),
    .beat_line_out  (spine2_line),
    .beat_beam_out  (spine2_beam),
    .beat_beat_out  (spine2_beat),
    .beat_last_out  (spine2_last),
    .credit_in      ({lane_in_credit[5], lane_in_credit[2]}),
    .credit_out     (spine2_credit)
  );

  assign lane_credit = {spine0_credit[5], spine0_credit[3], spine0_credit[1], spine0_credit[4], spine0_credit[2], spine0_credit[0]};

  // lane input ports, lane l on its column's stage
  logic         in_valid [LANES];
  logic [127:0] in_data [LANES];
  logic [3:0]   in_line [LANES];
  logic [5:0]   in_beam [LANES];
  logic [2:0]   in_beat [LANES];
  logic         in_last [LANES];

  assign in_valid[0] = spine0_valid[0];
  assign in_valid[3] = spine0_valid[1];
  assign in_valid[1] = spine1_valid[0];
  assign in_valid[4] = spine1_valid[1];
  assign in_valid[2] = spine2_valid[0];
  assign in_valid[5] = spine2_valid[1];
  assign in_line[0] = spine0_line[3:0];
  assign in_line[3] = spine0_line[7:4];
  assign in_line[1] = spine1_line[3:0];
  assign in_line[4] = spine1_line[7:4];
  assign in_line[2] = spine2_line[3:0];
  assign in_line[5] = spine2_line[7:4];
  assign in_last[0] = spine0_last[0];
  assign in_last[3] = spine0_last[1];
  assign in_last[1] = spine1_last[0];
  assign in_last[4] = spine1_last[1];
  assign in_last[2] = spine2_last[0];
  assign in_last[5] = spine2_last[1];
  assign in_data[0] = spine0_data;
  assign in_data[3] = spine0_data;
  assign in_data[1] = spine1_data;
  assign in_data[4] = spine1_data;
  assign in_data[2] = spine2_data;
  assign in_data[5] = spine2_data;
  assign in_beam[0] = spine0_beam;
  assign in_beam[3] = spine0_beam;
  assign in_beam[1] = spine1_beam;
  assign in_beam[4] = spine1_beam;
  assign in_beam[2] = spine2_beam;
  assign in_beam[5] = spine2_beam;
  assign in_beat[0] = spine0_beat;
  assign in_beat[3] = spine0_beat;
  assign in_beat[1] = spine1_beat;
  assign in_beat[4] = spine1_beat;
  assign in_beat[2] = spine2_beat;
  assign in_beat[5] = spine2_beat;

  // plan credits, eight a lane; a plan goes to all six lanes at once
  logic             plan_send;
  logic [LANES-1:0] plan_return;
  logic [3:0]       plan_credit [LANES];
  logic [LANES-1:0] plan_credit_ok;

  assign plan_ready = &plan_credit_ok;
  assign plan_send = plan_valid & plan_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_plan_credit
    logic [3:0] credit_next;

    assign credit_next = plan_credit[lane] - 4'(plan_send) + 4'(plan_return[lane]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        plan_credit[lane] <= 4'(PLAN_CREDITS);
        plan_credit_ok[lane] <= 1'b1;
      end else begin
        plan_credit[lane] <= credit_next;
        plan_credit_ok[lane] <= credit_next != 4'd0;
      end
    end
  end

  // plan registers at each lane column, shared by its two lanes; the fields follow the planner while plan_valid is
  // high, so that plan_ready stays off their enable, and only the valid bit waits for the credits
  logic        column_plan_valid [COLUMNS];
  logic [7:0]  column_plan_row [COLUMNS];
  logic        column_plan_parity [COLUMNS];
  logic [17:0] column_plan_beam_start [COLUMNS];
  logic [13:0] column_plan_beam_step [COLUMNS];
  logic [17:0] column_plan_elev_start [COLUMNS];
  logic [13:0] column_plan_elev_step [COLUMNS];
  logic [16:0] column_plan_range_start [COLUMNS];
  logic [14:0] column_plan_range_step [COLUMNS];
  logic [2:0]  column_plan_window_beats [COLUMNS];
  logic [10:0] column_plan_samples [COLUMNS];
  logic [8:0]  column_plan_width [COLUMNS];
  logic [15:0] column_plan_background [COLUMNS];
  logic [7:0]  lane_plan_share_first [LANES];
  logic [8:0]  lane_plan_share_count [LANES];
  logic [6:0]  lane_plan_base [LANES];

  // the plan registers of the columns and lanes sit behind one gate that plan_valid opens
  logic plan_clk;

  dsc_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  for (genvar column = 0; column < COLUMNS; column++) begin : g_plan_column
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        column_plan_valid[column] <= 1'b0;
      end else begin
        column_plan_valid[column] <= plan_send;
      end
    end

    always_ff @(posedge plan_clk) begin
      if (plan_valid) begin
        column_plan_row[column] <= plan_row;
        column_plan_parity[column] <= plan_parity;
        column_plan_beam_start[column] <= plan_beam_start;
        column_plan_beam_step[column] <= plan_beam_step;
        column_plan_elev_start[column] <= plan_elev_start;
        column_plan_elev_step[column] <= plan_elev_step;
        column_plan_range_start[column] <= plan_range_start;
        column_plan_range_step[column] <= plan_range_step;
        column_plan_window_beats[column] <= plan_window_beats;
        column_plan_samples[column] <= plan_samples;
        column_plan_width[column] <= plan_width;
        column_plan_background[column] <= plan_background;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_plan_lane
    always_ff @(posedge plan_clk) begin
      if (plan_valid) begin
        lane_plan_share_first[lane] <= plan_share_first[8*lane+7:8*lane];
        lane_plan_share_count[lane] <= plan_share_count[9*lane+8:9*lane];
        lane_plan_base[lane] <= plan_base[7*lane+6:7*lane];
      end
    end
  end

  // lane output ports, each received by a register beside its lane
  logic             lane_plan_ready [LANES];
  logic             lane_row_done [LANES];
  logic             lane_window_error [LANES];
  // verilator lint_off UNUSEDSIGNAL
  // stat_busy is not used by the top
  logic             lane_busy [LANES];
  // verilator lint_on UNUSEDSIGNAL
  logic             lane_vox_valid [LANES];
  logic [31:0]      lane_vox_data [LANES];
  logic [23:0]      lane_vox_index [LANES];
  logic             lane_vox_parity [LANES];
  logic             lane_vox_end [LANES];
  logic             lane_vox_ready [LANES];
  logic [7:0]       lane_scan_out [LANES];

  // scan pipeline
  // a plain register on each side of every lane chain, because the scan ports on the south edge lie
  // up to 350 um from a lane's scan pins, more than the functional mode's port budget leaves
  logic [47:0]      scan_in_stage;
  logic [47:0]      scan_out_stage;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[47:0];
  end

  logic [LANES-1:0] row_done;
  logic [LANES-1:0] window_error;
  logic             pair_valid [LANES];
  logic [31:0]      pair_data [LANES];
  logic [23:0]      pair_index [LANES];
  logic             pair_parity [LANES];
  logic             pair_end [LANES];
  logic [95:0]      lane_rows_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_port
    logic        pair_clk;
    logic [31:0] data;
    logic [23:0] index;
    logic        parity;
    logic        pair_last;
    logic [15:0] rows_done;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        plan_return[lane] <= 1'b0;
        row_done[lane] <= 1'b0;
        window_error[lane] <= 1'b0;
        pair_valid[lane] <= 1'b0;
      end else begin
        plan_return[lane] <= lane_plan_ready[lane];
        row_done[lane] <= lane_row_done[lane];
        window_error[lane] <= lane_window_error[lane];
        pair_valid[lane] <= lane_vox_valid[lane];
      end
    end

    // the pair registers and the row count load only with a pair or a finished row
    dsc_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (lane_vox_valid[lane] | row_done[lane] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (lane_vox_valid[lane]) begin
        data <= lane_vox_data[lane];
        index <= lane_vox_index[lane];
        parity <= lane_vox_parity[lane];
        pair_last <= lane_vox_end[lane];
      end
    end

    assign pair_data[lane] = data;
    assign pair_index[lane] = index;
    assign pair_parity[lane] = parity;
    assign pair_end[lane] = pair_last;

    // finished rows of the lane, for the merge head
    always_ff @(posedge pair_clk) begin
      if (!core_rst_n) begin
        rows_done <= 16'd0;
      end else if (row_done[lane]) begin
        rows_done <= rows_done + 16'd1;
      end
    end

    assign lane_rows_done[16*lane+15:16*lane] = rows_done;

    always_ff @(posedge clk) begin
      scan_out_stage[8*lane+7:8*lane] <= lane_scan_out[lane];
    end
  end

  assign error_window = |window_error;
  assign scan_out[47:0] = scan_out_stage;
  assign scan_out[55:48] = 8'd0;

  dsc_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .lane_id           (3'd0),
    .in_valid          (in_valid[0]),
    .in_data           (in_data[0]),
    .in_line           (in_line[0]),
    .in_beam           (in_beam[0]),
    .in_beat           (in_beat[0]),
    .in_last           (in_last[0]),
    .in_credit         (lane_in_credit[0]),
    .plan_valid        (column_plan_valid[0]),
    .plan_ready        (lane_plan_ready[0]),
    .plan_row          (column_plan_row[0]),
    .plan_parity       (column_plan_parity[0]),
    .plan_beam_start   (column_plan_beam_start[0]),
    .plan_beam_step    (column_plan_beam_step[0]),
    .plan_elev_start   (column_plan_elev_start[0]),
    .plan_elev_step    (column_plan_elev_step[0]),
    .plan_share_first  (lane_plan_share_first[0]),
    .plan_share_count  (lane_plan_share_count[0]),
    .plan_base         (lane_plan_base[0]),
    .plan_range_start  (column_plan_range_start[0]),
    .plan_range_step   (column_plan_range_step[0]),
    .plan_window_beats (column_plan_window_beats[0]),
    .plan_samples      (column_plan_samples[0]),
    .plan_width        (column_plan_width[0]),
    .plan_background   (column_plan_background[0]),
    .vox_valid         (lane_vox_valid[0]),
    .vox_ready         (lane_vox_ready[0]),
    .vox_data          (lane_vox_data[0]),
    .vox_index         (lane_vox_index[0]),
    .vox_parity        (lane_vox_parity[0]),
    .vox_end           (lane_vox_end[0]),
    .stat_busy         (lane_busy[0]),
    .stat_row_done     (lane_row_done[0]),
    .stat_window_error (lane_window_error[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[7:0]),
    .scan_out          (lane_scan_out[0])
  );

  dsc_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .lane_id           (3'd1),
    .in_valid          (in_valid[1]),
    .in_data           (in_data[1]),
    .in_line           (in_line[1]),
    .in_beam           (in_beam[1]),
    .in_beat           (in_beat[1]),
    .in_last           (in_last[1]),
    .in_credit         (lane_in_credit[1]),
    .plan_valid        (column_plan_valid[1]),
    .plan_ready        (lane_plan_ready[1]),
    .plan_row          (column_plan_row[1]),
    .plan_parity       (column_plan_parity[1]),
    .plan_beam_start   (column_plan_beam_start[1]),
    .plan_beam_step    (column_plan_beam_step[1]),
    .plan_elev_start   (column_plan_elev_start[1]),
    .plan_elev_step    (column_plan_elev_step[1]),
    .plan_share_first  (lane_plan_share_first[1]),
    .plan_share_count  (lane_plan_share_count[1]),
    .plan_base         (lane_plan_base[1]),
    .plan_range_start  (column_plan_range_start[1]),
    .plan_range_step   (column_plan_range_step[1]),
    .plan_window_beats (column_plan_window_beats[1]),
    .plan_samples      (column_plan_samples[1]),
    .plan_width        (column_plan_width[1]),
    .plan_background   (column_plan_background[1]),
    .vox_valid         (lane_vox_valid[1]),
    .vox_ready         (lane_vox_ready[1]),
    .vox_data          (lane_vox_data[1]),
    .vox_index         (lane_vox_index[1]),
    .vox_parity        (lane_vox_parity[1]),
    .vox_end           (lane_vox_end[1]),
    .stat_busy         (lane_busy[1]),
    .stat_row_done     (lane_row_done[1]),
    .stat_window_error (lane_window_error[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[15:8]),
    .scan_out          (lane_scan_out[1])
  );

  dsc_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .lane_id           (3'd2),
    .in_valid          (in_valid[2]),
    .in_data           (in_data[2]),
    .in_line           (in_line[2]),
    .in_beam           (in_beam[2]),
    .in_beat           (in_beat[2]),
    .in_last           (in_last[2]),
    .in_credit         (lane_in_credit[2]),
    .plan_valid        (column_plan_valid[2]),
    .plan_ready        (lane_plan_ready[2]),
    .plan_row          (column_plan_row[2]),
    .plan_parity       (column_plan_parity[2]),
    .plan_beam_start   (column_plan_beam_start[2]),
    .plan_beam_step    (column_plan_beam_step[2]),
    .plan_elev_start   (column_plan_elev_start[2]),
    .plan_elev_step    (column_plan_elev_step[2]),
    .plan_share_first  (lane_plan_share_first[2]),
    .plan_share_count  (lane_plan_share_count[2]),
    .plan_base         (lane_plan_base[2]),
    .plan_range_start  (column_plan_range_start[2]),
    .plan_range_step   (column_plan_range_step[2]),
    .plan_window_beats (column_plan_window_beats[2]),
    .plan_samples      (column_plan_samples[2]),
    .plan_width        (column_plan_width[2]),
    .plan_background   (column_plan_background[2]),
    .vox_valid         (lane_vox_valid[2]),
    .vox_ready         (lane_vox_ready[2]),
    .vox_data          (lane_vox_data[2]),
    .vox_index         (lane_vox_index[2]),
    .vox_parity        (lane_vox_parity[2]),
    .vox_end           (lane_vox_end[2]),
    .stat_busy         (lane_busy[2]),
    .stat_row_done     (lane_row_done[2]),
    .stat_window_error (lane_window_error[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[23:16]),
    .scan_out          (lane_scan_out[2])
  );

  dsc_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .lane_id           (3'd3),
    .in_valid          (in_valid[3]),
    .in_data           (in_data[3]),
    .in_line           (in_line[3]),
    .in_beam           (in_beam[3]),
    .in_beat           (in_beat[3]),
    .in_last           (in_last[3]),
    .in_credit         (lane_in_credit[3]),
    .plan_valid        (column_plan_valid[0]),
    .plan_ready        (lane_plan_ready[3]),
    .plan_row          (column_plan_row[0]),
    .plan_parity       (column_plan_parity[0]),
    .plan_beam_start   (column_plan_beam_start[0]),
    .plan_beam_step    (column_plan_beam_step[0]),
    .plan_elev_start   (column_plan_elev_start[0]),
    .plan_elev_step    (column_plan_elev_step[0]),
    .plan_share_first  (lane_plan_share_first[3]),
    .plan_share_count  (lane_plan_share_count[3]),
    .plan_base         (lane_plan_base[3]),
    .plan_range_start  (column_plan_range_start[0]),
    .plan_range_step   (column_plan_range_step[0]),
    .plan_window_beats (column_plan_window_beats[0]),
    .plan_samples      (column_plan_samples[0]),
    .plan_width        (column_plan_width[0]),
    .plan_background   (column_plan_background[0]),
    .vox_valid         (lane_vox_valid[3]),
    .vox_ready         (lane_vox_ready[3]),
    .vox_data          (lane_vox_data[3]),
    .vox_index         (lane_vox_index[3]),
    .vox_parity        (lane_vox_parity[3]),
    .vox_end           (lane_vox_end[3]),
    .stat_busy         (lane_busy[3]),
    .stat_row_done     (lane_row_done[3]),
    .stat_window_error (lane_window_error[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[31:24]),
    .scan_out          (lane_scan_out[3])
  );

  dsc_lane u_lane4 (
    .clk               (clk),
    .rst_n             (lane_rst_n[4]),
    .lane_id           (3'd4),
    .in_valid          (in_valid[4]),
    .in_data           (in_data[4]),
    .in_line           (in_line[4]),
    .in_beam           (in_beam[4]),
    .in_beat           (in_beat[4]),
    .in_last           (in_last[4]),
    .in_credit         (lane_in_credit[4]),
    .plan_valid        (column_plan_valid[1]),
    .plan_ready        (lane_plan_ready[4]),
    .plan_row          (column_plan_row[1]),
    .plan_parity       (column_plan_parity[1]),
    .plan_beam_start   (column_plan_beam_start[1]),
    .plan_beam_step    (column_plan_beam_step[1]),
    .plan_elev_start   (column_plan_elev_start[1]),
    .plan_elev_step    (column_plan_elev_step[1]),
    .plan_share_first  (lane_plan_share_first[4]),
    .plan_share_count  (lane_plan_share_count[4]),
    .plan_base         (lane_plan_base[4]),
    .plan_range_start  (column_plan_range_start[1]),
    .plan_range_step   (column_plan_range_step[1]),
    .plan_window_beats (column_plan_window_beats[1]),
    .plan_samples      (column_plan_samples[1]),
    .plan_width        (column_plan_width[1]),
    .plan_background   (column_plan_background[1]),
    .vox_valid         (lane_vox_valid[4]),
    .vox_ready         (lane_vox_ready[4]),
    .vox_data          (lane_vox_data[4]),
    .vox_index         (lane_vox_index[4]),
    .vox_parity        (lane_vox_parity[4]),
    .vox_end           (lane_vox_end[4]),
    .stat_busy         (lane_busy[4]),
    .stat_row_done     (lane_row_done[4]),
    .stat_window_error (lane_window_error[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[39:32]),
    .scan_out          (lane_scan_out[4])
  );

  dsc_lane u_lane5 (
    .clk               (clk),
    .rst_n             (lane_rst_n[5]),
    .lane_id           (3'd5),
    .in_valid          (in_valid[5]),
    .in_data           (in_data[5]),
    .in_line           (in_line[5]),
    .in_beam           (in_beam[5]),
    .in_beat           (in_beat[5]),
    .in_last           (in_last[5]),
    .in_credit         (lane_in_credit[5]),
    .plan_valid        (column_plan_valid[2]),
    .plan_ready        (lane_plan_ready[5]),
    .plan_row          (column_plan_row[2]),
    .plan_parity       (column_plan_parity[2]),
    .plan_beam_start   (column_plan_beam_start[2]),
    .plan_beam_step    (column_plan_beam_step[2]),
    .plan_elev_start   (column_plan_elev_start[2]),
    .plan_elev_step    (column_plan_elev_step[2]),
    .plan_share_first  (lane_plan_share_first[5]),
    .plan_share_count  (lane_plan_share_count[5]),
    .plan_base         (lane_plan_base[5]),
    .plan_range_start  (column_plan_range_start[2]),
    .plan_range_step   (column_plan_range_step[2]),
    .plan_window_beats (column_plan_window_beats[2]),
    .plan_samples      (column_plan_samples[2]),
    .plan_width        (column_plan_width[2]),
    .plan_background   (column_plan_background[2]),
    .vox_valid         (lane_vox_valid[5]),
    .vox_ready         (lane_vox_ready[5]),
    .vox_data          (lane_vox_data[5]),
    .vox_index         (lane_vox_index[5]),
    .vox_parity        (lane_vox_parity[5]),
    .vox_end           (lane_vox_end[5]),
    .stat_busy         (lane_busy[5]),
    .stat_row_done     (lane_row_done[5]),
    .stat_window_error (lane_window_error[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[47:40]),
    .scan_out          (lane_scan_out[5])
  );

  // gather slices beside the lane ports
  logic         word_valid [LANES];
  logic [191:0] word_data [LANES];
  logic [11:0]  word_keep [LANES];
  logic [23:0]  word_index [LANES];
  logic         word_parity [LANES];
  logic         word_take [LANES];
  logic [LANES-1:0] gather_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gather
    dsc_gather u_gather (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .pair_valid     (pair_valid[lane]),
      .pair_data      (pair_data[lane]),
      .pair_index     (pair_index[lane]),
      .pair_parity    (pair_parity[lane]),
      .pair_end       (pair_end[lane]),
      .lane_vox_ready (lane_vox_ready[lane]),
      .word_valid     (word_valid[lane]),
      .word_data      (word_data[lane]),
      .word_keep      (word_keep[lane]),
      .word_index     (word_index[lane]),
      .word_parity    (word_parity[lane]),
      .word_take      (word_take[lane]),
      .busy           (gather_busy[lane])
    );
  end

  // merge chain: head, lane stages in column order, background stage, output stage; a word is offered to a stage
  // only in a cycle that ends with a merge_clk edge, so that a take never meets a stopped stage
  localparam int STAGES = 7;
  localparam logic [17:0] CHAIN_LANE = {3'd5, 3'd2, 3'd4, 3'd1, 3'd3, 3'd0};

  logic         slot_valid [STAGES+1];
  logic         slot_reserved [STAGES];
  logic [191:0] slot_data [STAGES+1];
  logic [11:0]  slot_keep [STAGES+1];
  logic [23:0]  slot_index [STAGES+1];
  logic         slot_parity [STAGES+1];
  logic [1:0]   credit_return;
  logic         output_valid;

  dsc_merge_head u_merge_head (
    .clk                  (merge_clk),
    .rst_n                (core_rst_n),
    .lane_rows_done       (lane_rows_done),
    .background_rows_done (background_rows_done),
    .credit_return        (credit_return),
    .slot_out_valid       (slot_valid[0]),
    .slot_out_reserved    (slot_reserved[0]),
    .slot_out_data        (slot_data[0]),
    .slot_out_keep        (slot_keep[0]),
    .slot_out_index       (slot_index[0]),
    .slot_out_parity      (slot_parity[0])
  );

  for (genvar stage = 0; stage < LANES; stage++) begin : g_merge
    dsc_merge_stage u_merge_stage (
      .clk               (merge_clk),
      .rst_n             (core_rst_n),
      .slot_in_valid     (slot_valid[stage]),
      .slot_in_reserved  (slot_reserved[stage]),
      .slot_in_data      (slot_data[stage]),
      .slot_in_keep      (slot_keep[stage]),
      .slot_in_index     (slot_index[stage]),
      .slot_in_parity    (slot_parity[stage]),
      .word_valid        (word_valid[CHAIN_LANE[3*stage+:3]] & merge_enable),
      .word_data         (word_data[CHAIN_LANE[3*stage+:3]]),
      .word_keep         (word_keep[CHAIN_LANE[3*stage+:3]]),
      .word_index        (word_index[CHAIN_LANE[3*stage+:3]]),
      .word_parity       (word_parity[CHAIN_LANE[3*stage+:3]]),
      .word_take         (word_take[CHAIN_LANE[3*stage+:3]]),
      .slot_out_valid    (slot_valid[stage+1]),
      .slot_out_reserved (slot_reserved[stage+1]),
      .slot_out_data     (slot_data[stage+1]),
      .slot_out_keep     (slot_keep[stage+1]),
      .slot_out_index    (slot_index[stage+1]),
      .slot_out_parity   (slot_parity[stage+1])
    );
  end

  dsc_merge_background_stage u_merge_background (
    .clk              (merge_clk),
    .rst_n            (core_rst_n),
    .slot_in_valid    (slot_valid[LANES]),
    .slot_in_reserved (slot_reserved[LANES]),
    .slot_in_data     (slot_data[LANES]),
    .slot_in_keep     (slot_keep[LANES]),
    .slot_in_index    (slot_index[LANES]),
    .slot_in_parity   (slot_parity[LANES]),
    .word_valid       (background_valid & merge_enable),
    .word_index       (background_index),
    .word_keep        (background_keep),
    .word_parity      (background_parity),
    .word_value       (background_value),
    .word_take        (background_take),
    .slot_out_valid   (slot_valid[STAGES]),
    .slot_out_data    (slot_data[STAGES]),
    .slot_out_keep    (slot_keep[STAGES]),
    .slot_out_index   (slot_index[STAGES]),
    .slot_out_parity  (slot_parity[STAGES])
  );

  // volume_start reaches the output stage a cycle late, when its gate has opened for it
  logic volume_start_late;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      volume_start_late <= 1'b0;
    end else begin
      volume_start_late <= volume_start;
    end
  end

  dsc_output_stage #(
    .CAPTURE_DELAY (5)
  ) u_output_stage (
    .clk                (merge_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .volume_start       (volume_start_late),
    .snap_parity        (snap_parity),
    .volume_total       (volume_total),
    .slot_in_valid      (slot_valid[STAGES]),
    .slot_in_data       (slot_data[STAGES]),
    .slot_in_keep       (slot_keep[STAGES]),
    .slot_in_index      (slot_index[STAGES]),
    .slot_in_parity     (slot_parity[STAGES]),
    .credit_return      (credit_return),
    .volume_done        (volume_done),
    .volume_done_parity (volume_done_parity),
    .fo_tvalid          (output_valid),
    .fo_tready          (fo_tready),
    .fo_tdata           (fo_tdata),
    .fo_tkeep           (fo_tkeep),
    .fo_tuser           (fo_tuser),
    .fo_tlast           (fo_tlast)
  );

  // the synchronized reset asserts asynchronously, so fo_tvalid drops at once
  assign fo_tvalid = output_valid & port_rst_n;

  // the merge units show no busy of their own, and their gate enable is a register, because its sources lie along the
  // whole spine; a word that a stage takes reaches the output register within about ten cycles, so the gate stays
  // open for MERGE_HOLD cycles after the last sign of work
  logic       merge_activity;
  logic [4:0] merge_hold;

  assign merge_activity = (|gather_busy) | background_valid | output_valid | volume_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      merge_hold <= 5'd0;
      merge_enable <= 1'b0;
    end else begin
      merge_enable <= merge_activity | (merge_hold != 5'd0);
      if (merge_activity) begin
        merge_hold <= 5'(MERGE_HOLD);
      end else if (merge_hold != 5'd0) begin
        merge_hold <= merge_hold - 5'd1;
      end
    end
  end

endmodule
