`timescale 1ns / 1ps

module dsc_reset_tb;

  localparam realtime CLK_HALF = 0.357;
  localparam realtime REG_CLK_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int WINDOW_CYCLES = 600;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         bf_tready;
  logic         fo_tvalid;
  logic [191:0] fo_tdata;
  logic [23:0]  fo_tkeep;
  logic [24:0]  fo_tuser;
  logic         fo_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [55:0]  scan_out;

  // idle and legal inputs
  dsc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .bf_tvalid (1'b0),
    .bf_tready (bf_tready),
    .bf_tdata  (128'd0),
    .bf_tlast  (1'b0),
    .bf_tuser  (1'b0),
    .fo_tvalid (fo_tvalid),
    .fo_tready (1'b1),
    .fo_tdata  (fo_tdata),
    .fo_tkeep  (fo_tkeep),
    .fo_tuser  (fo_tuser),
    .fo_tlast  (fo_tlast),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (56'd0),
    .scan_out  (scan_out)
  );

  // the register clock starts off the core clock's grid, so no edges of the two coincide
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // outputs under check
  localparam int OUTPUTS = 5;
  localparam int BF_TREADY = 0;
  localparam int FO_TVALID = 1;
  localparam int FO_TKEEP = 2;
  localparam int FO_TLAST = 3;
  localparam int REG_ACK = 4;

  string names [OUTPUTS] = '{"bf_tready", "fo_tvalid", "fo_tkeep", "fo_tlast", "reg_ack"};
  bit    core_output [OUTPUTS] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

  bit       watching = 1'b0;
  bit       core_checked = 1'b0;
  bit       register_checked = 1'b0;
  int       window_cycles = 0;
  int       unknown_cycles [OUTPUTS];
  int       unknown_valid_cycles [OUTPUTS];
  realtime  first_unknown [OUTPUTS];
  int       reset_faults = 0;
  int       total_window = 0;
  string    phase = "";

  function automatic bit output_unknown(int index);
    case (index)
      BF_TREADY: return $isunknown(bf_tready);
      FO_TVALID: return $isunknown(fo_tvalid);
      FO_TKEEP: return $isunknown(fo_tkeep);
      FO_TLAST: return $isunknown(fo_tlast);
      default: return $isunknown(reg_ack);
    endcase
  endfunction

  function automatic bit checked(int index);
    return core_output[index] ? core_checked : register_checked;
  endfunction

  // sampled mid-cycle, clear of the core clock's edges
  always @(negedge clk) begin
    if (watching) begin
      window_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (output_unknown(i)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_cycles[i]++;
          if (fo_tvalid !== 1'b0) begin
            unknown_valid_cycles[i]++;
          end
        end
      end
    end
  end

  // while a reset input is low, the ports it gates must be low; a reset counts from the sample after it fell, so
  // that its own edge never races the sample
  bit core_low_before = 1'b0;
  bit register_low_before = 1'b0;

  always @(negedge clk) begin
    if (core_low_before && rst_n === 1'b0 && (bf_tready !== 1'b0 || fo_tvalid !== 1'b0)) begin
      if (reset_faults < 10) begin
        $display("%t: bf_tready %b fo_tvalid %b during the core reset", $realtime, bf_tready, fo_tvalid);
      end
      reset_faults++;
    end
    if (register_low_before && reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
      if (reset_faults < 10) begin
        $display("%t: reg_ack %b during the register port reset", $realtime, reg_ack);
      end
      reset_faults++;
    end
    core_low_before = rst_n === 1'b0;
    register_low_before = reg_rst_n === 1'b0;
  end

  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_window(string name, bit core, bit register);
    phase = name;
    core_checked = core;
    register_checked = register;
    window_cycles = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      unknown_valid_cycles[i] = 0;
    end
    watching = 1'b1;
  endtask

  task automatic end_window();
    repeat (WINDOW_CYCLES) @(posedge clk);
    watching = 1'b0;
    total_window += window_cycles;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!checked(i)) begin
        $display("%s: %s not checked, its reset held off (unknown in %0d of %0d cycles)", phase, names[i],
                 unknown_cycles[i], window_cycles);
      end else if (unknown_cycles[i] == 0) begin
        $display("%s: %s known in all %0d cycles", phase, names[i], window_cycles);
      end else begin
        $error("%s: %s unknown in %0d of %0d cycles (%0d with fo_tvalid not low), first at %.3f ns", phase,
               names[i], unknown_cycles[i], window_cycles, unknown_valid_cycles[i], first_unknown[i]);
      end
    end
  endtask

  string reset_mode;

  initial begin
    if (!$value$plusargs("reset=%s", reset_mode)) begin
      reset_mode = "both";
    end
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #0.1;

    case (reset_mode)
      // from the unknown start, both resets at their minimum lengths, then each alone while the other domain runs
      "both": begin
        fork
          pulse_core_reset();
          pulse_register_reset();
        join
        start_window("both", 1'b1, 1'b1);
        end_window();
        pulse_core_reset();
        start_window("core again", 1'b1, 1'b1);
        end_window();
        pulse_register_reset();
        start_window("register again", 1'b1, 1'b1);
        end_window();
      end
      // from the unknown start with the register port reset held off, so reg_ack is left out
      "core": begin
        reg_rst_n = 1'b1;
        pulse_core_reset();
        start_window("core alone", 1'b1, 1'b0);
        end_window();
      end
      // from the unknown start with the core reset held off, so the core's outputs are left out
      "register": begin
        rst_n = 1'b1;
        pulse_register_reset();
        start_window("register alone", 1'b0, 1'b1);
        end_window();
      end
      default: begin
        $fatal(1, "unknown +reset=%s", reset_mode);
      end
    endcase

    if (reset_faults != 0) begin
      $error("%0d cycles with a gated port not low during its reset", reset_faults);
    end
    if (total_window < WINDOW_CYCLES) begin
      $error("window of %0d cycles, shorter than %0d", total_window, WINDOW_CYCLES);
    end
    $display("reset %s: %0d cycles checked", reset_mode, total_window);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
