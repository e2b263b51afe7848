`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int WIDTH = 56;
`else
  localparam int WIDTH = 8;
`endif

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

`ifdef SCAN_TOP
  dsc_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  dsc_lane dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int unsigned lengths [WIDTH];
  bit [30:0]   sent [WIDTH];
  bit [30:0]   due [WIDTH];
  int unsigned wrong [WIDTH];
  int          first_wrong [WIDTH];
  logic        first_seen [WIDTH];
  logic        first_expected [WIDTH];

  initial begin
    string       length_file;
    int unsigned longest;
    int unsigned cycles;
    int unsigned passed;
    int unsigned failed;

    if (!$value$plusargs("scan_lengths=%s", length_file)) begin
      $fatal(1, "no +scan_lengths file");
    end
    foreach (lengths[chain]) begin
      lengths[chain] = 0;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // a 31-bit sequence seeded by chain, so that a short, long or crossed chain shows.
    // The expected copy of each sequence starts once the chain is full.
    cycles = 3 * longest + 16;
    foreach (sent[chain]) begin
      sent[chain] = 31'h1234567 ^ (31'(chain + 1) * 31'h9e3779b);
      if (sent[chain] == 0) begin
        sent[chain] = 31'h1;
      end
      due[chain] = sent[chain];
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // shift: drive at the falling edge, compare just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (sent[chain]) begin
        sent[chain] = {sent[chain][29:0], sent[chain][30] ^ sent[chain][27]};
        scan_in[chain] = sent[chain][0];
      end
      #4;
      foreach (lengths[chain]) begin
        if (lengths[chain] != 0 && cycle >= lengths[chain]) begin
          logic expected;
          due[chain] = {due[chain][29:0], due[chain][30] ^ due[chain][27]};
          expected = due[chain][0] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            wrong[chain]++;
          end
        end
      end
      #1;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    passed = 0;
    failed = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0) begin
        $display("chain %0d: FAIL, no length given", chain);
        failed++;
      end else if (wrong[chain] != 0) begin
        $display("chain %0d: FAIL, %0d flops, %s, %0d of %0d bits wrong, the first at cycle %0d (%b, expected %b)",
                 chain, lengths[chain], lengths[chain][0] ? "inverting" : "not inverting", wrong[chain],
                 cycles - lengths[chain], first_wrong[chain], first_seen[chain], first_expected[chain]);
        failed++;
      end else begin
        $display("chain %0d: pass, %0d flops, %s, %0d bits", chain, lengths[chain],
                 lengths[chain][0] ? "inverting" : "not inverting", cycles - lengths[chain]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
