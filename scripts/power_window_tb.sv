module power_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  dsc_tb bench ();

  real stop_ns;

  // a window's run stops at the window's end
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("WINDOW stop_ns %0d", longint'(stop_ns));
      $finish;
    end
  end
endmodule
