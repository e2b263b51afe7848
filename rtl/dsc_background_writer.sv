module dsc_background_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bg_row_valid,
  output logic        bg_row_ready,
  input  logic [7:0]  bg_row,
  input  logic        bg_parity,
  input  logic [7:0]  bg_inside_first,
  input  logic [8:0]  bg_inside_count,
  input  logic [8:0]  bg_width,
  input  logic [8:0]  bg_height,
  input  logic [15:0] bg_background,

  output logic        word_valid,
  output logic [23:0] word_index,
  output logic [11:0] word_keep,
  output logic        word_parity,
  output logic [15:0] word_value,
  input  logic        word_take,

  output logic [15:0] rows_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOWER = 2'd1;
  localparam logic [1:0] UPPER = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  // row queue of the segments below and above the inside run
  logic        queue_push;
  logic        queue_pop;
  logic [8:0]  lower_limit;
  logic [8:0]  upper_limit;
  logic [26:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic        head_parity;

  assign queue_push = bg_row_valid && !queue_full;
  assign bg_row_ready = !queue_full;
  assign lower_limit = (bg_inside_count == 9'd0) ? bg_height : {1'b0, bg_inside_first};
  assign upper_limit = (bg_inside_count == 9'd0) ? bg_height : {1'b0, bg_inside_first} + bg_inside_count;

  // verilator lint_off PINCONNECTEMPTY
  dsc_fifo #(
    .WIDTH (27),
    .DEPTH (8)
  ) u_row_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .push      (queue_push),
    .push_data ({bg_row, bg_parity, lower_limit, upper_limit}),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // volume fields by parity
  // the queue holds rows of at most two volumes, and a volume is admitted
  // only after the one two before it has finished, so each parity has one
  // set of fields at a time
  logic [8:0]  width_by_parity [2];
  logic [8:0]  height_by_parity [2];
  logic [15:0] value_by_parity [2];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      width_by_parity[bg_parity] <= bg_width;
      height_by_parity[bg_parity] <= bg_height;
      value_by_parity[bg_parity] <= bg_background;
    end
  end

  assign head_parity = queue_head[18];

  // row in progress
  logic [1:0]  state;
  logic [7:0]  row_z;
  logic        row_parity;
  logic [8:0]  row_width;
  logic [8:0]  row_height;
  logic [15:0] row_value;
  logic [8:0]  lower_end;
  logic [8:0]  upper_start;
  logic [8:0]  segment_end;
  logic        last_segment;
  logic [15:0] position;
  logic [16:0] run_left;
  logic        full_width;
  logic        emit;
  logic        run_short;
  logic [3:0]  word_length;
  logic        line_last;
  logic        word_row_last;
  logic        empty_row;

  assign queue_pop = (state == IDLE) && !queue_empty;
  assign full_width = row_width[8];
  assign emit = (state == RUN) && (!word_valid || word_take);
  assign run_short = (run_left <= 17'd12);
  assign word_length = run_short ? run_left[3:0] : 4'd12;
  assign line_last = ({1'b0, position[15:8]} + 9'd1 == segment_end);
  assign empty_row = (state == UPPER) && (upper_start >= row_height);

  // row sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!queue_empty) begin
            state <= LOWER;
          end
        end
        LOWER: begin
          state <= (lower_end == 9'd0) ? UPPER : RUN;
        end
        UPPER: begin
          state <= empty_row ? IDLE : RUN;
        end
        // run
        default: begin
          if (emit && run_short && (full_width || line_last)) begin
            state <= last_segment ? IDLE : UPPER;
          end
        end
      endcase
    end
  end

  // one run of x each line, or one run for the whole segment when x
  // covers all 256 values
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      row_z <= queue_head[26:19];
      row_parity <= head_parity;
      row_width <= width_by_parity[head_parity];
      row_height <= height_by_parity[head_parity];
      row_value <= value_by_parity[head_parity];
      lower_end <= queue_head[17:9];
      upper_start <= queue_head[8:0];
    end

    if (state == LOWER) begin
      position <= 16'd0;
      segment_end <= lower_end;
      run_left <= full_width ? {lower_end, 8'd0} : {8'd0, row_width};
      last_segment <= (upper_start >= row_height);
    end else if (state == UPPER) begin
      position <= {upper_start[7:0], 8'd0};
      segment_end <= row_height;
      run_left <= full_width ? {row_height - upper_start, 8'd0} : {8'd0, row_width};
      last_segment <= 1'b1;
    end else if (emit) begin
      if (run_short && !full_width && !line_last) begin
        position <= {position[15:8] + 8'd1, 8'd0};
        run_left <= {8'd0, row_width};
      end else begin
        position <= position + {12'd0, word_length};
        run_left <= run_left - {13'd0, word_length};
      end
    end
  end

  // words
  // a row counts as done when its last word is taken, or when it is reached
  // if it has no outside voxel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      rows_done <= 16'd0;
    end else begin
      if (emit) begin
        word_valid <= 1'b1;
      end else if (word_take) begin
        word_valid <= 1'b0;
      end
      rows_done <= rows_done + {15'd0, word_valid && word_take && word_row_last} + {15'd0, empty_row};
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_index <= {row_z, position};
      word_parity <= row_parity;
      word_value <= row_value;
      word_row_last <= run_short && (full_width || line_last) && last_segment;
      for (int i = 0; i < 12; i++) begin
        word_keep[i] <= (4'(i) < word_length);
      end
    end
  end

endmodule
