diff --git a/rtl/lane_config.v b/rtl/lane_config.v
index e7c8fd3..149f344 100644
--- a/rtl/lane_config.v
+++ b/rtl/lane_config.v
@@ -216,12 +216,13 @@ module lane_config (
         end
     end
 
-    // The search result overwrites a write in the same cycle.
+    // The search result overwrites a write in the same cycle, and is dropped
+    // when a TRAIN write meets it.
     always @(posedge clk) begin
         if (rst) begin
             slip <= 75'd0;
             phase <= 1'b0;
-        end else if (result_write) begin
+        end else if (result_write && !train_start) begin
             slip <= result_slip;
             phase <= result_phase;
         end else if (access_write) begin
