`timescale 1ps/1ps

module dsc_reg_tb;

  localparam int ACCESSES = 4000;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] ACCESS = 3'd2;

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

  logic        error_frame = 1'b0;
  logic        error_window = 1'b0;
  logic        volume_done = 1'b0;
  logic [1:0]  volumes_in_flight = 2'd0;
  logic        planner_busy = 1'b0;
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
  int error_wins = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // clocks, reg_clk with jitter so that its phase to clk wanders
  always #357 clk = ~clk;

  initial begin
    #1111;
    forever begin
      reg_clk = ~reg_clk;
      #($urandom_range(2350, 2650));
    end
  end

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
    .error_frame        (error_frame),
    .error_window       (error_window),
    .volume_done        (volume_done),
    .volumes_in_flight  (volumes_in_flight),
    .planner_busy       (planner_busy),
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

  // reference model of the register map
  logic [31:0] model_config [12];
  logic [4:0]  model_error;
  logic [31:0] model_volumes;
  logic [31:0] table_memory [2][256];
  logic        table_refused_now;

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      4, 5, 6: return 32'd256;
      7: return 32'd1024;
      8: return 32'd3;
      10: return 32'h2000;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      4, 5, 6: return 32'h1FF;
      7: return 32'h7FF;
      8: return 32'h7;
      9: return 32'h1FFFF;
      10: return 32'h7FFF;
      11: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit legal_value(input int index, input logic [31:0] value);
    case (index)
      4: return value[0] == 1'b0 && value >= 2 && value <= 256;
      5: return value >= 1 && value <= 256;
      6: return value[1:0] == 2'd0 && value >= 4 && value <= 256;
      7: return value[2:0] == 3'd0 && value >= 40 && value <= 1024;
      8: return value >= 3 && value <= 5 && 3 * int'(model_config[10]) + 24576 <= 16384 * int'(value);
      10: return 3 * int'(value) + 24576 <= 16384 * int'(model_config[8]);
      default: return 1'b1;
    endcase
  endfunction

  // every performance of an access, with the value it read
  logic [31:0] performed_value;
  int          performed_count;
  logic        issued_write;
  logic [15:0] issued_address;
  logic [31:0] issued_data;
  logic        previous_write;
  logic [15:0] previous_address;
  logic [31:0] previous_data;
  bit          issued_acknowledged = 1'b0;
  bit          previous_acknowledged = 1'b0;

  always @(posedge clk) begin
    logic [13:0] word;
    logic [31:0] data;
    logic [4:0]  set;
    logic [4:0]  clear;
    int          index;

    if (!core_rst_n) begin
      for (int i = 0; i < 12; i++) begin
        model_config[i] = reset_value(i);
      end
      model_error = 5'd0;
      model_volumes = 32'd0;
      performed_count = 0;
    end else begin
      set = {1'b0, error_window, 1'b0, 1'b0, error_frame};
      clear = 5'd0;
      if (u_block.state == ACCESS) begin
        word = u_block.access_word;
        data = u_block.access_data;
        index = int'(word[3:0]);
        if (!((u_block.access_write == issued_write && word == issued_address[15:2] && data == issued_data)
            || (u_block.access_write == previous_write && word == previous_address[15:2] && data == previous_data))) begin
          fail($sformatf("core performs an access that was never issued: word %h data %h", word, data));
        end
        if (u_block.access_write == issued_write && word == issued_address[15:2] && data == issued_data) begin
          if (issued_acknowledged) begin
            fail($sformatf("acknowledged access to word %h performed again", word));
          end
          performed_count++;
        end else if (previous_acknowledged) begin
          fail($sformatf("acknowledged access to word %h performed again", word));
        end
        if (word[13:9] == 5'd2) begin
          table_refused_now = u_block.access_write && volumes_in_flight != 2'd0;
          if (table_refused_now) begin
            set[1] = 1'b1;
          end
        end else if (word[13:4] == 10'd0 && word[3:0] <= 4'd11) begin
          case (index)
            0: performed_value = 32'h4453_4302;
            1: performed_value = {28'd0, model_error != 5'd0, planner_busy, volumes_in_flight};
            2: performed_value = {27'd0, model_error};
            3: performed_value = model_volumes;
            default: performed_value = model_config[index];
          endcase
          if (u_block.access_write) begin
            if (index == 2) begin
              clear = data[4:0];
            end else if (index >= 4) begin
              if (legal_value(index, data & field_mask(index))) begin
                model_config[index] = data & field_mask(index);
              end else begin
                set[2] = 1'b1;
              end
            end
          end
        end else begin
          set[4] = 1'b1;
          performed_value = 32'd0;
        end
      end
      model_error = (model_error & ~clear) | set;
      if (volume_done) begin
        model_volumes = model_volumes + 32'd1;
      end
    end
  end

  // registers against the model, every cycle
  always @(negedge clk) begin
    if (core_rst_n) begin
      checks++;
      if ({cfg_width, cfg_height, cfg_depth, cfg_samples, cfg_window_beats, cfg_range_start, cfg_range_step, cfg_background}
          != {model_config[4][8:0], model_config[5][8:0], model_config[6][8:0], model_config[7][10:0], model_config[8][2:0],
              model_config[9][16:0], model_config[10][14:0], model_config[11][15:0]}) begin
        fail("configuration outputs differ from the model");
      end
      if (u_block.error != model_error) begin
        fail($sformatf("ERROR is %b, model %b", u_block.error, model_error));
      end
      if (u_block.volumes != model_volumes) begin
        fail("VOLUMES differs from the model");
      end
    end
  end

  // table access, served after a random wait as the planner would
  always @(posedge clk) begin
    int wait_cycles;
    table_done <= 1'b0;
    if (!core_rst_n) begin
      wait_cycles = -1;
    end else if (table_request && !table_done) begin
      if (wait_cycles < 0) begin
        wait_cycles = ($urandom_range(0, 9) == 0) ? $urandom_range(40, 200) : $urandom_range(0, 12);
        if (table_refused_now) begin
          fail("table request for a refused write");
        end
      end else if (wait_cycles == 0) begin
        if (table_write) begin
          table_memory[table_select][table_row] = table_write_data;
        end else begin
          table_read_data <= table_memory[table_select][table_row];
          performed_value = table_memory[table_select][table_row];
        end
        table_done <= 1'b1;
        wait_cycles = -1;
      end else begin
        wait_cycles--;
      end
    end else begin
      wait_cycles = -1;
    end
  end

  // core-side events, with an error pulse now and then in the cycle of an ERROR write
  bit          directed = 1'b0;
  logic [1:0]  raise = 2'b00;
  logic [1:0]  collide = 2'b00;
  logic [13:0] collide_word = '0;

  always @(posedge clk) begin
    if (directed) begin
      // FRAME and WINDOW pulses on request, one of them in the cycle in which the core performs a chosen access
      error_frame <= raise[0];
      error_window <= raise[1];
      volume_done <= 1'b0;
      raise = 2'b00;
      if (collide != 2'b00 && u_block.state == DECODE && u_block.access_word == collide_word) begin
        error_frame <= collide[0];
        error_window <= collide[1];
        collide = 2'b00;
      end
    end else begin
      error_frame <= $urandom_range(0, 299) == 0;
      error_window <= $urandom_range(0, 399) == 0;
      volume_done <= $urandom_range(0, 149) == 0;
      if ($urandom_range(0, 79) == 0) begin
        volumes_in_flight <= 2'($urandom_range(0, 2));
      end
      if ($urandom_range(0, 39) == 0) begin
        planner_busy <= ~planner_busy;
      end
      if (u_block.state == DECODE && u_block.access_write && u_block.access_word == 14'd2 && $urandom_range(0, 1) == 1) begin
        error_wins++;
        error_frame <= 1'b1;
        error_window <= 1'b1;
      end
    end
  end

  // handshake rules on the register port, on the values seen at each reg_clk edge
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(posedge reg_clk) begin
    checks++;
    if (reg_ack && !ack_before && !req_before) begin
      fail("reg_ack rose without reg_req");
    end
    if (!reg_ack && ack_before && req_before && register_rst_n) begin
      fail("reg_ack fell while reg_req was high");
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

  always @(negedge reg_rst_n) begin
    #1;
    checks++;
    if (reg_ack) begin
      fail("reg_ack still high after the register reset asserted");
    end
  end

  // resets at random moments, each at least its minimum length
  int core_resets = 0;
  int register_resets = 0;
  bit master_done = 1'b0;
  bit resets_done = 1'b0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(20000, 30000));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    while (!master_done) begin
      #($urandom_range(400000, 2000000));
      if (master_done) break;
      case ($urandom_range(0, 3))
        3: begin
          @(posedge done_level or posedge master_done);
          if (master_done) break;
          #($urandom_range(0, 3000));
          rst_n = 1'b0;
          core_resets++;
          #(714 * $urandom_range(16, 18));
          rst_n = 1'b1;
        end
        0: begin
          rst_n = 1'b0;
          core_resets++;
          #(714 * $urandom_range(16, 40) + $urandom_range(0, 700));
          rst_n = 1'b1;
        end
        1: begin
          reg_rst_n = 1'b0;
          register_resets++;
          #(5000 * $urandom_range(4, 8) + $urandom_range(0, 4000));
          reg_rst_n = 1'b1;
        end
        default: begin
          rst_n = 1'b0;
          #($urandom_range(0, 3000));
          reg_rst_n = 1'b0;
          core_resets++;
          register_resets++;
          #(714 * $urandom_range(16, 40));
          rst_n = 1'b1;
          #($urandom_range(0, 3000));
          reg_rst_n = 1'b1;
        end
      endcase
    end
    resets_done = 1'b1;
  end

  // register master
  function automatic logic [15:0] pick_address();
    int choice = $urandom_range(0, 99);
    if (choice < 40) return 16'(4 * $urandom_range(4, 11) + $urandom_range(0, 3));
    if (choice < 55) return 16'(4 * $urandom_range(0, 3));
    if (choice < 85) return 16'(16'h1000 + 4 * $urandom_range(0, 511));
    if (choice < 92) return 16'(16'h0030 + 4 * $urandom_range(0, 1000));
    return 16'(16'h1800 + 4 * $urandom_range(0, 14000));
  endfunction

  function automatic logic [31:0] pick_data(input logic [15:0] address);
    case ($urandom_range(0, 3))
      0: return $urandom();
      1: return 32'($urandom_range(0, 1100));
      2: return 32'($urandom_range(0, 8)) * ((address[5:2] == 4'd6) ? 4 : (address[5:2] == 4'd7) ? 8 : 1);
      3: return 32'($urandom_range(3, 5));
      default: return 32'($urandom_range(0, 32'h5000));
    endcase
  endfunction

  int acknowledged = 0;
  int abandoned = 0;
  int compared = 0;

  task automatic issue(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_value);
    int timeout;
    previous_write = issued_write;
    previous_address = issued_address;
    previous_data = issued_data;
    previous_acknowledged = issued_acknowledged;
    issued_acknowledged = 1'b0;
    issued_write = write;
    issued_address = address;
    issued_data = data;
    reg_we = issued_write;
    reg_addr = issued_address;
    reg_wdata = issued_data;
    performed_count = 0;
    read_value = 'x;
    reg_req = 1'b1;
    timeout = 0;
    while (!reg_ack && reg_rst_n && timeout < 400) begin
      @(posedge reg_clk);
      #10;
      timeout++;
    end
    if (!reg_rst_n) begin
      abandoned++;
      reg_req = 1'b0;
      @(posedge register_rst_n);
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", issued_address));
      reg_req = 1'b0;
      return;
    end
    acknowledged++;
    issued_acknowledged = 1'b1;
    read_value = reg_rdata;
    if (performed_count == 0) begin
      fail($sformatf("access to %h acknowledged without being performed", issued_address));
    end
    if (!issued_write && performed_count > 0) begin
      compared++;
      if (reg_rdata != performed_value) begin
        fail($sformatf("read of %h gave %h, expected %h", issued_address, reg_rdata, performed_value));
      end
    end
    repeat ($urandom_range(0, 2)) @(posedge reg_clk);
    #10;
    reg_req = 1'b0;
    timeout = 0;
    while (reg_ack && timeout < 100) begin
      @(posedge reg_clk);
      #10;
      timeout++;
    end
    if (reg_ack) begin
      fail("reg_ack stays high after reg_req fell");
    end
  endtask

  // STATUS bit 3 against the value that the directed step leaves in ERROR
  task automatic expect_error_any(input bit expected, input string what);
    logic [31:0] status;
    @(posedge reg_clk);
    #10;
    issue(1'b0, 16'h0004, 32'd0, status);
    checks++;
    if (status[3] !== expected) begin
      fail($sformatf("ERROR_ANY %s reads %b, expected %b (STATUS %h, ERROR %b)", what, status[3], expected, status,
                     u_block.error));
    end
  endtask

  // one ERROR bit alone: FRAME and WINDOW from the core side, the others from a refused table write, an illegal WIDTH
  // and an unmapped read
  task automatic cause_error(input int index);
    logic [31:0] unused;
    @(posedge reg_clk);
    #10;
    case (index)
      0: raise = 2'b01;
      1: begin
        volumes_in_flight = 2'd1;
        issue(1'b1, 16'h1000, 32'h1234_5678, unused);
        volumes_in_flight = 2'd0;
      end
      2: issue(1'b1, 16'h0010, 32'd3, unused);
      3: raise = 2'b10;
      default: issue(1'b0, 16'h0030, 32'd0, unused);
    endcase
    repeat (4) @(posedge clk);
    checks++;
    if (u_block.error != 5'(1 << index)) begin
      fail($sformatf("ERROR is %b after causing bit %0d alone", u_block.error, index));
    end
  endtask

  task automatic clear_errors(input logic [4:0] bits, input logic [1:0] new_errors);
    logic [31:0] unused;
    collide = new_errors;
    collide_word = 14'd2;
    @(posedge reg_clk);
    #10;
    issue(1'b1, 16'h0008, 32'(bits), unused);
    checks++;
    if (collide != 2'b00) begin
      fail("the error pulse missed the cycle of the ERROR write");
      collide = 2'b00;
    end
  endtask

  initial begin
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] unused;
    @(posedge rst_n);
    for (int access = 0; access < ACCESSES; access++) begin
      repeat ($urandom_range(0, 3)) @(posedge reg_clk);
      #10;
      write = $urandom_range(0, 1) == 1;
      address = pick_address();
      data = pick_data(address);
      issue(write, address, data, unused);
    end
    master_done = 1'b1;

    // ERROR_ANY after a core reset, with the random events stopped
    wait (resets_done);
    directed = 1'b1;
    rst_n = 1'b0;
    #(714 * 20);
    rst_n = 1'b1;
    wait (core_rst_n && register_rst_n);
    repeat (30) @(posedge clk);
    expect_error_any(1'b0, "after a core reset");
    for (int index = 0; index < 5; index++) begin
      cause_error(index);
      expect_error_any(1'b1, $sformatf("with ERROR bit %0d alone", index));
      clear_errors(5'(1 << index), 2'b00);
      expect_error_any(1'b0, $sformatf("after the W1C of ERROR bit %0d", index));
    end

    // clears against new errors in the same cycle, and a bit left after a clear
    raise = 2'b01;
    repeat (4) @(posedge clk);
    expect_error_any(1'b1, "with FRAME set");
    clear_errors(5'b00001, 2'b10);
    expect_error_any(1'b1, "after a W1C of FRAME met by a new WINDOW error");
    clear_errors(5'b01000, 2'b10);
    expect_error_any(1'b1, "after a W1C of WINDOW met by a new WINDOW error");
    clear_errors(5'b01000, 2'b00);
    expect_error_any(1'b0, "after the W1C of the last bit");
    raise = 2'b11;
    repeat (4) @(posedge clk);
    clear_errors(5'b00001, 2'b00);
    expect_error_any(1'b1, "with WINDOW left after a W1C of FRAME");
    clear_errors(5'b01000, 2'b00);
    expect_error_any(1'b0, "after the W1C of WINDOW");

    // a STATUS read in the cycle in which FRAME is set returns the value from before it
    collide = 2'b01;
    collide_word = 14'd1;
    expect_error_any(1'b0, "read in the cycle in which FRAME is set");
    checks++;
    if (collide != 2'b00 || u_block.error != 5'b00001) begin
      fail("the FRAME pulse missed the cycle of the STATUS read");
    end
    expect_error_any(1'b1, "read after FRAME was set");
    clear_errors(5'b11111, 2'b00);

    $display("dsc_reg_tb: %0d accesses acknowledged, %0d reads compared, %0d abandoned by %0d register resets, %0d core resets, %0d errors against a clear, %0d checks",
             acknowledged, compared, abandoned, register_resets, core_resets, error_wins, checks);
    if (compared < ACCESSES / 4 || core_resets == 0 || register_resets == 0 || error_wins == 0) begin
      fail("too few reads or resets to judge the run");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "dsc_reg_tb failed");
    end
    $finish;
  end

endmodule
