--- a/tb/dsc_tb_pkg.sv
+++ b/tb/dsc_tb_pkg.sv
@@ -16,7 +16,9 @@
   localparam logic [15:0] ADDR_BEAM_TABLE   = 16'h1000;
   localparam logic [15:0] ADDR_ELEV_TABLE   = 16'h1400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
+
+  localparam int STATUS_ERROR_ANY = 3;
 
   localparam int ERROR_FRAME   = 0;
   localparam int ERROR_TABLE   = 1;
--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -25,6 +25,9 @@
   // is more than four rows behind, and a lane can still finish the row whose last pairs wait in its output queue
   localparam int     WRITER_LAG_ROWS    = 6;
 
+  // clk cycles over which a stray beat is swept against a W1C
+  localparam int     CLEAR_SWEEP_CYCLES = 16;
+
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
   logic         reg_clk = 1'b0;
@@ -511,13 +514,16 @@
   endtask
 
   // status and counter reads, judged against what the bench saw during the access
-  task automatic check_status(string what);
+  task automatic check_status(string what, bit error_any = 1'b0);
     logic [31:0] data;
     reg_read(ADDR_STATUS, data);
-    if (data[31:3] != 0 || int'(data[1:0]) < track_flight_min || int'(data[1:0]) > track_flight_max) begin
+    if (data[31:4] != 0 || int'(data[1:0]) < track_flight_min || int'(data[1:0]) > track_flight_max) begin
       fail($sformatf("%s: STATUS 0x%08x, volumes in flight between %0d and %0d", what, data,
                      track_flight_min, track_flight_max));
     end
+    if (data[STATUS_ERROR_ANY] != error_any) begin
+      fail($sformatf("%s: STATUS 0x%08x, ERROR_ANY expected %0d", what, data, error_any));
+    end
     if (track_flight_max == 0 && data[2]) fail($sformatf("%s: planner busy with no volume in flight", what));
   endtask
 
@@ -1039,6 +1045,59 @@
     final_checks();
   endtask
 
+  // A W1C of ADDRESS and FRAME meets a stray beat that sets FRAME again, one clk cycle later at each step, so that the
+  // new error comes before the clear, in its cycle or after it. STATUS bit 3 must follow ERROR in every case. Steps are
+  // counted from the reg_clk edge that registers reg_req, because the clk edges from the rise of reg_req vary with the
+  // phase of the two clocks. Between volumes bf_tready is high in every other cycle at most, so a step that finds it
+  // low sends no beat and is tried again with the W1C a reg_clk cycle later.
+  task automatic clear_meets_frame();
+    logic [31:0] error;
+    logic [31:0] status;
+    string what;
+    bit taken;
+    int tries;
+    int first_kept;
+    first_kept = -1;
+    for (int step = 0; step < CLEAR_SWEEP_CYCLES; step++) begin
+      tries = 0;
+      do begin
+        check_read(16'h0040, '0, "unmapped read");
+        repeat (tries) @(negedge reg_clk);
+        taken = 1'b0;
+        fork
+          clear_error((32'd1 << ERROR_ADDRESS) | (32'd1 << ERROR_FRAME));
+          begin
+            while (!reg_req) @(reg_req);
+            @(posedge reg_clk);
+            repeat (step + 1) @(posedge clk);
+            @(negedge clk);
+            if (bf_tready) begin
+              taken = 1'b1;
+              offer_stray_beat();
+            end
+          end
+        join
+        reg_read(ADDR_ERROR, error);
+        reg_read(ADDR_STATUS, status);
+        if (taken) what = $sformatf("W1C of ADDRESS and FRAME, stray beat at step %0d", step);
+        else what = $sformatf("W1C of ADDRESS and FRAME, no beat at step %0d", step);
+        if (error != '0 && !(taken && error == 32'd1 << ERROR_FRAME)) fail($sformatf("%s: ERROR 0x%08x", what, error));
+        if (status != ((error != '0) ? 32'd1 << STATUS_ERROR_ANY : 32'd0)) begin
+          fail($sformatf("%s: STATUS 0x%08x with ERROR 0x%08x", what, status, error));
+        end
+        if (taken && error != '0 && first_kept < 0) first_kept = step;
+        if (taken && error == '0 && first_kept >= 0) begin
+          fail($sformatf("W1C of ADDRESS and FRAME cleared the stray beat of step %0d but not that of step %0d", step,
+                         first_kept));
+        end
+        if (error != '0) clear_error(ERROR_ALL);
+        tries++;
+      end while (!taken && tries < 4);
+      if (!taken) fail($sformatf("bench: bf_tready low at the edge of step %0d in four tries", step));
+    end
+    if (first_kept <= 0) fail("bench: the stray beats did not reach from before the W1C to after it");
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] stored;
@@ -1143,14 +1202,17 @@
     reg_write(ADDR_HEIGHT | 16'h1, 32'd99);
     check_read(ADDR_HEIGHT, 32'd99, "address bits 1:0");
 
-    // unmapped addresses read 0 and set ERROR.ADDRESS
+    // unmapped addresses read 0 and set ERROR.ADDRESS, which STATUS shows as ERROR_ANY
     unmapped = '{16'h0030, 16'h003C, 16'h0100, 16'h0810, 16'h0FFC, 16'h1800, 16'h2010, 16'h4000, 16'h8010, 16'hFFFC};
     foreach (unmapped[i]) begin
       check_read(unmapped[i], '0, "unmapped read");
       check_error(32'd1 << ERROR_ADDRESS, "unmapped read");
+      check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY after an unmapped read");
       clear_error(32'd1 << ERROR_ADDRESS);
+      check_read(ADDR_STATUS, '0, "ERROR_ANY after ERROR.ADDRESS cleared");
       reg_write(unmapped[i], 32'h0000_00F0);
       check_error(32'd1 << ERROR_ADDRESS, "unmapped write");
+      check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY after an unmapped write");
       clear_error(32'd1 << ERROR_ADDRESS);
     end
     check_read(ADDR_WIDTH, 32'd120, "WIDTH after unmapped writes");
@@ -1174,12 +1236,16 @@
     reg_write(16'h0040, 32'd0);
     reg_write(ADDR_WIDTH, 32'd7);
     check_error((32'd1 << ERROR_ADDRESS) | (32'd1 << ERROR_CONFIG), "two errors");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY with two errors");
     clear_error(32'd0);
     check_error((32'd1 << ERROR_ADDRESS) | (32'd1 << ERROR_CONFIG), "W1C of zero");
     clear_error((32'd1 << ERROR_CONFIG) | (32'd1 << ERROR_WINDOW) | 32'hFFFF_FFE0);
     check_error(32'd1 << ERROR_ADDRESS, "W1C of CONFIG");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY with ADDRESS left after W1C of CONFIG");
     clear_error(32'd1 << ERROR_ADDRESS);
     check_error('0, "W1C of ADDRESS");
+    check_read(ADDR_STATUS, '0, "ERROR_ANY after W1C of the last bit");
+    clear_meets_frame();
 
     // a volume with table accesses during it
     volume = new_volume(32, 24, 4, 64, 3, 5.0, 3.0, 'h0300, 4);
@@ -1195,6 +1261,7 @@
         check_status_planning("start of a volume");
         reg_write(ADDR_ELEV_TABLE + 16'(4 * 2), ~volume.elev_word[2]);
         check_error(32'd1 << ERROR_TABLE, "table write during a volume");
+        check_status("ERROR.TABLE set", 1'b1);
         clear_error(32'd1 << ERROR_TABLE);
         check_read(ADDR_ELEV_TABLE + 16'(4 * 2), volume.elev_word[2], "table read during a volume");
         reg_write(ADDR_BEAM_TABLE + 16'(4 * 200), 32'h0);
@@ -1220,6 +1287,7 @@
     // a stray beat sets ERROR.FRAME
     send_garbage(1);
     check_error(32'd1 << ERROR_FRAME, "stray beat");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY after a stray beat");
     clear_error(32'd1 << ERROR_FRAME);
     final_checks();
   endtask
@@ -1268,7 +1336,7 @@
     for (int addr = int'(ADDR_HEIGHT); addr <= int'(ADDR_BACKGROUND); addr += 4) begin
       check_read(16'(addr), config_reset(16'(addr)), "configuration after core reset");
     end
-    check_read(ADDR_STATUS, '0, "STATUS after core reset");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "STATUS after core reset and a stray beat");
     check_read(ADDR_VOLUMES, '0, "VOLUMES after core reset");
     check_error(32'd1 << ERROR_FRAME, "stray beat after core reset");
     clear_error(ERROR_ALL);
@@ -1474,7 +1542,7 @@
       end
     join
     check_config_reset("configuration after both resets");
-    check_read(ADDR_STATUS, '0, "STATUS after both resets");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "STATUS after both resets and a stray beat");
     check_read(ADDR_VOLUMES, '0, "VOLUMES after both resets");
     check_error(32'd1 << ERROR_FRAME, "stray beat after both resets");
     clear_error(ERROR_ALL);
--- a/tests/unit/dsc_reg_abort_tb.sv
+++ b/tests/unit/dsc_reg_abort_tb.sv
@@ -307,7 +307,7 @@
     reg_rst_n = 1'b1;
     repeat (40) @(posedge clk);
     access(1'b0, 16'h0000, 32'd0, result);
-    if (result != 32'h4453_4301) begin
+    if (result != 32'h4453_4302) begin
       fail($sformatf("ID reads %h", result));
     end
 
--- a/tests/unit/dsc_reg_tb.sv
+++ b/tests/unit/dsc_reg_tb.sv
@@ -221,8 +221,8 @@
           end
         end else if (word[13:4] == 10'd0 && word[3:0] <= 4'd11) begin
           case (index)
-            0: performed_value = 32'h4453_4301;
-            1: performed_value = {29'd0, planner_busy, volumes_in_flight};
+            0: performed_value = 32'h4453_4302;
+            1: performed_value = {28'd0, model_error != 5'd0, planner_busy, volumes_in_flight};
             2: performed_value = {27'd0, model_error};
             3: performed_value = model_volumes;
             default: performed_value = model_config[index];
@@ -298,20 +298,38 @@
   end
 
   // core-side events, with an error pulse now and then in the cycle of an ERROR write
+  bit          directed = 1'b0;
+  logic [1:0]  raise = 2'b00;
+  logic [1:0]  collide = 2'b00;
+  logic [13:0] collide_word = '0;
+
   always @(posedge clk) begin
-    error_frame <= $urandom_range(0, 299) == 0;
-    error_window <= $urandom_range(0, 399) == 0;
-    volume_done <= $urandom_range(0, 149) == 0;
-    if ($urandom_range(0, 79) == 0) begin
-      volumes_in_flight <= 2'($urandom_range(0, 2));
-    end
-    if ($urandom_range(0, 39) == 0) begin
-      planner_busy <= ~planner_busy;
-    end
-    if (u_block.state == DECODE && u_block.access_write && u_block.access_word == 14'd2 && $urandom_range(0, 1) == 1) begin
-      error_wins++;
-      error_frame <= 1'b1;
-      error_window <= 1'b1;
+    if (directed) begin
+      // FRAME and WINDOW pulses on request, one of them in the cycle in which the core performs a chosen access
+      error_frame <= raise[0];
+      error_window <= raise[1];
+      volume_done <= 1'b0;
+      raise = 2'b00;
+      if (collide != 2'b00 && u_block.state == DECODE && u_block.access_word == collide_word) begin
+        error_frame <= collide[0];
+        error_window <= collide[1];
+        collide = 2'b00;
+      end
+    end else begin
+      error_frame <= $urandom_range(0, 299) == 0;
+      error_window <= $urandom_range(0, 399) == 0;
+      volume_done <= $urandom_range(0, 149) == 0;
+      if ($urandom_range(0, 79) == 0) begin
+        volumes_in_flight <= 2'($urandom_range(0, 2));
+      end
+      if ($urandom_range(0, 39) == 0) begin
+        planner_busy <= ~planner_busy;
+      end
+      if (u_block.state == DECODE && u_block.access_write && u_block.access_word == 14'd2 && $urandom_range(0, 1) == 1) begin
+        error_wins++;
+        error_frame <= 1'b1;
+        error_window <= 1'b1;
+      end
     end
   end
 
@@ -343,6 +361,7 @@
   int core_resets = 0;
   int register_resets = 0;
   bit master_done = 1'b0;
+  bit resets_done = 1'b0;
 
   initial begin
     int seed;
@@ -354,9 +373,11 @@
     reg_rst_n = 1'b1;
     while (!master_done) begin
       #($urandom_range(400000, 2000000));
+      if (master_done) break;
       case ($urandom_range(0, 3))
         3: begin
-          @(posedge done_level);
+          @(posedge done_level or posedge master_done);
+          if (master_done) break;
           #($urandom_range(0, 3000));
           rst_n = 1'b0;
           core_resets++;
@@ -388,6 +409,7 @@
         end
       endcase
     end
+    resets_done = 1'b1;
   end
 
   // register master
@@ -414,64 +436,173 @@
   int abandoned = 0;
   int compared = 0;
 
-  initial begin
+  task automatic issue(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_value);
     int timeout;
+    previous_write = issued_write;
+    previous_address = issued_address;
+    previous_data = issued_data;
+    issued_write = write;
+    issued_address = address;
+    issued_data = data;
+    reg_we = issued_write;
+    reg_addr = issued_address;
+    reg_wdata = issued_data;
+    performed_count = 0;
+    read_value = 'x;
+    reg_req = 1'b1;
+    timeout = 0;
+    while (!reg_ack && reg_rst_n && timeout < 400) begin
+      @(posedge reg_clk);
+      #10;
+      timeout++;
+    end
+    if (!reg_rst_n) begin
+      abandoned++;
+      reg_req = 1'b0;
+      @(posedge register_rst_n);
+      return;
+    end
+    if (!reg_ack) begin
+      fail($sformatf("no acknowledge for address %h", issued_address));
+      reg_req = 1'b0;
+      return;
+    end
+    acknowledged++;
+    read_value = reg_rdata;
+    if (performed_count == 0) begin
+      fail($sformatf("access to %h acknowledged without being performed", issued_address));
+    end
+    if (!issued_write && performed_count > 0) begin
+      compared++;
+      if (reg_rdata != performed_value) begin
+        fail($sformatf("read of %h gave %h, expected %h", issued_address, reg_rdata, performed_value));
+      end
+    end
+    repeat ($urandom_range(0, 2)) @(posedge reg_clk);
+    #10;
+    reg_req = 1'b0;
+    timeout = 0;
+    while (reg_ack && timeout < 100) begin
+      @(posedge reg_clk);
+      #10;
+      timeout++;
+    end
+    if (reg_ack) begin
+      fail("reg_ack stays high after reg_req fell");
+    end
+  endtask
+
+  // STATUS bit 3 against the value that the directed step leaves in ERROR
+  task automatic expect_error_any(input bit expected, input string what);
+    logic [31:0] status;
+    @(posedge reg_clk);
+    #10;
+    issue(1'b0, 16'h0004, 32'd0, status);
+    checks++;
+    if (status[3] !== expected) begin
+      fail($sformatf("ERROR_ANY %s reads %b, expected %b (STATUS %h, ERROR %b)", what, status[3], expected, status,
+                     u_block.error));
+    end
+  endtask
+
+  // one ERROR bit alone: FRAME and WINDOW from the core side, the others from a refused table write, an illegal WIDTH
+  // and an unmapped read
+  task automatic cause_error(input int index);
+    logic [31:0] unused;
+    @(posedge reg_clk);
+    #10;
+    case (index)
+      0: raise = 2'b01;
+      1: begin
+        volumes_in_flight = 2'd1;
+        issue(1'b1, 16'h1000, 32'h1234_5678, unused);
+        volumes_in_flight = 2'd0;
+      end
+      2: issue(1'b1, 16'h0010, 32'd3, unused);
+      3: raise = 2'b10;
+      default: issue(1'b0, 16'h0030, 32'd0, unused);
+    endcase
+    repeat (4) @(posedge clk);
+    checks++;
+    if (u_block.error != 5'(1 << index)) begin
+      fail($sformatf("ERROR is %b after causing bit %0d alone", u_block.error, index));
+    end
+  endtask
+
+  task automatic clear_errors(input logic [4:0] bits, input logic [1:0] new_errors);
+    logic [31:0] unused;
+    collide = new_errors;
+    collide_word = 14'd2;
+    @(posedge reg_clk);
+    #10;
+    issue(1'b1, 16'h0008, 32'(bits), unused);
+    checks++;
+    if (collide != 2'b00) begin
+      fail("the error pulse missed the cycle of the ERROR write");
+      collide = 2'b00;
+    end
+  endtask
+
+  initial begin
+    logic        write;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] unused;
     @(posedge rst_n);
     for (int access = 0; access < ACCESSES; access++) begin
       repeat ($urandom_range(0, 3)) @(posedge reg_clk);
       #10;
-      previous_write = issued_write;
-      previous_address = issued_address;
-      previous_data = issued_data;
-      issued_write = $urandom_range(0, 1) == 1;
-      issued_address = pick_address();
-      issued_data = pick_data(issued_address);
-      reg_we = issued_write;
-      reg_addr = issued_address;
-      reg_wdata = issued_data;
-      performed_count = 0;
-      reg_req = 1'b1;
-      timeout = 0;
-      while (!reg_ack && reg_rst_n && timeout < 400) begin
-        @(posedge reg_clk);
-        #10;
-        timeout++;
-      end
-      if (!reg_rst_n) begin
-        abandoned++;
-        reg_req = 1'b0;
-        @(posedge register_rst_n);
-        continue;
-      end
-      if (!reg_ack) begin
-        fail($sformatf("no acknowledge for address %h", issued_address));
-        reg_req = 1'b0;
-        continue;
-      end
-      acknowledged++;
-      if (performed_count == 0) begin
-        fail($sformatf("access to %h acknowledged without being performed", issued_address));
-      end
-      if (!issued_write && performed_count > 0) begin
-        compared++;
-        if (reg_rdata != performed_value) begin
-          fail($sformatf("read of %h gave %h, expected %h", issued_address, reg_rdata, performed_value));
-        end
-      end
-      repeat ($urandom_range(0, 2)) @(posedge reg_clk);
-      #10;
-      reg_req = 1'b0;
-      timeout = 0;
-      while (reg_ack && timeout < 100) begin
-        @(posedge reg_clk);
-        #10;
-        timeout++;
-      end
-      if (reg_ack) begin
-        fail("reg_ack stays high after reg_req fell");
-      end
+      write = $urandom_range(0, 1) == 1;
+      address = pick_address();
+      data = pick_data(address);
+      issue(write, address, data, unused);
     end
     master_done = 1'b1;
+
+    // ERROR_ANY after a core reset, with the random events stopped
+    wait (resets_done);
+    directed = 1'b1;
+    rst_n = 1'b0;
+    #(714 * 20);
+    rst_n = 1'b1;
+    wait (core_rst_n && register_rst_n);
+    repeat (30) @(posedge clk);
+    expect_error_any(1'b0, "after a core reset");
+    for (int index = 0; index < 5; index++) begin
+      cause_error(index);
+      expect_error_any(1'b1, $sformatf("with ERROR bit %0d alone", index));
+      clear_errors(5'(1 << index), 2'b00);
+      expect_error_any(1'b0, $sformatf("after the W1C of ERROR bit %0d", index));
+    end
+
+    // clears against new errors in the same cycle, and a bit left after a clear
+    raise = 2'b01;
+    repeat (4) @(posedge clk);
+    expect_error_any(1'b1, "with FRAME set");
+    clear_errors(5'b00001, 2'b10);
+    expect_error_any(1'b1, "after a W1C of FRAME met by a new WINDOW error");
+    clear_errors(5'b01000, 2'b10);
+    expect_error_any(1'b1, "after a W1C of WINDOW met by a new WINDOW error");
+    clear_errors(5'b01000, 2'b00);
+    expect_error_any(1'b0, "after the W1C of the last bit");
+    raise = 2'b11;
+    repeat (4) @(posedge clk);
+    clear_errors(5'b00001, 2'b00);
+    expect_error_any(1'b1, "with WINDOW left after a W1C of FRAME");
+    clear_errors(5'b01000, 2'b00);
+    expect_error_any(1'b0, "after the W1C of WINDOW");
+
+    // a STATUS read in the cycle in which FRAME is set returns the value from before it
+    collide = 2'b01;
+    collide_word = 14'd1;
+    expect_error_any(1'b0, "read in the cycle in which FRAME is set");
+    checks++;
+    if (collide != 2'b00 || u_block.error != 5'b00001) begin
+      fail("the FRAME pulse missed the cycle of the STATUS read");
+    end
+    expect_error_any(1'b1, "read after FRAME was set");
+    clear_errors(5'b11111, 2'b00);
+
     $display("dsc_reg_tb: %0d accesses acknowledged, %0d reads compared, %0d abandoned by %0d register resets, %0d core resets, %0d errors against a clear, %0d checks",
              acknowledged, compared, abandoned, register_resets, core_resets, error_wins, checks);
     if (compared < ACCESSES / 4 || core_resets == 0 || register_resets == 0 || error_wins == 0) begin
