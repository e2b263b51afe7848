--- a/rtl/dsc_reg_block.sv
+++ b/rtl/dsc_reg_block.sv
@@ -39,7 +39,7 @@
   localparam logic [2:0] TABLE = 3'd3;
   localparam logic [2:0] DONE = 3'd4;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4453_4301;
+  localparam logic [31:0] IDENTIFIER = 32'h4453_4302;
 
   localparam logic [3:0] ID = 4'd0;
   localparam logic [3:0] STATUS = 4'd1;
@@ -63,6 +63,7 @@
   logic [13:0] access_word;
   logic [31:0] access_data;
   logic [4:0]  error;
+  logic        error_any;
   logic [31:0] volumes;
 
   logic        register_hit;
@@ -277,6 +278,8 @@
     end
   end
 
+  assign error_any = |error;
+
   always_ff @(posedge volumes_clk) begin
     if (!rst_n) begin
       volumes <= 32'd0;
@@ -289,7 +292,7 @@
   always_comb begin
     case (access_word[3:0])
       ID: register_value = IDENTIFIER;
-      STATUS: register_value = {29'd0, planner_busy, volumes_in_flight};
+      STATUS: register_value = {28'd0, error_any, planner_busy, volumes_in_flight};
       ERROR: register_value = {27'd0, error};
       VOLUMES: register_value = volumes;
       WIDTH: register_value = {23'd0, cfg_width};
