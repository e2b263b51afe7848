module dsc_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane_id,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_line,
  input  logic [5:0]   in_beam,
  input  logic [2:0]   in_beat,
  input  logic         in_last,
  output logic         in_credit,

  input  logic         plan_valid,
  output logic         plan_ready,
  input  logic [7:0]   plan_row,
  input  logic         plan_parity,
  input  logic [17:0]  plan_beam_start,
  input  logic [13:0]  plan_beam_step,
  input  logic [17:0]  plan_elev_start,
  input  logic [13:0]  plan_elev_step,
  input  logic [7:0]   plan_share_first,
  input  logic [8:0]   plan_share_count,
  input  logic [6:0]   plan_base,
  input  logic [16:0]  plan_range_start,
  input  logic [14:0]  plan_range_step,
  input  logic [2:0]   plan_window_beats,
  input  logic [10:0]  plan_samples,
  input  logic [8:0]   plan_width,
  input  logic [15:0]  plan_background,

  output logic         vox_valid,
  input  logic         vox_ready,
  output logic [31:0]  vox_data,
  output logic [23:0]  vox_index,
  output logic         vox_parity,
  output logic         vox_end,

  output logic         stat_busy,
  output logic         stat_row_done,
  output logic         stat_window_error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BEAT_WIDTH = 139;
  localparam int PAIR_WIDTH = 58;
  localparam int OUTPUT_DEPTH = 16;

  // an issued pair reaches the output queue after the pass's nine stages,
  // so pair_room keeps that many entries free besides the next one
  localparam int PAIRS_IN_FLIGHT = 9;

  // input port registers
  logic         rst_n_q;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [3:0]   in_line_q;
  logic [5:0]   in_beam_q;
  logic         in_last_q;
  logic         plan_valid_q;
  logic [7:0]   plan_row_q;
  logic         plan_parity_q;
  logic [17:0]  plan_beam_start_q;
  logic [13:0]  plan_beam_step_q;
  logic [17:0]  plan_elev_start_q;
  logic [13:0]  plan_elev_step_q;
  logic [7:0]   plan_share_first_q;
  logic [8:0]   plan_share_count_q;
  logic [6:0]   plan_base_q;
  logic [16:0]  plan_range_start_q;
  logic [14:0]  plan_range_step_q;
  logic [2:0]   plan_window_beats_q;
  logic [10:0]  plan_samples_q;
  logic [8:0]   plan_width_q;
  logic [15:0]  plan_background_q;
  logic         vox_ready_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_valid_q <= 1'b0;
      plan_valid_q <= 1'b0;
      vox_ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      plan_valid_q <= plan_valid;
      vox_ready_q <= vox_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_line_q <= in_line;
    in_beam_q <= in_beam;
    in_last_q <= in_last;
    plan_row_q <= plan_row;
    plan_parity_q <= plan_parity;
    plan_beam_start_q <= plan_beam_start;
    plan_beam_step_q <= plan_beam_step;
    plan_elev_start_q <= plan_elev_start;
    plan_elev_step_q <= plan_elev_step;
    plan_share_first_q <= plan_share_first;
    plan_share_count_q <= plan_share_count;
    plan_base_q <= plan_base;
    plan_range_start_q <= plan_range_start;
    plan_range_step_q <= plan_range_step;
    plan_window_beats_q <= plan_window_beats;
    plan_samples_q <= plan_samples;
    plan_width_q <= plan_width;
    plan_background_q <= plan_background;
  end

  // clock gates
  logic root_enable;
  logic range_enable;
  logic beam_enable;
  logic elev_enable;
  logic root_clk;
  logic range_clk;
  logic beam_clk;
  logic elev_clk;

  dsc_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  dsc_clock_gate u_gate_range (
    .clk         (root_clk),
    .enable      (range_enable),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  dsc_clock_gate u_gate_beam (
    .clk         (root_clk),
    .enable      (beam_enable),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  dsc_clock_gate u_gate_elev (
    .clk         (root_clk),
    .enable      (elev_enable),
    .test_enable (scan_en),
    .gated_clk   (elev_clk)
  );

  // input fifo
  logic                  fifo_pop;
  logic [BEAT_WIDTH-1:0] fifo_head;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic [4:0]            fifo_count;

  dsc_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (16)
  ) u_input_fifo (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .test_enable (scan_en),
    .push      (in_valid_q),
    .push_data ({in_last_q, in_beam_q, in_line_q, in_data_q}),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // plan queue
  // plans come against eight credits of the top, one returned on
  // plan_ready for each plan that the elevation pass frees

  logic        range_valid;
  logic [7:0]  range_row;
  logic [16:0] range_range_start;
  logic [14:0] range_range_step;
  logic [2:0]  range_window_beats;
  logic [10:0] range_samples;
  logic [15:0] range_background;
  logic        range_next;

  logic        beam_valid;
  logic [7:0]  beam_row;
  logic [17:0] beam_beam_start;
  logic [13:0] beam_beam_step;
  logic [6:0]  beam_base;
  logic [8:0]  beam_width;
  logic [15:0] beam_background;
  logic        beam_next;

  logic        elev_valid;
  logic [7:0]  elev_row;
  logic        elev_parity;
  logic [17:0] elev_elev_start;
  logic [13:0] elev_elev_step;
  logic [7:0]  elev_share_first;
  logic [8:0]  elev_share_count;
  logic [6:0]  elev_base;
  logic [8:0]  elev_width;
  logic [15:0] elev_background;
  logic        elev_next;

  // view fields that no pass reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic        range_parity;
  logic [17:0] range_beam_start;
  logic [13:0] range_beam_step;
  logic [17:0] range_elev_start;
  logic [13:0] range_elev_step;
  logic [7:0]  range_share_first;
  logic [8:0]  range_share_count;
  logic [6:0]  range_base;
  logic [8:0]  range_width;
  logic        beam_parity;
  logic [17:0] beam_elev_start;
  logic [13:0] beam_elev_step;
  logic [7:0]  beam_share_first;
  logic [8:0]  beam_share_count;
  logic [16:0] beam_range_start;
  logic [14:0] beam_range_step;
  logic [2:0]  beam_window_beats;
  logic [10:0] beam_samples;
  logic [17:0] elev_beam_start;
  logic [13:0] elev_beam_step;
  logic [16:0] elev_range_start;
  logic [14:0] elev_range_step;
  logic [2:0]  elev_window_beats;
  logic [10:0] elev_samples;
  logic        fifo_full_unused;
  logic [4:0]  fifo_count_unused;
  logic        output_full_unused;
  logic [2:0]  lane_id_unused;
  logic [7:0]  scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  dsc_plan_queue u_plan_queue (
    .clk                (root_clk),
    .rst_n              (rst_n_q),
    .push               (plan_valid_q),
    .row                (plan_row_q),
    .parity             (plan_parity_q),
    .beam_start         (plan_beam_start_q),
    .beam_step          (plan_beam_step_q),
    .elev_start         (plan_elev_start_q),
    .elev_step          (plan_elev_step_q),
    .share_first        (plan_share_first_q),
    .share_count        (plan_share_count_q),
    .base               (plan_base_q),
    .range_start        (plan_range_start_q),
    .range_step         (plan_range_step_q),
    .window_beats       (plan_window_beats_q),
    .samples            (plan_samples_q),
    .width              (plan_width_q),
    .background         (plan_background_q),

    .range_valid        (range_valid),
    .range_row          (range_row),
    .range_parity       (range_parity),
    .range_beam_start   (range_beam_start),
    .range_beam_step    (range_beam_step),
    .range_elev_start   (range_elev_start),
    .range_elev_step    (range_elev_step),
    .range_share_first  (range_share_first),
    .range_share_count  (range_share_count),
    .range_base         (range_base),
    .range_range_start  (range_range_start),
    .range_range_step   (range_range_step),
    .range_window_beats (range_window_beats),
    .range_samples      (range_samples),
    .range_width        (range_width),
    .range_background   (range_background),
    .range_next         (range_next),

    .beam_valid         (beam_valid),
    .beam_row           (beam_row),
    .beam_parity        (beam_parity),
    .beam_beam_start    (beam_beam_start),
    .beam_beam_step     (beam_beam_step),
    .beam_elev_start    (beam_elev_start),
    .beam_elev_step     (beam_elev_step),
    .beam_share_first   (beam_share_first),
    .beam_share_count   (beam_share_count),
    .beam_base          (beam_base),
    .beam_range_start   (beam_range_start),
    .beam_range_step    (beam_range_step),
    .beam_window_beats  (beam_window_beats),
    .beam_samples       (beam_samples),
    .beam_width         (beam_width),
    .beam_background    (beam_background),
    .beam_next          (beam_next),

    .elev_valid         (elev_valid),
    .elev_row           (elev_row),
    .elev_parity        (elev_parity),
    .elev_beam_start    (elev_beam_start),
    .elev_beam_step     (elev_beam_step),
    .elev_elev_start    (elev_elev_start),
    .elev_elev_step     (elev_elev_step),
    .elev_share_first   (elev_share_first),
    .elev_share_count   (elev_share_count),
    .elev_base          (elev_base),
    .elev_range_start   (elev_range_start),
    .elev_range_step    (elev_range_step),
    .elev_window_beats  (elev_window_beats),
    .elev_samples       (elev_samples),
    .elev_width         (elev_width),
    .elev_background    (elev_background),
    .elev_next          (elev_next)
  );

  // range pass into buffer 1
  logic        range_half_free;
  logic        range_half;
  logic        range_group_done;
  logic        buffer1_write_enable;
  logic [2:0]  buffer1_write_bank;
  logic [6:0]  buffer1_write_address;
  logic [63:0] buffer1_write_data;
  logic        range_busy;

  dsc_range_pass u_range_pass (
    .clk               (range_clk),
    .rst_n             (rst_n_q),
    .fifo_valid        (!fifo_empty),
    .fifo_data         (fifo_head[127:0]),
    .fifo_line         (fifo_head[131:128]),
    .fifo_beam         (fifo_head[137:132]),
    .fifo_last         (fifo_head[138]),
    .fifo_pop          (fifo_pop),
    .plan_valid        (range_valid),
    .plan_row          (range_row),
    .plan_range_start  (range_range_start),
    .plan_range_step   (range_range_step),
    .plan_window_beats (range_window_beats),
    .plan_samples      (range_samples),
    .plan_background   (range_background),
    .plan_next         (range_next),
    .half_free         (range_half_free),
    .half              (range_half),
    .group_done        (range_group_done),
    .write_enable      (buffer1_write_enable),
    .write_bank        (buffer1_write_bank),
    .write_address     (buffer1_write_address),
    .write_data        (buffer1_write_data),
    .busy              (range_busy)
  );

  // buffer 1
  logic          buffer1_read_enable;
  logic          beam_source_half;
  logic [55:0]   buffer1_read_address;
  logic [1023:0] buffer1_read_data;

  dsc_lane_buffer u_buffer1 (
    .clk           (root_clk),
    .write_enable  (buffer1_write_enable),
    .write_half    (range_half),
    .write_bank    (buffer1_write_bank),
    .write_address (buffer1_write_address),
    .write_data    (buffer1_write_data),
    .read_enable   (buffer1_read_enable),
    .read_half     (beam_source_half),
    .read_address  (buffer1_read_address),
    .read_data     (buffer1_read_data)
  );

  // beam pass from buffer 1 into buffer 2
  logic        beam_source_full;
  logic        beam_source_done;
  logic        beam_target_free;
  logic        beam_target_half;
  logic        beam_row_done;
  logic        buffer2_write_enable;
  logic [2:0]  buffer2_write_bank;
  logic [6:0]  buffer2_write_address;
  logic [63:0] buffer2_write_data;
  logic        beam_busy;

  dsc_beam_pass u_beam_pass (
    .clk             (beam_clk),
    .rst_n           (rst_n_q),
    .plan_valid      (beam_valid),
    .plan_row        (beam_row),
    .plan_beam_start (beam_beam_start),
    .plan_beam_step  (beam_beam_step),
    .plan_base       (beam_base),
    .plan_width      (beam_width),
    .plan_background (beam_background),
    .plan_next       (beam_next),
    .source_full     (beam_source_full),
    .source_half     (beam_source_half),
    .source_done     (beam_source_done),
    .target_free     (beam_target_free),
    .target_half     (beam_target_half),
    .row_done        (beam_row_done),
    .read_enable     (buffer1_read_enable),
    .read_address    (buffer1_read_address),
    .read_data       (buffer1_read_data),
    .write_enable    (buffer2_write_enable),
    .write_bank      (buffer2_write_bank),
    .write_address   (buffer2_write_address),
    .write_data      (buffer2_write_data),
    .busy            (beam_busy)
  );

  // buffer 2
  logic          buffer2_read_enable;
  logic          elev_source_half;
  logic [55:0]   buffer2_read_address;
  logic [1023:0] buffer2_read_data;

  dsc_lane_buffer u_buffer2 (
    .clk           (root_clk),
    .write_enable  (buffer2_write_enable),
    .write_half    (beam_target_half),
    .write_bank    (buffer2_write_bank),
    .write_address (buffer2_write_address),
    .write_data    (buffer2_write_data),
    .read_enable   (buffer2_read_enable),
    .read_half     (elev_source_half),
    .read_address  (buffer2_read_address),
    .read_data     (buffer2_read_data)
  );

  // elevation pass from buffer 2
  logic        elev_source_full;
  logic        elev_row_done;
  logic        pair_valid;
  logic [31:0] pair_data;
  logic [23:0] pair_index;
  logic        pair_parity;
  logic        pair_end;
  logic        pair_room;
  logic        window_error;
  logic        elev_busy;

  dsc_elev_pass u_elev_pass (
    .clk              (elev_clk),
    .rst_n            (rst_n_q),
    .plan_valid       (elev_valid),
    .plan_row         (elev_row),
    .plan_parity      (elev_parity),
    .plan_elev_start  (elev_elev_start),
    .plan_elev_step   (elev_elev_step),
    .plan_share_first (elev_share_first),
    .plan_share_count (elev_share_count),
    .plan_base        (elev_base),
    .plan_width       (elev_width),
    .plan_background  (elev_background),
    .plan_next        (elev_next),
    .source_full      (elev_source_full),
    .source_half      (elev_source_half),
    .row_done         (elev_row_done),
    .read_enable      (buffer2_read_enable),
    .read_address     (buffer2_read_address),
    .read_data        (buffer2_read_data),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_index       (pair_index),
    .pair_parity      (pair_parity),
    .pair_end         (pair_end),
    .pair_room        (pair_room),
    .window_error     (window_error),
    .busy             (elev_busy)
  );

  // output queue
  logic                  output_pop;
  logic [PAIR_WIDTH-1:0] output_head;
  logic                  output_empty;
  logic                  output_full;
  logic [4:0]            output_count;

  dsc_fifo #(
    .WIDTH (PAIR_WIDTH),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk       (root_clk),
    .rst_n     (rst_n_q),
    .test_enable (scan_en),
    .push      (pair_valid),
    .push_data ({pair_end, pair_parity, pair_index, pair_data}),
    .pop       (output_pop),
    .pop_data  (output_head),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign pair_room = (output_count <= 5'(OUTPUT_DEPTH - PAIRS_IN_FLIGHT));
  assign output_pop = !output_empty && vox_ready_q;

  // lane control
  logic busy;

  dsc_lane_control u_control (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .range_group_done (range_group_done),
    .range_half       (range_half),
    .range_half_free  (range_half_free),
    .beam_source_done (beam_source_done),
    .beam_source_half (beam_source_half),
    .beam_source_full (beam_source_full),
    .beam_row_done    (beam_row_done),
    .beam_target_half (beam_target_half),
    .beam_target_free (beam_target_free),
    .elev_row_done    (elev_row_done),
    .elev_source_half (elev_source_half),
    .elev_source_full (elev_source_full),
    .plan_arriving    (plan_valid_q),
    .plan_held        (elev_valid),
    .beat_arriving    (in_valid_q),
    .beat_held        (!fifo_empty),
    .pair_held        (!output_empty),
    .range_plan_valid (range_valid),
    .range_busy       (range_busy),
    .range_pulse      (range_group_done || range_next || buffer1_write_enable),
    .beam_plan_valid  (beam_valid),
    .beam_busy        (beam_busy),
    .beam_pulse       (buffer2_write_enable),
    .elev_plan_valid  (elev_valid),
    .elev_busy        (elev_busy),
    .elev_pulse       (elev_row_done || window_error),
    .root_enable      (root_enable),
    .range_enable     (range_enable),
    .beam_enable      (beam_enable),
    .elev_enable      (elev_enable),
    .busy             (busy)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_credit <= 1'b0;
      plan_ready <= 1'b0;
      vox_valid <= 1'b0;
      stat_busy <= 1'b0;
      stat_row_done <= 1'b0;
      stat_window_error <= 1'b0;
    end else begin
      in_credit <= fifo_pop;
      plan_ready <= elev_next;
      vox_valid <= output_pop;
      stat_busy <= busy;
      stat_row_done <= elev_row_done;
      stat_window_error <= window_error;
    end
  end

  always_ff @(posedge clk) begin
    if (output_pop) begin
      vox_data <= output_head[31:0];
      vox_index <= output_head[55:32];
      vox_parity <= output_head[56];
      vox_end <= output_head[57];
    end
  end

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  assign fifo_full_unused = fifo_full;
  assign fifo_count_unused = fifo_count;
  assign output_full_unused = output_full;
  assign lane_id_unused = lane_id;
  assign scan_in_unused = scan_in;

endmodule
