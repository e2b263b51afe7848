module dsc_spine_stage #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [LANES-1:0]   beat_valid_in,
  input  logic [127:0]       beat_data_in,
  input  logic [4*LANES-1:0] beat_line_in,
  input  logic [5:0]         beat_beam_in,
  input  logic [2:0]         beat_beat_in,
  input  logic [LANES-1:0]   beat_last_in,
  output logic [LANES-1:0]   beat_valid_out,
  output logic [127:0]       beat_data_out,
  output logic [4*LANES-1:0] beat_line_out,
  output logic [5:0]         beat_beam_out,
  output logic [2:0]         beat_beat_out,
  output logic [LANES-1:0]   beat_last_out,
  input  logic [LANES-1:0]   credit_in,
  output logic [LANES-1:0]   credit_out
);

  // bus toward the east, control bits reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_out <= '0;
    end else begin
      beat_valid_out <= beat_valid_in;
    end
  end

  // data follow only a valid beat, behind a gate that opens for one
  logic data_clk;

  dsc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((|beat_valid_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (|beat_valid_in) begin
      beat_data_out <= beat_data_in;
      beat_line_out <= beat_line_in;
      beat_beam_out <= beat_beam_in;
      beat_beat_out <= beat_beat_in;
      beat_last_out <= beat_last_in;
    end
  end

  // credits toward the west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= '0;
    end else begin
      credit_out <= credit_in;
    end
  end

endmodule
