--- a/rtl/rbd_decoder.v
+++ b/rtl/rbd_decoder.v
@@ -219,13 +219,15 @@
     wire [4:0] count_next = ({5{consume[0]}} & count_loaded) | ({5{consume[1]}} & (count_loaded - 5'd1)) | ({5{consume[2]}} & (count_loaded - 5'd2)) | ({5{consume[3]}} & (count_loaded - 5'd3)) | ({5{consume[4]}} & (count_loaded - 5'd4));
 
     // Form the pair for the write pipeline
+    // From a format error to the tile end every sample repeats the row above, as in a copy
+    // run, and row 0 reads zeros.
     wire emit = proceed || in_fill;
-    wire zero_first = in_fill || fail_first;
-    wire zero_second = zero_first || fail_second;
-    wire above_first = !zero_first && first_from_above && !top_row;
-    wire above_second = !zero_second && second_from_above && !top_row;
-    wire [7:0] value_first = (zero_first || first_from_above) ? 8'd0 : first_sample;
-    wire [7:0] value_second = (zero_second || second_from_above) ? 8'd0 : pair_second_sample;
+    wire conceal_first = in_fill || fail_first;
+    wire conceal_second = conceal_first || fail_second;
+    wire above_first = (conceal_first || first_from_above) && !top_row;
+    wire above_second = (conceal_second || second_from_above) && !top_row;
+    wire [7:0] value_first = (conceal_first || first_from_above) ? 8'd0 : first_sample;
+    wire [7:0] value_second = (conceal_second || second_from_above) ? 8'd0 : pair_second_sample;
 
     // Control and window registers
     always @(posedge clk or negedge rst_n) begin
