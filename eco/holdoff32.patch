diff --git a/rtl/tsb.v b/rtl/tsb.v
index 12601b1..3ca0740 100644
--- a/rtl/tsb.v
+++ b/rtl/tsb.v
@@ -162,7 +162,7 @@ module tsb (
   // COMMANDS AND REGISTERS
   wire        enable;
   wire [1:0]  mode;
-  wire [15:0] holdoff;
+  wire [31:0] holdoff;
   wire [7:0]  reorder_map;
   wire [11:0] threshold_a;
   wire        sense_a;
diff --git a/rtl/tsb_command.v b/rtl/tsb_command.v
index b082dd9..09de1c3 100644
--- a/rtl/tsb_command.v
+++ b/rtl/tsb_command.v
@@ -11,7 +11,7 @@ module tsb_command (
   // top registers
   output reg         enable,
   output reg [1:0]   mode,
-  output reg [15:0]  holdoff,
+  output reg [31:0]  holdoff,
   output reg [7:0]   reorder_map,
   output     [11:0]  threshold_a,
   output             sense_a,
@@ -170,7 +170,7 @@ module tsb_command (
     if (rst) begin
       enable       <= 1'b0;
       mode         <= 2'd0;
-      holdoff      <= 16'd0;
+      holdoff      <= 32'd0;
       reorder_map  <= 8'hE4;
       thresh_value <= 48'd0;
       thresh_sense <= 4'd0;
@@ -179,7 +179,7 @@ module tsb_command (
     end else if (top_write) begin
       case (write_index)
         8'h01: {mode, enable} <= stage_data[2:0];
-        8'h02: holdoff <= stage_data[15:0];
+        8'h02: holdoff <= stage_data;
         8'h03: reorder_map <= stage_data[7:0];
         8'h04: {thresh_sense[0], thresh_value[11:0]} <= {stage_data[16], stage_data[11:0]};
         8'h05: {thresh_sense[1], thresh_value[23:12]} <= {stage_data[16], stage_data[11:0]};
@@ -281,7 +281,7 @@ module tsb_command (
     case (read_index)
       8'h00: top_data = 32'h0054_5342;
       8'h01: top_data = {29'd0, mode, enable};
-      8'h02: top_data = {16'd0, holdoff};
+      8'h02: top_data = holdoff;
       8'h03: top_data = {24'd0, reorder_map};
       8'h04: top_data = {15'd0, thresh_sense[0], 4'd0, thresh_value[11:0]};
       8'h05: top_data = {15'd0, thresh_sense[1], 4'd0, thresh_value[23:12]};
diff --git a/rtl/tsb_trigger.v b/rtl/tsb_trigger.v
index 3e05d71..c2b929d 100644
--- a/rtl/tsb_trigger.v
+++ b/rtl/tsb_trigger.v
@@ -7,7 +7,7 @@ module tsb_trigger (
   input  wire         word_valid,
   input  wire         enable,
   input  wire [1:0]   mode,
-  input  wire [15:0]  holdoff,
+  input  wire [31:0]  holdoff,
   input  wire [11:0]  threshold_a,
   input  wire [11:0]  threshold_b,
   input  wire         sense_a,
@@ -38,7 +38,7 @@ module tsb_trigger (
   // cycles to take effect, which leaves room for this one.
   reg        enable_reg;
   reg [1:0]  mode_reg;
-  reg [15:0] holdoff_reg;
+  reg [31:0] holdoff_reg;
 
   always @(posedge clk) begin
     enable_reg <= enable;
@@ -122,7 +122,7 @@ module tsb_trigger (
 
   reg        qualified;           // A has fired since the last trigger
   reg        blocked;             // holdoff running, equal to remaining != 0
-  reg [15:0] remaining;
+  reg [31:0] remaining;
 
   // fires at earlier samples
   wire [15:0] a_earlier;
@@ -191,14 +191,14 @@ module tsb_trigger (
   // holdoff in words, counted every cycle
   always @(posedge clk) begin
     if (rst) begin
-      remaining <= 16'd0;
+      remaining <= 32'd0;
       blocked <= 1'b0;
     end else if (fire) begin
       remaining <= holdoff_reg;
       blocked <= |holdoff_reg;
     end else if (blocked) begin
-      remaining <= remaining - 16'd1;
-      blocked <= |remaining[15:1];
+      remaining <= remaining - 32'd1;
+      blocked <= |remaining[31:1];
     end
   end
 
