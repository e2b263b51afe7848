module dsc_plan_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  row,
  input  logic        parity,
  input  logic [17:0] beam_start,
  input  logic [13:0] beam_step,
  input  logic [17:0] elev_start,
  input  logic [13:0] elev_step,
  input  logic [7:0]  share_first,
  input  logic [8:0]  share_count,
  input  logic [6:0]  base,
  input  logic [16:0] range_start,
  input  logic [14:0] range_step,
  input  logic [2:0]  window_beats,
  input  logic [10:0] samples,
  input  logic [8:0]  width,
  input  logic [15:0] background,

  output logic        range_valid,
  output logic [7:0]  range_row,
  output logic        range_parity,
  output logic [17:0] range_beam_start,
  output logic [13:0] range_beam_step,
  output logic [17:0] range_elev_start,
  output logic [13:0] range_elev_step,
  output logic [7:0]  range_share_first,
  output logic [8:0]  range_share_count,
  output logic [6:0]  range_base,
  output logic [16:0] range_range_start,
  output logic [14:0] range_range_step,
  output logic [2:0]  range_window_beats,
  output logic [10:0] range_samples,
  output logic [8:0]  range_width,
  output logic [15:0] range_background,
  input  logic        range_next,

  output logic        beam_valid,
  output logic [7:0]  beam_row,
  output logic        beam_parity,
  output logic [17:0] beam_beam_start,
  output logic [13:0] beam_beam_step,
  output logic [17:0] beam_elev_start,
  output logic [13:0] beam_elev_step,
  output logic [7:0]  beam_share_first,
  output logic [8:0]  beam_share_count,
  output logic [6:0]  beam_base,
  output logic [16:0] beam_range_start,
  output logic [14:0] beam_range_step,
  output logic [2:0]  beam_window_beats,
  output logic [10:0] beam_samples,
  output logic [8:0]  beam_width,
  output logic [15:0] beam_background,
  input  logic        beam_next,

  output logic        elev_valid,
  output logic [7:0]  elev_row,
  output logic        elev_parity,
  output logic [17:0] elev_beam_start,
  output logic [13:0] elev_beam_step,
  output logic [17:0] elev_elev_start,
  output logic [13:0] elev_elev_step,
  output logic [7:0]  elev_share_first,
  output logic [8:0]  elev_share_count,
  output logic [6:0]  elev_base,
  output logic [16:0] elev_range_start,
  output logic [14:0] elev_range_step,
  output logic [2:0]  elev_window_beats,
  output logic [10:0] elev_samples,
  output logic [8:0]  elev_width,
  output logic [15:0] elev_background,
  input  logic        elev_next
);

  localparam int DEPTH = 8;

  // entry storage
  logic [7:0]  entry_row          [DEPTH];
  logic        entry_parity       [DEPTH];
  logic [17:0] entry_beam_start   [DEPTH];
  logic [13:0] entry_beam_step    [DEPTH];
  logic [17:0] entry_elev_start   [DEPTH];
  logic [13:0] entry_elev_step    [DEPTH];
  logic [7:0]  entry_share_first  [DEPTH];
  logic [8:0]  entry_share_count  [DEPTH];
  logic [6:0]  entry_base         [DEPTH];
  logic [16:0] entry_range_start  [DEPTH];
  logic [14:0] entry_range_step   [DEPTH];
  logic [2:0]  entry_window_beats [DEPTH];
  logic [10:0] entry_samples      [DEPTH];
  logic [8:0]  entry_width        [DEPTH];
  logic [15:0] entry_background   [DEPTH];

  logic [2:0] write_pointer;
  logic [2:0] range_pointer;
  logic [2:0] beam_pointer;
  logic [2:0] elev_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_row[write_pointer] <= row;
      entry_parity[write_pointer] <= parity;
      entry_beam_start[write_pointer] <= beam_start;
      entry_beam_step[write_pointer] <= beam_step;
      entry_elev_start[write_pointer] <= elev_start;
      entry_elev_step[write_pointer] <= elev_step;
      entry_share_first[write_pointer] <= share_first;
      entry_share_count[write_pointer] <= share_count;
      entry_base[write_pointer] <= base;
      entry_range_start[write_pointer] <= range_start;
      entry_range_step[write_pointer] <= range_step;
      entry_window_beats[write_pointer] <= window_beats;
      entry_samples[write_pointer] <= samples;
      entry_width[write_pointer] <= width;
      entry_background[write_pointer] <= background;
    end
  end

  // view occupancy
  // the range view jumps a whole group, so its count goes negative while
  // the last rows of the group it points past are still to come
  logic signed [4:0] range_count;
  logic [3:0]        beam_count;
  logic [3:0]        elev_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      range_pointer <= '0;
      beam_pointer <= '0;
      elev_pointer <= '0;
      range_count <= '0;
      beam_count <= '0;
      elev_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (range_next) begin
        range_pointer <= range_pointer + 3'd4;
      end
      if (beam_next) begin
        beam_pointer <= beam_pointer + 3'd1;
      end
      if (elev_next) begin
        elev_pointer <= elev_pointer + 3'd1;
      end
      range_count <= range_count + 5'(push) - (range_next ? 5'sd4 : 5'sd0);
      beam_count <= beam_count + 4'(push) - 4'(beam_next);
      elev_count <= elev_count + 4'(push) - 4'(elev_next);
    end
  end

  // range view
  assign range_valid = (range_count > 0);
  assign range_row = entry_row[range_pointer];
  assign range_parity = entry_parity[range_pointer];
  assign range_beam_start = entry_beam_start[range_pointer];
  assign range_beam_step = entry_beam_step[range_pointer];
  assign range_elev_start = entry_elev_start[range_pointer];
  assign range_elev_step = entry_elev_step[range_pointer];
  assign range_share_first = entry_share_first[range_pointer];
  assign range_share_count = entry_share_count[range_pointer];
  assign range_base = entry_base[range_pointer];
  assign range_range_start = entry_range_start[range_pointer];
  assign range_range_step = entry_range_step[range_pointer];
  assign range_window_beats = entry_window_beats[range_pointer];
  assign range_samples = entry_samples[range_pointer];
  assign range_width = entry_width[range_pointer];
  assign range_background = entry_background[range_pointer];

  // beam view
  assign beam_valid = (beam_count != '0);
  assign beam_row = entry_row[beam_pointer];
  assign beam_parity = entry_parity[beam_pointer];
  assign beam_beam_start = entry_beam_start[beam_pointer];
  assign beam_beam_step = entry_beam_step[beam_pointer];
  assign beam_elev_start = entry_elev_start[beam_pointer];
  assign beam_elev_step = entry_elev_step[beam_pointer];
  assign beam_share_first = entry_share_first[beam_pointer];
  assign beam_share_count = entry_share_count[beam_pointer];
  assign beam_base = entry_base[beam_pointer];
  assign beam_range_start = entry_range_start[beam_pointer];
  assign beam_range_step = entry_range_step[beam_pointer];
  assign beam_window_beats = entry_window_beats[beam_pointer];
  assign beam_samples = entry_samples[beam_pointer];
  assign beam_width = entry_width[beam_pointer];
  assign beam_background = entry_background[beam_pointer];

  // elevation view
  assign elev_valid = (elev_count != '0);
  assign elev_row = entry_row[elev_pointer];
  assign elev_parity = entry_parity[elev_pointer];
  assign elev_beam_start = entry_beam_start[elev_pointer];
  assign elev_beam_step = entry_beam_step[elev_pointer];
  assign elev_elev_start = entry_elev_start[elev_pointer];
  assign elev_elev_step = entry_elev_step[elev_pointer];
  assign elev_share_first = entry_share_first[elev_pointer];
  assign elev_share_count = entry_share_count[elev_pointer];
  assign elev_base = entry_base[elev_pointer];
  assign elev_range_start = entry_range_start[elev_pointer];
  assign elev_range_step = entry_range_step[elev_pointer];
  assign elev_window_beats = entry_window_beats[elev_pointer];
  assign elev_samples = entry_samples[elev_pointer];
  assign elev_width = entry_width[elev_pointer];
  assign elev_background = entry_background[elev_pointer];

endmodule
