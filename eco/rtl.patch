diff -ruN a/rtl/rtu_err_flush.sv b/rtl/rtu_err_flush.sv
--- a/rtl/rtu_err_flush.sv
+++ b/rtl/rtu_err_flush.sv
@@ -0,0 +1,41 @@
+// Flush levels of the three products of one coordinate, for the flush term F.
+//
+// The product lane reads a subnormal operand as zero. Where a product has one subnormal
+// operand and the other has a nonzero exponent field g, the product it drops is below
+// 2^(g - 252), and its level is max(g - 252, -24) + 25, from 1 to 28. Other products
+// have level 0. The tile turns the levels into F one stage later.
+module rtu_err_flush (
+  input  logic [95:0] factors,
+  input  logic [95:0] coordinates,
+  output logic [14:0] levels
+);
+
+  for (genvar j = 0; j < 3; j++) begin : g_product
+    logic [31:0] factor;
+    logic [31:0] coordinate;
+    logic factor_subnormal;
+    logic coordinate_subnormal;
+    logic one_sided;
+    logic [7:0] other_field;
+
+    assign factor = factors[32*j +: 32];
+    assign coordinate = coordinates[32*j +: 32];
+
+    assign factor_subnormal = factor[30:23] == 8'd0 && factor[22:0] != 23'd0;
+    assign coordinate_subnormal = coordinate[30:23] == 8'd0 && coordinate[22:0] != 23'd0;
+    assign one_sided = (factor_subnormal && coordinate[30:23] != 8'd0)
+                    || (coordinate_subnormal && factor[30:23] != 8'd0);
+    assign other_field = factor_subnormal ? coordinate[30:23] : factor[30:23];
+
+    always_comb begin
+      if (!one_sided) begin
+        levels[5*j +: 5] = 5'd0;
+      end else if (other_field > 8'd228) begin
+        levels[5*j +: 5] = 5'(other_field - 8'd227);
+      end else begin
+        levels[5*j +: 5] = 5'd1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rtu_err_product.sv b/rtl/rtu_err_product.sv
--- a/rtl/rtu_err_product.sv
+++ b/rtl/rtu_err_product.sv
@@ -3,7 +3,9 @@
 // mh is |m| rounded up to eleven significant bits, so the 11 x 11 product of mh and e is
 // exact before the one rounding. The first rank rounds m up and normalizes a subnormal
 // e, the second multiplies and the third rounds to binary16. A zero factor gives +0 even
-// against +Inf. The sign of e is ignored and a NaN e counts as +Inf.
+// against +Inf. A subnormal factor, which the product lane flushes, is read here with the
+// exponent of 2^-126, which puts mh above |m|, so that B still bounds |m| e. The sign of e
+// is ignored and a NaN e counts as +Inf.
 module rtu_err_product (
   input  logic prepare_clk,
   input  logic product_clk,
@@ -13,6 +15,7 @@
   output logic [15:0] bound
 );
 
+  logic factor_zero;
   logic [7:0] factor_field;
   logic [11:0] factor_rounded;
   logic [4:0] term_field;
@@ -36,8 +39,9 @@
   logic signed [9:0] normalized_exponent;
   logic [15:0] rounded;
 
-  // Factor rounded up to eleven bits
-  assign factor_field = factor[30:23];
+  // Factor rounded up to eleven bits; a subnormal one takes the exponent field 1
+  assign factor_zero = factor[30:0] == 31'd0;
+  assign factor_field = (factor[30:23] == 8'd0) ? 8'd1 : factor[30:23];
   assign factor_rounded = {2'b01, factor[22:13]} + {11'd0, |factor[12:0]};
 
   // Term normalized, the exponent being that of its leading bit
@@ -67,7 +71,7 @@
     factor_exponent_q <= 10'($signed({2'b00, factor_field})) - 10'sd127 + 10'($signed({9'd0, factor_rounded[11]}));
     term_significand_q <= term_significand;
     term_exponent_q <= term_exponent;
-    zero_4q <= factor_field == 8'd0 || term[14:0] == 15'd0;
+    zero_4q <= factor_zero || term[14:0] == 15'd0;
     infinite_4q <= factor_field == 8'hff || term_field == 5'd31;
   end
 
diff -ruN a/rtl/rtu_tile.sv b/rtl/rtu_tile.sv
--- a/rtl/rtu_tile.sv
+++ b/rtl/rtu_tile.sv
@@ -4,8 +4,9 @@
 // A job sits in the port registers at plan edge 3 and leaves the output registers at
 // edge 11, with the products at 5, the first sums at 7 and r at 9. Beside them the error
 // lane has the terms B by edge 6, T1 at 7 and P at 9, and adds the term in |r| over
-// edges 10 and 11. Every stage holds while the registered advance (A2) is low, and its
-// data registers are clocked through a gate that the valid bit of the entering job opens.
+// edges 10 and 11. The flush term F, from the operands alone, follows B over edges 4 to
+// 6. Every stage holds while the registered advance (A2) is low, and its data registers
+// are clocked through a gate that the valid bit of the entering job opens.
 module rtu_tile
   import rtu_pkg::*;
 (
@@ -51,6 +52,16 @@
   logic [31:0] translation_5q;
   logic [31:0] product [3];
   logic [15:0] bound [3];
+  logic [14:0] flush_levels;
+  logic [14:0] flush_levels_4q;
+  logic [4:0] flush_top;
+  logic [1:0] flush_count;
+  logic [4:0] flush_code;
+  logic [4:0] flush_5q;
+  logic [4:0] flush_6q;
+  logic [15:0] flush_double;
+  logic [15:0] bound_double;
+  logic flush_within_step;
 
   logic [30:0] magnitude [4];
   logic [3:0] not_below [4];
@@ -176,6 +187,41 @@
     translation_5q <= translation_4q;
   end
 
+  // Flush term F beside the terms B: the products' levels at edge 4, then at edge 5 the
+  // code f = log2(F) + 25, which is the highest level less one plus the number of
+  // products with a level, or 0 where none has one
+  rtu_err_flush u_flush (
+    .factors     ({factor[2], factor[1], factor[0]}),
+    .coordinates ({coordinate[2], coordinate[1], coordinate[0]}),
+    .levels      (flush_levels)
+  );
+
+  always_ff @(posedge stage_clk[4]) begin
+    flush_levels_4q <= flush_levels;
+  end
+
+  always_comb begin
+    flush_top = 5'd0;
+    flush_count = 2'd0;
+    for (int j = 0; j < 3; j++) begin
+      if (flush_levels_4q[5*j +: 5] != 5'd0) begin
+        flush_count = flush_count + 2'd1;
+      end
+      if (flush_levels_4q[5*j +: 5] > flush_top) begin
+        flush_top = flush_levels_4q[5*j +: 5];
+      end
+    end
+    flush_code = (flush_count == 2'd0) ? 5'd0 : flush_top - 5'd1 + 5'(flush_count);
+  end
+
+  always_ff @(posedge stage_clk[5]) begin
+    flush_5q <= flush_code;
+  end
+
+  always_ff @(posedge stage_clk[6]) begin
+    flush_6q <= flush_5q;
+  end
+
   // Edges 6 and 7: first sums
   rtu_fp32_add u_add_first (
     .align_clk  (stage_clk[6]),
@@ -224,8 +270,10 @@
     largest_q <= largest;
   end
 
-  // Edge 7: T1 = up16(2^-21 M), and the flush term A = 2^-24 added to B2, which is
-  // one step up the binary16 encoding
+  // Edge 7: T1 = up16(2^-21 M), and B2 with the flush term. Where F is no more than a
+  // step of B2 (always so with no subnormal operand) that is B2 + A, one step up the
+  // binary16 encoding. Otherwise 2 max(B2, F) stands in for the sum, which an adder from
+  // the flush registers could not reach in one cycle.
   rtu_err_scale #(
     .SHIFT (21)
   ) u_product_error (
@@ -239,7 +287,32 @@
     .sum (bound_01)
   );
 
-  assign bound_2a = (bound[2][14:10] == 5'd31) ? 16'h7c00 : bound[2] + 16'd1;
+  // 2F = 2^(f - 24), a subnormal below code 10
+  assign flush_double = (flush_6q < 5'd10) ? 16'(16'd1 << flush_6q) : {1'b0, 5'(flush_6q - 5'd9), 10'd0};
+
+  always_comb begin
+    if (bound[2][14:10] >= 5'd30) begin
+      bound_double = 16'h7c00;
+    end else if (bound[2][14:10] == 5'd0) begin
+      bound_double = {1'b0, bound[2][13:0], 1'b0};
+    end else begin
+      bound_double = {1'b0, bound[2][14:0]} + 16'h0400;
+    end
+  end
+
+  // F = 2^(f - 25) is within a step of B2 where f is at most B2's exponent field, a
+  // subnormal counting as field 1.
+  assign flush_within_step = flush_6q <= ((bound[2][14:10] == 5'd0) ? 5'd1 : bound[2][14:10]);
+
+  always_comb begin
+    if (!flush_within_step) begin
+      bound_2a = (bound_double[14:0] > flush_double[14:0]) ? bound_double : flush_double;
+    end else if (bound[2][14:10] == 5'd31) begin
+      bound_2a = 16'h7c00;
+    end else begin
+      bound_2a = bound[2] + 16'd1;
+    end
+  end
 
   always_ff @(posedge stage_clk[7]) begin
     bound_01_q <= bound_01;
@@ -247,7 +320,7 @@
     product_error_7q <= product_error;
   end
 
-  // Edges 8 and 9: final sum, and P = ((B0 + B1) + (B2 + A)) + T1 beside it
+  // Edges 8 and 9: final sum, and P = ((B0 + B1) + G) + T1 beside it
   rtu_fp32_add u_add_result (
     .align_clk  (stage_clk[8]),
     .result_clk (stage_clk[9]),
