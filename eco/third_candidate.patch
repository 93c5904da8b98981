--- a/rtl/quantizer.sv
+++ b/rtl/quantizer.sv
@@ -201,6 +201,7 @@
   logic [11:0] q4_floor;
   logic        q4_rounds_up;
   logic [20:0] q4_saturated_residual;
+  logic [20:0] q4_saturated_below_residual;
   logic [5:0]  q4_up_residual;
 
   // Clamp Lf, and find whether Lc is Lf + 1
@@ -215,6 +216,7 @@
   // The residual of Lc is (65536 - p[15:0]) >> 10, taken as 63 - p[15:10]
   // plus one when p[9:0] is zero.
   assign q4_saturated_residual = q3_product[30:10] - 21'd262080;
+  assign q4_saturated_below_residual = q3_product[30:10] - 21'd262016;
   assign q4_up_residual = ~q3_product[15:10] + {5'b00000, q3_product[9:0] == 10'd0};
 
   logic        q4_valid;
@@ -227,6 +229,10 @@
   logic        q4_floor_big;
   logic [7:0]  q4_floor_residual;
   logic [5:0]  q4_ceil_residual;
+  logic        q4_below_valid;
+  logic        q4_below_big;
+  logic [7:0]  q4_below_residual;
+  logic [4:0]  q4_below_escape;
   logic [4:0]  q4_floor_escape;
   logic [4:0]  q4_ceil_escape;
   logic [15:0] q4_lambda;
@@ -250,6 +256,11 @@
       q4_floor_big <= q4_saturated & (|q4_saturated_residual[20:8]);
       q4_floor_residual <= q4_saturated ? q4_saturated_residual[7:0] : {2'b00, q3_product[15:10]};
       q4_ceil_residual <= q4_up_residual;
+      // The residual of Lf - 1 is that of Lf plus 64
+      q4_below_valid <= |q4_floor[11:1];
+      q4_below_big <= q4_saturated & (|q4_saturated_below_residual[20:8]);
+      q4_below_residual <= q4_saturated ? q4_saturated_below_residual[7:0] : {2'b01, q3_product[15:10]};
+      q4_below_escape <= escape_code(q4_floor - 12'd2);
       q4_floor_escape <= escape_code(q4_floor - 12'd1);
       // Lc - 1 is Lf
       q4_ceil_escape <= escape_code(q4_floor);
@@ -265,9 +276,12 @@
   logic        q5_sign;
   logic [11:0] q5_level;
   logic        q5_ceil_valid;
+  logic        q5_below_valid;
   logic [15:0] q5_zero_dist;
+  logic [15:0] q5_below_dist;
   logic [15:0] q5_floor_dist;
   logic [15:0] q5_ceil_dist;
+  logic [20:0] q5_below_lambda_escape;
   logic [20:0] q5_floor_lambda_escape;
   logic [20:0] q5_ceil_lambda_escape;
 
@@ -285,9 +299,12 @@
       q5_sign <= q4_sign;
       q5_level <= q4_level;
       q5_ceil_valid <= q4_ceil_valid;
+      q5_below_valid <= q4_below_valid;
       q5_zero_dist <= square_sat(q4_zero_big, q4_zero_residual);
+      q5_below_dist <= square_sat(q4_below_big, q4_below_residual);
       q5_floor_dist <= square_sat(q4_floor_big, q4_floor_residual);
       q5_ceil_dist <= square_sat(1'b0, {2'b00, q4_ceil_residual});
+      q5_below_lambda_escape <= {5'd0, q4_lambda} * {16'd0, q4_below_escape};
       q5_floor_lambda_escape <= {5'd0, q4_lambda} * {16'd0, q4_floor_escape};
       q5_ceil_lambda_escape <= {5'd0, q4_lambda} * {16'd0, q4_ceil_escape};
     end
@@ -299,8 +316,8 @@
   // Q6: choice of L* by J, smaller level first on a tie
   // Candidates are listed in ascending level. A candidate wins when it is
   // valid, below every smaller level and not above any larger one, so the
-  // compares run in parallel. The final drop adds Lf - 1 ahead of Lf.
-  localparam int CANDIDATES = 2;
+  // compares run in parallel.
+  localparam int CANDIDATES = 3;
 
   logic        cand_valid [CANDIDATES];
   logic [11:0] cand_level [CANDIDATES];
@@ -316,17 +333,23 @@
   logic [20:0] pick_lambda_escape;
 
   always_comb begin
-    cand_valid[0] = q5_level != 12'd0;
-    cand_level[0] = q5_level;
-    cand_class[0] = (q5_level > 12'd3) ? 2'd3 : q5_level[1:0];
-    cand_dist[0] = q5_floor_dist;
-    cand_lambda_escape[0] = q5_floor_lambda_escape;
-
-    cand_valid[1] = q5_ceil_valid;
-    cand_level[1] = q5_level + 12'd1;
-    cand_class[1] = (q5_level > 12'd2) ? 2'd3 : q5_level[1:0] + 2'd1;
-    cand_dist[1] = q5_ceil_dist;
-    cand_lambda_escape[1] = q5_ceil_lambda_escape;
+    cand_valid[0] = q5_below_valid;
+    cand_level[0] = q5_level - 12'd1;
+    cand_class[0] = (q5_level > 12'd4) ? 2'd3 : q5_level[1:0] - 2'd1;
+    cand_dist[0] = q5_below_dist;
+    cand_lambda_escape[0] = q5_below_lambda_escape;
+
+    cand_valid[1] = q5_level != 12'd0;
+    cand_level[1] = q5_level;
+    cand_class[1] = (q5_level > 12'd3) ? 2'd3 : q5_level[1:0];
+    cand_dist[1] = q5_floor_dist;
+    cand_lambda_escape[1] = q5_floor_lambda_escape;
+
+    cand_valid[2] = q5_ceil_valid;
+    cand_level[2] = q5_level + 12'd1;
+    cand_class[2] = (q5_level > 12'd2) ? 2'd3 : q5_level[1:0] + 2'd1;
+    cand_dist[2] = q5_ceil_dist;
+    cand_lambda_escape[2] = q5_ceil_lambda_escape;
 
     for (int i = 0; i < CANDIDATES; i++) begin
       cand_cost[i] = {1'b0, cand_dist[i]} + {1'b0, cand_lambda_escape[i][20:5]};
