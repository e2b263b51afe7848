module dsc_input_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         port_ready,
  input  logic         bf_tvalid,
  output logic         bf_tready,
  input  logic [127:0] bf_tdata,
  input  logic         bf_tlast,
  input  logic         bf_tuser,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_user
);

  // the port's inputs reach nothing but these registers, which load in every cycle with port_ready high; the
  // splitter's port_ready promises that it takes whatever beat they hold in the next cycle
  logic port_clk;
  logic port_valid;
  logic loaded;

  dsc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_ready) begin
      port_valid <= bf_tvalid;
      beat_data <= bf_tdata;
      beat_last <= bf_tlast;
      beat_user <= bf_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= port_ready;
    end
  end

  assign beat_valid = port_valid & loaded;

  // the synchronized reset asserts asynchronously, so bf_tready drops at once
  assign bf_tready = port_ready & port_rst_n;

endmodule
