module dsc_lane_control (
  input  logic clk,
  input  logic rst_n,

  input  logic range_group_done,
  input  logic range_half,
  output logic range_half_free,

  input  logic beam_source_done,
  input  logic beam_source_half,
  output logic beam_source_full,
  input  logic beam_row_done,
  input  logic beam_target_half,
  output logic beam_target_free,

  input  logic elev_row_done,
  input  logic elev_source_half,
  output logic elev_source_full,

  input  logic plan_arriving,
  input  logic plan_held,
  input  logic beat_arriving,
  input  logic beat_held,
  input  logic pair_held,

  input  logic range_plan_valid,
  input  logic range_busy,
  input  logic range_pulse,
  input  logic beam_plan_valid,
  input  logic beam_busy,
  input  logic beam_pulse,
  input  logic elev_plan_valid,
  input  logic elev_busy,
  input  logic elev_pulse,

  output logic root_enable,
  output logic range_enable,
  output logic beam_enable,
  output logic elev_enable,
  output logic busy
);

  logic [1:0] buffer1_full;
  logic [1:0] buffer2_full;
  logic       buffer1_fill_half;
  logic       buffer1_drain_half;
  logic       buffer2_fill_half;
  logic       buffer2_drain_half;

  // half flags
  // each flag is set and cleared through a half pointer of its own that
  // toggles with the pulse, so a pass may move its half output in the
  // cycle of the pulse or later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer1_full <= 2'b00;
      buffer2_full <= 2'b00;
      buffer1_fill_half <= 1'b0;
      buffer1_drain_half <= 1'b0;
      buffer2_fill_half <= 1'b0;
      buffer2_drain_half <= 1'b0;
    end else begin
      if (range_group_done) begin
        buffer1_full[buffer1_fill_half] <= 1'b1;
        buffer1_fill_half <= !buffer1_fill_half;
      end
      if (beam_source_done) begin
        buffer1_full[buffer1_drain_half] <= 1'b0;
        buffer1_drain_half <= !buffer1_drain_half;
      end
      if (beam_row_done) begin
        buffer2_full[buffer2_fill_half] <= 1'b1;
        buffer2_fill_half <= !buffer2_fill_half;
      end
      if (elev_row_done) begin
        buffer2_full[buffer2_drain_half] <= 1'b0;
        buffer2_drain_half <= !buffer2_drain_half;
      end
    end
  end

  assign range_half_free = !buffer1_full[range_half];
  assign beam_source_full = buffer1_full[beam_source_half];
  assign beam_target_free = !buffer2_full[beam_target_half];
  assign elev_source_full = buffer2_full[elev_source_half];

  // clock gate enables
  // a pass keeps its clock while one of its pulse outputs is high, so that
  // a pulse register is always cleared before its gate closes; only register
  // outputs come in here, because a gate samples its enable at the root of
  // its branch, ahead of the flops that launch it
  assign range_enable = !rst_n || range_plan_valid || range_busy || range_pulse;
  assign beam_enable = !rst_n || beam_plan_valid || beam_busy || beam_pulse;
  assign elev_enable = !rst_n || elev_plan_valid || elev_busy || elev_pulse;

  assign busy = plan_arriving || plan_held || beat_arriving || beat_held || pair_held
    || range_busy || range_pulse || beam_busy || beam_pulse || elev_busy || elev_pulse;
  assign root_enable = !rst_n || busy;

endmodule
