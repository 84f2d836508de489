--- a/rtl/vc1_bitplane.sv
+++ b/rtl/vc1_bitplane.sv
@@ -50,6 +50,7 @@
   logic [7:0]  skip_columns;
   logic [7:0]  skip_rows;
   logic [7:0]  row_width;
+  logic [2:0]  plane_mode;
   logic        six_mode;
 
   assign width_third = width / 8'd3;
@@ -59,10 +60,10 @@
   assign two_by_three = (height_mod3 == 2'd0) && (width_mod3 != 2'd0);
   assign tiles_across = two_by_three ? {1'b0, width[7:1]} : width_third;
   assign tile_rows = two_by_three ? height_third : {1'b0, height[7:1]};
-  assign six_mode = (imode == IMODE_NORM6) || (imode == IMODE_DIFF6);
+  assign six_mode = (plane_mode == IMODE_NORM6) || (plane_mode == IMODE_DIFF6);
 
   always_comb begin
-    if (imode == IMODE_COLSKIP) begin
+    if (plane_mode == IMODE_COLSKIP) begin
       skip_columns = width;
     end else if (two_by_three) begin
       skip_columns = {7'd0, width[0]};
@@ -72,7 +73,7 @@
   end
 
   always_comb begin
-    if (imode == IMODE_ROWSKIP) begin
+    if (plane_mode == IMODE_ROWSKIP) begin
       skip_rows = height;
       row_width = width;
     end else begin
@@ -123,6 +124,10 @@
     endcase
   end
 
+  // Take the plane mode from the code being read in its mode cycle, because a Norm-6 or Diff-6 plane
+  // without tile rows already decides its skip groups in that cycle
+  assign plane_mode = (stage == STAGE_MODE) ? mode_code : imode;
+
   vc1_norm6_table u_norm6 (
     .bits   (bits),
     .hit    (norm6_hit),
