`timescale 1ns/1ps

module capture_tb;

  localparam int WIDTH = `CAPTURE_WIDTH;
  localparam int MOST = 16384;

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  capture_dut dut (
    .clk      (clk),
    .reg_clk  (reg_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // each line holds scan_en above the scan inputs of one cycle
  logic [WIDTH:0] stimulus [MOST];

  initial begin
    string       stimulus_file;
    int unsigned cycles;
    int unsigned first_observed;

    if (!$value$plusargs("capture_stimulus=%s", stimulus_file) || !$value$plusargs("capture_cycles=%d", cycles)
        || !$value$plusargs("capture_observe=%d", first_observed)) begin
      $fatal(1, "needs +capture_stimulus, +capture_cycles and +capture_observe");
    end
    if (cycles > MOST) begin
      $fatal(1, "%0d cycles, at most %0d", cycles, MOST);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);

    // drive at the falling edge, observe just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_en = stimulus[cycle][WIDTH];
      scan_in = stimulus[cycle][WIDTH-1:0];
      #4;
      if (cycle >= first_observed) begin
        $display("observe %0d %b", cycle, scan_out);
      end
      #1;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end
    $display("capture: %0d cycles run", cycles);
    $finish;
  end

endmodule
