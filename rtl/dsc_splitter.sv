module dsc_splitter (
  input  logic         clk,
  input  logic         work_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         bf_tvalid,
  output logic         bf_tready,
  output logic         port_ready,
  input  logic [127:0] bf_tdata,
  input  logic         bf_tlast,
  input  logic         bf_tuser,
  input  logic [8:0]   cfg_width,
  input  logic [8:0]   cfg_height,
  input  logic [8:0]   cfg_depth,
  input  logic [10:0]  cfg_samples,
  input  logic [2:0]   cfg_window_beats,
  input  logic [16:0]  cfg_range_start,
  input  logic [14:0]  cfg_range_step,
  input  logic [15:0]  cfg_background,
  output logic         error_frame,
  input  logic         volume_done,
  input  logic         volume_done_parity,
  output logic [1:0]   volumes_in_flight,
  output logic         volume_start,
  output logic [8:0]   snap_width,
  output logic [8:0]   snap_height,
  output logic [8:0]   snap_depth,
  output logic [10:0]  snap_samples,
  output logic [2:0]   snap_window_beats,
  output logic [16:0]  snap_range_start,
  output logic [14:0]  snap_range_step,
  output logic [15:0]  snap_background,
  output logic         snap_parity,
  input  logic         group_valid,
  input  logic [41:0]  group_base,
  output logic         group_ready,
  input  logic [5:0]   lane_credit,
  output logic [5:0]   beat_valid,
  output logic [127:0] beat_data,
  output logic [23:0]  beat_line,
  output logic [5:0]   beat_beam,
  output logic [2:0]   beat_beat,
  output logic [5:0]   beat_last,
  output logic         clock_enable
);

  localparam int LANES = 6;
  localparam int CREDITS = 16;
  localparam int ENTRY_WIDTH = 145;
  localparam int QUEUE_DEPTH = 3;

  // input counters, giving the place of the next beat in its volume
  logic       volume_open;
  logic [2:0] beat_count;
  logic [5:0] beam_count;
  logic [5:0] line_count;
  logic [5:0] group_count;
  logic [2:0] last_beat;
  logic [5:0] last_group;
  logic       next_parity;

  logic accept;
  logic opening;
  logic counting;
  logic dropping;
  logic line_done;
  logic beam_done;
  logic group_done;
  logic volume_end;
  logic volume_open_next;
  logic first_group_wait;
  logic first_group_wait_next;
  logic window_load;
  logic tracking;
  logic [1:0] in_flight_quiet;
  logic [1:0] in_flight_next;
  logic [1:0] parity_busy;
  logic [1:0] parity_busy_quiet;
  logic [1:0] parity_busy_next;
  logic       next_parity_next;

  // beat queue between the port and the routing register
  logic                   queue_push;
  logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic                   queue_pop;
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic                   queue_empty;
  logic [1:0]             queue_count;
  logic [1:0]             queue_next;
  logic [1:0]             queue_bound;
  logic [1:0]             queue_quiet;
  logic                   ready;
  logic                   ready_next;
  logic                   ready_quiet;
  logic                   volume_end_ahead;
  logic                   room_ahead;
  logic                   worst_beat;

  logic [127:0] head_data;
  logic [5:0]   head_line;
  logic [5:0]   head_beam;
  logic [2:0]   head_beat;
  logic         head_line_end;
  logic         head_group_last;

  // windows of the current group
  logic             window_valid;
  logic [LANES-1:0] window_negative;
  logic [5:0]       window_low [LANES];
  logic [6:0]       window_high [LANES];
  logic [5:0]       window_last [LANES];

  // routing register, one beat ahead of the bus
  logic             route_valid;
  logic [127:0]     route_data;
  logic [5:0]       route_beam;
  logic [2:0]       route_beat;
  logic [LANES-1:0] route_hit;
  logic [LANES-1:0] route_last;
  logic [23:0]      route_line;
  logic             route_load;
  logic             send;

  logic [4:0]       credit [LANES];
  logic [LANES-1:0] credit_ok;

  // port acceptance
  assign accept = bf_tvalid & ready;
  assign opening = accept & ~volume_open & bf_tuser;
  assign dropping = accept & ~volume_open & ~bf_tuser;
  assign counting = accept & volume_open;

  assign line_done = volume_open & (beat_count == last_beat);
  assign beam_done = line_done & (beam_count == 6'd63);
  assign group_done = beam_done & (line_count == 6'd63);
  assign volume_end = group_done & (group_count == last_group);

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      volume_open <= 1'b0;
      beat_count <= 3'd0;
      beam_count <= 6'd0;
      line_count <= 6'd0;
      group_count <= 6'd0;
      next_parity <= 1'b0;
    end else if (opening) begin
      volume_open <= 1'b1;
      beat_count <= 3'd1;
      next_parity <= ~next_parity;
    end else if (counting) begin
      if (volume_end) begin
        volume_open <= 1'b0;
        beat_count <= 3'd0;
        beam_count <= 6'd0;
        line_count <= 6'd0;
        group_count <= 6'd0;
      end else if (line_done) begin
        beat_count <= 3'd0;
        beam_count <= beam_count + 6'd1;
        if (beam_done) begin
          line_count <= line_count + 6'd1;
        end
        if (group_done) begin
          group_count <= group_count + 6'd1;
        end
      end else begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // configuration snapshot: it follows the registers while no volume is open and holds from the edge that takes a
  // first beat, so the capture needs no logic of the port inputs
  assign tracking = ~volume_open;

  always_ff @(posedge work_clk) begin
    if (tracking) begin
      snap_width <= cfg_width;
      snap_height <= cfg_height;
      snap_depth <= cfg_depth;
      snap_samples <= cfg_samples;
      snap_window_beats <= cfg_window_beats;
      snap_range_start <= cfg_range_start;
      snap_range_step <= cfg_range_step;
      snap_background <= cfg_background;
      last_beat <= cfg_window_beats - 3'd1;
      last_group <= 6'(cfg_depth[8:2] - 7'd1);
    end
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      snap_parity <= 1'b0;
      volume_start <= 1'b0;
      error_frame <= 1'b0;
    end else begin
      if (opening) begin
        snap_parity <= next_parity;
      end
      volume_start <= opening;
      error_frame <= dropping | (opening & bf_tlast) | (counting & (bf_tuser | (bf_tlast ^ volume_end)));
    end
  end

  // admission: a volume waits until the volume of its parity has left the output port, because volumes of one
  // parity share their place in the fabric, and a later volume can finish before an earlier one
  assign volume_open_next = opening | (volume_open & ~(counting & volume_end));
  assign in_flight_quiet = (volume_done && volumes_in_flight != 2'd0) ? volumes_in_flight - 2'd1 : volumes_in_flight;
  assign in_flight_next = in_flight_quiet + 2'(opening);
  assign parity_busy_quiet = parity_busy & ~({1'b0, volume_done} << volume_done_parity);
  assign parity_busy_next = parity_busy_quiet | ({1'b0, opening} << next_parity);
  assign next_parity_next = next_parity ^ opening;

  // after a first beat, ready stays low until the planner has given the volume's first group
  assign first_group_wait_next = opening | (first_group_wait & ~window_load);

  // ready counts the beat that may arrive while it is high, so its room needs no port input
  assign queue_next = queue_count + 2'(queue_push) - 2'(queue_pop);
  assign queue_bound = queue_count + 2'(ready) - 2'(queue_pop);
  assign ready_next = (queue_bound != 2'(QUEUE_DEPTH)) & (volume_open_next | ~parity_busy_next[next_parity_next])
                      & ~first_group_wait_next;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      volumes_in_flight <= 2'd0;
      parity_busy <= 2'b00;
      first_group_wait <= 1'b0;
      ready <= 1'b0;
    end else begin
      volumes_in_flight <= in_flight_next;
      parity_busy <= parity_busy_next;
      first_group_wait <= first_group_wait_next;
      ready <= ready_next;
    end
  end

  // the synchronized reset asserts asynchronously, so bf_tready drops at once
  assign bf_tready = ready & port_rst_n;

  // ready of the top's port register, whose beat reaches bf_tvalid one cycle after the port takes it; port_ready is
  // therefore ready_next one cycle further on, for the worst beat that the port register may still hand over: one
  // that opens a volume while none is open, or the volume's last beat, where the counters say it comes next, while two
  // volumes are in flight
  assign volume_end_ahead = counting ? (volume_open & (beat_count == last_beat - 3'd1) & (beam_count == 6'd63)
                                        & (line_count == 6'd63) & (group_count == last_group))
                                     : volume_end;
  assign room_ahead = queue_next < 2'(QUEUE_DEPTH - 1);
  assign worst_beat = port_ready & (~volume_open_next | (volume_end_ahead & parity_busy_next[next_parity_next]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next & room_ahead & ~worst_beat;
    end
  end

  // beat queue, written at every edge with ready high so that only the count follows bf_tvalid
  assign queue_push = opening | counting;

  always_ff @(posedge work_clk) begin
    if (ready) begin
      queue_entry[write_pointer] <= {bf_tdata, line_count, beam_count, beat_count, beam_done, group_done};
    end
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_next;
    end
  end

  assign queue_empty = queue_count == 2'd0;
  assign queue_head = queue_entry[read_pointer];
  assign {head_data, head_line, head_beam, head_beat, head_line_end, head_group_last} = queue_head;

  // group windows, taken from the planner between groups
  assign group_ready = ~window_valid;
  assign window_load = group_valid & ~window_valid;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (window_load) begin
      window_valid <= 1'b1;
    end else if (route_load && head_group_last) begin
      window_valid <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window
    logic [6:0] base;
    logic [6:0] high;

    assign base = group_base[7*lane+6:7*lane];
    assign high = base + 7'd15;

    always_ff @(posedge work_clk) begin
      if (window_load) begin
        window_negative[lane] <= base[6];
        window_low[lane] <= base[5:0];
        window_high[lane] <= high;
        window_last[lane] <= high[6] ? 6'd63 : high[5:0];
      end
    end
  end

  // routing register, loaded with the lanes that hold the line
  assign send = route_valid & (&(~route_hit | credit_ok));
  assign route_load = ~queue_empty & window_valid & (~route_valid | send);
  assign queue_pop = route_load;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else if (route_load) begin
      route_valid <= 1'b1;
    end else if (send) begin
      route_valid <= 1'b0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (route_load) begin
      route_data <= head_data;
      route_beam <= head_beam;
      route_beat <= head_beat;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_route
    always_ff @(posedge work_clk) begin
      if (route_load) begin
        route_hit[lane] <= (window_negative[lane] | (head_line >= window_low[lane])) & ({1'b0, head_line} <= window_high[lane]);
        route_line[4*lane+3:4*lane] <= head_line[3:0] - window_low[lane][3:0];
        route_last[lane] <= head_line_end & (head_line == window_last[lane]);
      end
    end
  end

  // broadcast bus
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= send ? route_hit : '0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (send) begin
      beat_data <= route_data;
      beat_line <= route_line;
      beat_beam <= route_beam;
      beat_beat <= route_beat;
      beat_last <= route_last & route_hit;
    end
  end

  // lane credits, on the free-running clock so that no returning credit is lost while work_clk is stopped
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic [4:0] credit_next;

    assign credit_next = credit[lane] - 5'(send & route_hit[lane]) + 5'(lane_credit[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= 5'(CREDITS);
        credit_ok[lane] <= 1'b1;
      end else begin
        credit[lane] <= credit_next;
        credit_ok[lane] <= credit_next != 5'd0;
      end
    end
  end

  // the splitter's clock runs only while some register can change; with ready low no beat is taken, so the rise of
  // ready follows from the state alone
  assign queue_quiet = queue_count - 2'(queue_pop);
  assign ready_quiet = (queue_quiet != 2'(QUEUE_DEPTH)) & (volume_open | ~parity_busy_quiet[next_parity]) & ~(first_group_wait & ~window_load);
  assign clock_enable = (bf_tvalid & ready) | (~ready & ready_quiet) | ~queue_empty | route_valid | (|beat_valid) | error_frame
                        | volume_start | window_load | volume_done;

endmodule
