module power_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  dsc_tb bench ();

  real stop_ns;
  string saif;

  // activity is counted from time 0, so a window is the difference of two runs
  initial begin
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("WINDOW stop_ns %0d", longint'(stop_ns));
      $finish;
    end
  end
endmodule
