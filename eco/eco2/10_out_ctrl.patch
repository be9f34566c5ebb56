--- a/rtl/rbd_out_ctrl.v
+++ b/rtl/rbd_out_ctrl.v
@@ -42,6 +42,7 @@
 
     // Start and ready
     reg [3:0] start_delay;
+    reg start_low_last;
     wire taken;
     wire start_error;
     wire all_full;
@@ -65,9 +66,9 @@
     assign idle = (plane_idle | ~plane_enable) == 4'b1111;
     assign fab_keep = all_full;
 
-    // Take a start while ready is high
+    // Take a start while ready is high, and flag one that rises while ready is low
     assign taken = scr_tile_start && scr_tile_ready;
-    assign start_error = scr_tile_start && !scr_tile_ready;
+    assign start_error = scr_tile_start && !scr_tile_ready && start_low_last;
     assign ready_next = !taken && !read_start && all_full && !busy && coord_count != 3'd0;
 
     always @(posedge core_clk or negedge core_reset_n) begin
@@ -82,6 +83,17 @@
         end
     end
 
+    // Remember a low start for the start flag
+    // The register resets to 0, so a start held high through a core reset counts as high
+    // in the cycle before and sets no flag.
+    always @(posedge core_clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            start_low_last <= 1'b0;
+        end else begin
+            start_low_last <= !scr_tile_start;
+        end
+    end
+
     // Queue the coordinates of accepted tiles
     // A fabric clear keeps only the head, and only while it is the complete tile that every
     // enabled plane keeps. A head that has just been started is gone already.
