module dsc_reset_control #(
  parameter int GATES = 4,
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             reg_clk,
  input  logic             rst_n,
  input  logic             reg_rst_n,
  input  logic             scan_en,
  output logic             core_rst_n,
  output logic             port_rst_n,
  output logic             register_rst_n,
  output logic             register_core_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  input  logic [GATES-1:0] gate_enable,
  output logic [GATES-1:0] gated_clk
);

  logic             lane_rst_stage;
  logic [GATES-1:0] gate_open;

  dsc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // a copy of the core reset that only gates bf_tready and fo_tvalid, so that its load stays small; it can release
  // one cycle apart from core_rst_n, which does no harm because both port registers are low then
  dsc_reset_sync u_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (port_rst_n)
  );

  dsc_reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (register_rst_n)
  );

  // the core reset on reg_clk, for the register port: it asserts at once and releases two reg_clk edges after rst_n
  dsc_reset_sync u_register_core_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (register_core_rst_n)
  );

  // lane reset pipeline, last stage copied once a lane
  always_ff @(posedge clk) begin
    lane_rst_stage <= core_rst_n;
    lane_rst_n <= {LANES{lane_rst_stage}};
  end

  // spine clock gates, held open through the core reset so that every unit sees it
  assign gate_open = gate_enable | {GATES{~core_rst_n}};

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    dsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_open[gate]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[gate])
    );
  end

endmodule
