`timescale 1ps/1ps

module dsc_reg_abort_tb;

  localparam int SWEEP = 28;
  localparam int SWEEP_START_PS = 2000;
  localparam int SWEEP_STEP_PS = 179;
  localparam int REGISTER_RESET_PS = 4800;
  localparam int TABLE_WAIT = 150;
  localparam logic [15:0] WIDTH_ADDRESS = 16'h0010;
  localparam logic [15:0] BEAM_TABLE_ADDRESS = 16'h1000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        core_rst_n;
  logic        port_rst_n;
  logic        register_rst_n;
  logic        register_core_rst_n;
  logic [5:0]  lane_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        done_level;
  logic [31:0] read_data;

  logic [8:0]  cfg_width;
  logic [8:0]  cfg_height;
  logic [8:0]  cfg_depth;
  logic [10:0] cfg_samples;
  logic [2:0]  cfg_window_beats;
  logic [16:0] cfg_range_start;
  logic [14:0] cfg_range_step;
  logic [15:0] cfg_background;
  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_row;
  logic [31:0] table_write_data;
  logic        table_done = 1'b0;
  logic [31:0] table_read_data = '0;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t ps: %s", $time, message);
  endtask

  // both clocks at their nominal periods with a fixed phase, so that each step of the sweep moves the core's
  // capture by a known fraction of a register clock period
  always #357 clk = ~clk;
  always #2500 reg_clk = ~reg_clk;

  dsc_reset_control #(
    .GATES (1)
  ) u_reset (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (port_rst_n),
    .register_rst_n (register_rst_n),
    .register_core_rst_n (register_core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .gate_enable    (1'b0),
    .gated_clk      ()
  );

  dsc_reg_port u_port (
    .reg_clk            (reg_clk),
    .reg_rst_n          (register_rst_n),
    .core_rst_n          (register_core_rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_level         (done_level),
    .read_data          (read_data)
  );

  dsc_reg_block u_block (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_level         (done_level),
    .read_data          (read_data),
    .error_frame        (1'b0),
    .error_window       (1'b0),
    .volume_done        (1'b0),
    .volumes_in_flight  (2'd0),
    .planner_busy       (1'b0),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_depth          (cfg_depth),
    .cfg_samples        (cfg_samples),
    .cfg_window_beats   (cfg_window_beats),
    .cfg_range_start    (cfg_range_start),
    .cfg_range_step     (cfg_range_step),
    .cfg_background     (cfg_background),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_row          (table_row),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  // planner stand-in for the tables, answering after a fixed wait
  logic [31:0] beam_table [256];
  int          table_writes = 0;
  int          table_wait = -1;

  always @(posedge clk) begin
    table_done <= 1'b0;
    if (!core_rst_n || !table_request || table_done) begin
      table_wait = -1;
    end else if (table_wait < 0) begin
      table_wait = TABLE_WAIT;
    end else if (table_wait == 0) begin
      if (table_select) begin
        fail("table access to the elevation table, the bench uses only the beam table");
      end
      if (table_write) begin
        beam_table[table_row] = table_write_data;
        table_writes++;
      end else begin
        table_read_data <= beam_table[table_row];
      end
      table_done <= 1'b1;
      table_wait = -1;
    end else begin
      table_wait--;
    end
  end

  // acknowledge seen since the last clear, and reg_ack low at once when the register reset falls
  bit ack_seen = 1'b0;

  always @(posedge reg_ack) begin
    ack_seen = 1'b1;
  end

  always @(negedge reg_rst_n) begin
    #1;
    checks++;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after the register reset asserted");
    end
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int timeout = 0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (!reg_ack && timeout < 100) begin
      @(negedge reg_clk);
      timeout++;
    end
    checks++;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    result = reg_rdata;
    reg_req = 1'b0;
    timeout = 0;
    while (reg_ack && timeout < 100) begin
      @(negedge reg_clk);
      timeout++;
    end
    if (reg_ack) begin
      fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic register_reset();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // outcomes of the accesses that a register reset met
  int not_performed = 0;
  int performed_silently = 0;
  int performed_acknowledged = 0;

  task automatic judge(input string what, input bit performed, input bit acknowledged);
    checks++;
    if (acknowledged && !performed) begin
      fail($sformatf("%s acknowledged but not performed", what));
    end
    if (!performed) begin
      not_performed++;
    end else if (acknowledged) begin
      performed_acknowledged++;
    end else begin
      performed_silently++;
    end
  endtask

  // WIDTH writes that wait out a core reset, with the register reset at a fixed point and the core's release
  // swept across one register clock period
  task automatic width_sweep();
    logic [31:0] value;
    logic [31:0] result;
    for (int step = 0; step < SWEEP; step++) begin
      value = 32'(2 * step + 2);
      rst_n = 1'b0;
      @(negedge reg_clk);
      reg_we = 1'b1;
      reg_addr = WIDTH_ADDRESS;
      reg_wdata = value;
      reg_req = 1'b1;
      ack_seen = 1'b0;
      repeat (24) @(posedge clk);
      @(posedge reg_clk);
      // the core takes the request about two clk cycles after its release, and the request level falls at the first
      // reg_clk edge after the register reset, so the sweep starts 2 ns after the edge to put that fall mid-sweep
      fork
        begin
          #(SWEEP_START_PS);
          repeat (step) #(SWEEP_STEP_PS);
          rst_n = 1'b1;
        end
        begin
          #(REGISTER_RESET_PS);
          register_reset();
        end
      join
      repeat (20) @(posedge clk);
      checks++;
      if (cfg_width != 9'd256 && cfg_width != value[8:0]) begin
        fail($sformatf("WIDTH is %0d after an interrupted write of %0d", cfg_width, value));
      end
      judge($sformatf("WIDTH write at step %0d", step), cfg_width == value[8:0], ack_seen);
      access(1'b0, WIDTH_ADDRESS, 32'd0, result);
      if (result != {23'd0, cfg_width}) begin
        fail($sformatf("WIDTH reads %0d, the core holds %0d", result, cfg_width));
      end
    end
  endtask

  // table writes met by a register reset while the planner stand-in holds the table; the next access is a read of
  // the same word, issued while the core still waits for the interrupted write, which must not acknowledge it
  task automatic table_sweep();
    logic [31:0] result;
    logic [31:0] value;
    int          writes_before;
    bit          acknowledged;
    for (int step = 0; step < 4; step++) begin
      value = 32'hA5A5_0000 | 32'(step);
      writes_before = table_writes;
      ack_seen = 1'b0;
      @(negedge reg_clk);
      reg_we = 1'b1;
      reg_addr = BEAM_TABLE_ADDRESS + 16'(4 * step);
      reg_wdata = value;
      reg_req = 1'b1;
      @(posedge table_request);
      repeat (2 + 5 * step) @(posedge clk);
      register_reset();
      acknowledged = ack_seen;
      checks++;
      if (table_writes != writes_before) begin
        fail($sformatf("table write %0d finished before the read was issued", step));
      end
      access(1'b0, BEAM_TABLE_ADDRESS + 16'(4 * step), 32'd0, result);
      if (result != value) begin
        fail($sformatf("table word %0d reads %h, written %h", step, result, value));
      end
      checks++;
      if (table_writes != writes_before + 1) begin
        fail($sformatf("table write %0d performed %0d times", step, table_writes - writes_before));
      end
      judge($sformatf("table write %0d", step), table_writes == writes_before + 1, acknowledged);
    end
  endtask

  initial begin
    logic [31:0] result;
    #20000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    access(1'b0, 16'h0000, 32'd0, result);
    if (result != 32'h4453_4302) begin
      fail($sformatf("ID reads %h", result));
    end

    width_sweep();
    table_sweep();

    $display("dsc_reg_abort: %0d not performed, %0d performed without acknowledge, %0d performed and acknowledged",
             not_performed, performed_silently, performed_acknowledged);
    if (not_performed == 0 || performed_silently < 5) begin
      fail("the sweep did not place register resets both before and inside an access");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "dsc_reg_abort_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL");
    $fatal(1, "dsc_reg_abort_tb timed out");
  end

endmodule
