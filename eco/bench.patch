diff -ruN a/tb/rtu_tb.sv b/tb/rtu_tb.sv
--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -176,12 +176,16 @@
     logic [WORD_W-1:0] result;
     longint accepted;
     int serial;
+    string label;
   } expected_t;
 
   expected_t expected_queue[$];
   logic [WORD_W-1:0] slot_word [SLOTS];
   bit slot_known [SLOTS];
 
+  // Name of the directed case last sent to each slot, for the failure messages
+  string slot_label [SLOTS];
+
   // Request kinds for meeting coverage
   localparam int KIND_NONE = 0;
   localparam int KIND_DISPATCH = 1;
@@ -235,6 +239,7 @@
     item.result = item.known ? transform(matrix, slot_word[slot]) : '0;
     item.accepted = due;
     item.serial = int'(handoff_serial);
+    item.label = slot_label[slot];
     expected_queue.push_back(item);
     handoff_serial++;
     handoff_count++;
@@ -265,7 +270,9 @@
 
   function automatic void check_output(expected_t item);
     logic [WORD_W-1:0] seen;
+    string named;
     seen = {bt_err, bt_ray};
+    named = (item.label == "") ? "" : {" (", item.label, ")"};
     if (bt_slot !== item.slot) begin
       fail($sformatf("output %0d: slot %0d, expected %0d (hand-off accepted at edge %0d)",
                      item.serial, bt_slot, item.slot, item.accepted));
@@ -282,12 +289,12 @@
     if (seen !== item.result) begin
       for (int c = 0; c < 6; c++)
         if (seen[32*c +: 32] !== item.result[32*c +: 32])
-          fail($sformatf("output %0d slot %0d: %s is %h, expected %h", item.serial, item.slot,
-                         coordinate_name(c), seen[32*c +: 32], item.result[32*c +: 32]));
+          fail($sformatf("output %0d slot %0d: %s is %h, expected %h%s", item.serial, item.slot,
+                         coordinate_name(c), seen[32*c +: 32], item.result[32*c +: 32], named));
       for (int k = 0; k < 4; k++)
         if (seen[RAY_W+16*k +: 16] !== item.result[RAY_W+16*k +: 16])
-          fail($sformatf("output %0d slot %0d: error term %0d is %h, expected %h", item.serial, item.slot,
-                         k, seen[RAY_W+16*k +: 16], item.result[RAY_W+16*k +: 16]));
+          fail($sformatf("output %0d slot %0d: error term %0d is %h, expected %h%s", item.serial, item.slot,
+                         k, seen[RAY_W+16*k +: 16], item.result[RAY_W+16*k +: 16], named));
     end
   endfunction
 
diff -ruN a/tb/rtu_tb_model.sv b/tb/rtu_tb_model.sv
--- a/tb/rtu_tb_model.sv
+++ b/tb/rtu_tb_model.sv
@@ -20,6 +20,10 @@
     return value[30:0] == 31'd0;
   endfunction
 
+  function automatic logic single_is_subnormal(logic [31:0] value);
+    return value[30:23] == 8'd0 && value[22:0] != 23'd0;
+  endfunction
+
   function automatic logic [31:0] flush_input(logic [31:0] value);
     if (value[30:23] == 8'd0)
       return {value[31], 31'd0};
@@ -200,13 +204,14 @@
     return up16(half_units(a) + half_units(b), -24);
   endfunction
 
-  // Incoming error term of one product: up16(mh * e)
-  function automatic logic [15:0] error_product(logic [31:0] m_in, logic [15:0] e);
-    logic [31:0] m;
+  // Incoming error term of one product: up16(mh * e). The factor is not flushed here: a
+  // subnormal one reads with the exponent field 1, the normal value of the same fraction,
+  // which lies above it.
+  function automatic logic [15:0] error_product(logic [31:0] m, logic [15:0] e);
     longint unsigned rounded;
+    int field;
     int exponent;
 
-    m = flush_input(m_in);
     if (single_is_zero(m) || e[14:0] == 15'd0)
       return 16'h0000;
     if (single_is_inf(m) || single_is_nan(m) || half_is_inf(e))
@@ -215,10 +220,46 @@
     rounded = longint'(m[22:13]) + 1024;
     if (m[12:0] != 13'd0)
       rounded = rounded + 1;
-    exponent = int'(m[30:23]) - 150 + 13;
+    field = (m[30:23] == 8'd0) ? 1 : int'(m[30:23]);
+    exponent = field - 150 + 13;
     return up16(rounded * half_units(e), exponent - 24);
   endfunction
 
+  // B2 joined with the flush term F. A product with one subnormal operand, whose other
+  // operand has the exponent field g > 0, lost less than 2^(g - 252) to the flush. With K the
+  // largest of max(g - 252, -24) over the n such products, F = 2^(K + n - 1). Where F is at
+  // most one step of B2 (a unit in its last place) the term is B2 (+) A, as with no such
+  // product, and otherwise up16(2 max(B2, F)).
+  function automatic logic [15:0] flush_sum(logic [15:0] b2, logic [31:0] m [3], logic [31:0] x [3]);
+    int highest;
+    int count;
+    int other;
+    int step;
+    logic [15:0] doubled_bound;
+    logic [15:0] doubled_flush;
+
+    highest = -24;
+    count = 0;
+    for (int j = 0; j < 3; j++) begin
+      if (single_is_subnormal(m[j]) && x[j][30:23] != 8'd0)
+        other = int'(x[j][30:23]);
+      else if (single_is_subnormal(x[j]) && m[j][30:23] != 8'd0)
+        other = int'(m[j][30:23]);
+      else
+        continue;
+      count++;
+      if (other - 252 > highest)
+        highest = other - 252;
+    end
+
+    step = (b2[14:10] == 5'd0) ? -24 : int'(b2[14:10]) - 25;
+    if (count == 0 || highest + count - 1 <= step)
+      return half_sum(b2, 16'h0001);
+    doubled_bound = up16(2 * half_units(b2), -24);
+    doubled_flush = up16(1, highest + count);
+    return (doubled_bound > doubled_flush) ? doubled_bound : doubled_flush;
+  endfunction
+
   function automatic logic [30:0] single_magnitude(logic [31:0] value);
     return value[30:0];
   endfunction
@@ -274,7 +315,7 @@
     for (int j = 0; j < 3; j++)
       b[j] = error_product(m[j], e[j]);
 
-    partial = half_sum(half_sum(b[0], b[1]), half_sum(b[2], 16'h0001));
+    partial = half_sum(half_sum(b[0], b[1]), flush_sum(b[2], m, x));
     partial = half_sum(partial, t1);
     bound = half_sum(partial, t2);
   endfunction
diff -ruN a/tb/rtu_tb_tests.svh b/tb/rtu_tb_tests.svh
--- a/tb/rtu_tb_tests.svh
+++ b/tb/rtu_tb_tests.svh
@@ -472,12 +472,14 @@
   endfunction
 
   int special_slot = 0;
+  string special_label = "";
 
   // A dispatch, its hand-off in the next cycle, and a follow-up hand-off on a nested chain
   task automatic special_case(logic [RAY_W-1:0] ray, logic [MATRIX_W-1:0] matrix, logic [LEVEL_W-1:0] level,
                               logic [MATRIX_W-1:0] next_matrix);
     longint due;
     due = cycle + 2;
+    slot_label[special_slot] = special_label;
     push_dispatch(special_slot, ray, due);
     push_handoff(special_slot, level, matrix, due + 1);
     if (level != '0)
@@ -485,6 +487,255 @@
     special_slot = (special_slot + 1) % SLOTS;
   endtask
 
+  // ---------------------------------------------------------------------------
+  // special: flush term F and subnormal factors in the error lane
+  // ---------------------------------------------------------------------------
+
+  // Rows all alike and the origin equal to the direction, so that every coordinate sees the
+  // same operands and two copies of a case in a row reach all eight tiles
+  function automatic logic [MATRIX_W-1:0] rows_of(logic [31:0] m0, logic [31:0] m1, logic [31:0] m2, logic [31:0] t);
+    return {t, m2, m1, m0, t, m2, m1, m0, t, m2, m1, m0};
+  endfunction
+
+  function automatic logic [RAY_W-1:0] both_of(logic [31:0] x0, logic [31:0] x1, logic [31:0] x2);
+    return {x2, x1, x0, x2, x1, x0};
+  endfunction
+
+  function automatic logic [31:0] placed(int k, int j, logic [31:0] value, logic [31:0] filler);
+    return (k == j) ? value : filler;
+  endfunction
+
+  function automatic logic [MATRIX_W-1:0] column_matrix(int j, logic [31:0] value, logic [31:0] filler);
+    return rows_of(placed(0, j, value, filler), placed(1, j, value, filler), placed(2, j, value, filler), 32'd0);
+  endfunction
+
+  function automatic logic [RAY_W-1:0] column_ray(int j, logic [31:0] value, logic [31:0] filler);
+    return both_of(placed(0, j, value, filler), placed(1, j, value, filler), placed(2, j, value, filler));
+  endfunction
+
+  function automatic logic [31:0] power_of_two(int field);
+    return {1'b0, 8'(field), 23'd0};
+  endfunction
+
+  // First levels of a chain, from a ray of ones. Each leaves every coordinate of the next
+  // level at v, with a small error term or with +Inf. The infinite one cancels two
+  // products of 2^60, whose T1 overflows.
+  function automatic logic [MATRIX_W-1:0] carrier_small(logic [31:0] v);
+    return rows_of(v, 32'd0, 32'd0, 32'd0);
+  endfunction
+
+  function automatic logic [MATRIX_W-1:0] carrier_infinite(logic [31:0] v);
+    return rows_of(32'h5d800000, 32'hdd800000, v, 32'd0);
+  endfunction
+
+  task automatic flush_case(string label, logic [RAY_W-1:0] ray, logic [MATRIX_W-1:0] matrix);
+    special_label = {"flush: ", label};
+    repeat (2) special_case(ray, matrix, '0, '0);
+    special_label = "";
+    if (handoff_queue.size() > 64)
+      wait (handoff_queue.size() < 16);
+  endtask
+
+  task automatic flush_chain(string label, logic [MATRIX_W-1:0] carrier, logic [MATRIX_W-1:0] matrix);
+    logic [31:0] one;
+    one = 32'h3f800000;
+    special_label = {"flush: ", label};
+    repeat (2) special_case(both_of(one, one, one), carrier, LEVEL_W'(1), matrix);
+    special_label = "";
+    if (handoff_queue.size() > 64)
+      wait (handoff_queue.size() < 16);
+  endtask
+
+  // Known values of the release 1.3 bound, checked on the testbench model alone
+  function automatic void flush_example(string what, logic [MATRIX_W-1:0] matrix, logic [RAY_W-1:0] ray,
+                                        logic [63:0] terms, logic [31:0] value, logic [15:0] bound);
+    logic [31:0] seen_value;
+    logic [15:0] seen_bound;
+    coordinate(0, matrix, {terms, ray}, seen_value, seen_bound);
+    if (seen_value !== value || seen_bound !== bound)
+      fail($sformatf("testbench model, %s: r %h E %h, expected r %h E %h", what, seen_value, seen_bound,
+                     value, bound));
+  endfunction
+
+  function automatic void flush_model_examples();
+    logic [31:0] below;
+    below = 32'h007fffff;
+    flush_example("subnormal factor against 2^127", rows_of(below, 0, 0, 0), both_of(32'h7f000000, 0, 0),
+                  64'h0, 32'h0, 16'h4800);
+    flush_example("subnormal factor with an infinite term", rows_of(below, 0, 0, 0), both_of(32'h3fc00000, 0, 0),
+                  64'h7c00, 32'h0, 16'h7c00);
+    flush_example("subnormal coordinate against 2^127", rows_of(32'h7f000000, 0, 0, 0), both_of(below, 0, 0),
+                  64'h0, 32'h0, 16'h4800);
+    flush_example("subnormal factor with a finite term", rows_of(below, 0, 0, 0), both_of(32'h3fc00000, 0, 0),
+                  64'h3c00, 32'h0, 16'h0002);
+    flush_example("subnormal factor with a finite term in product 2", rows_of(0, 0, below, 0),
+                  both_of(0, 0, 32'h3fc00000), 64'h0000_3c00_0000_0000, 32'h0, 16'h0002);
+    flush_example("two one-sided products", rows_of(below, below, 0, 0),
+                  both_of(32'h7f000000, 32'h7f000000, 0), 64'h0, 32'h0, 16'h4c00);
+    flush_example("three one-sided products", rows_of(below, below, below, 0),
+                  both_of(32'h7f000000, 32'h7f000000, 32'h7f000000), 64'h0, 32'h0, 16'h5000);
+    flush_example("subnormal translation", rows_of(0, 0, 0, below), both_of(32'h7f000000, 32'h7f000000, 32'h7f000000),
+                  64'h0, 32'h0, 16'h0001);
+    if (error_product(below, 16'h3c00) !== 16'h0001 || error_product(32'h80000001, 16'h7bff) !== 16'h0001
+        || error_product(below, 16'h7e00) !== 16'h7c00 || error_product(32'h80000000, 16'h7c00) !== 16'h0000)
+      fail("testbench model: B of a subnormal or zero factor differs from its known values");
+  endfunction
+
+  task automatic flush_cases();
+    logic [31:0] one;
+    logic [31:0] ordinary;
+    logic [31:0] values [2];
+    logic [31:0] partners [3];
+    string value_names [2];
+    string partner_names [3];
+    logic [31:0] below;
+    logic [31:0] above;
+
+    one = 32'h3f800000;
+    ordinary = 32'h3fc00000;
+    below = 32'h007fffff;
+    above = 32'h00800000;
+    values = '{below, above};
+    value_names = '{"2^-126 - 2^-149", "2^-126"};
+    partners = '{32'h7f000000, 32'h71800000, ordinary};
+    partner_names = '{"2^127", "2^100", "1.5"};
+
+    flush_model_examples();
+
+    // The smallest normal and its predecessor in every product, as factor and as coordinate,
+    // against large and ordinary partners, alone and beside two ordinary products
+    for (int v = 0; v < 2; v++)
+      for (int j = 0; j < 3; j++)
+        for (int p = 0; p < 3; p++) begin
+          flush_case($sformatf("factor %s in product %0d against %s, zero terms", value_names[v], j, partner_names[p]),
+                     column_ray(j, partners[p], 32'd0), column_matrix(j, values[v], 32'd0));
+          flush_case($sformatf("coordinate %s in product %0d against %s, zero terms", value_names[v], j, partner_names[p]),
+                     column_ray(j, values[v], 32'd0), column_matrix(j, partners[p], 32'd0));
+          flush_case($sformatf("factor %s in product %0d against %s beside ordinary products", value_names[v], j,
+                               partner_names[p]),
+                     column_ray(j, partners[p], ordinary), column_matrix(j, values[v], ordinary));
+          flush_case($sformatf("coordinate %s in product %0d against %s beside ordinary products", value_names[v], j,
+                               partner_names[p]),
+                     column_ray(j, values[v], ordinary), column_matrix(j, partners[p], ordinary));
+        end
+
+    // The same factors on the next level of a chain, against a small and an infinite error term
+    for (int v = 0; v < 2; v++)
+      for (int j = 0; j < 3; j++) begin
+        flush_chain($sformatf("factor %s in product %0d against 1.5, small terms", value_names[v], j),
+                    carrier_small(ordinary), column_matrix(j, values[v], 32'd0));
+        flush_chain($sformatf("factor %s in product %0d against 1.5, small terms, beside unit factors", value_names[v], j),
+                    carrier_small(ordinary), column_matrix(j, values[v], one));
+        for (int p = 0; p < 3; p++)
+          flush_chain($sformatf("factor %s in product %0d against %s, infinite terms", value_names[v], j, partner_names[p]),
+                      carrier_infinite(partners[p]), column_matrix(j, values[v], 32'd0));
+        flush_chain($sformatf("factor %s in product %0d against +0, infinite terms", value_names[v], j),
+                    carrier_infinite(32'd0), column_matrix(j, values[v], 32'd0));
+      end
+
+    // B2 up to the top binades of binary16 beside a one-sided factor, so that 2 B2 wins over
+    // 2F, and overflows from the exponent field 30
+    for (int k = 0; k < 3; k++) begin
+      logic [31:0] carried [3];
+      carried = '{32'h51000000, 32'h51800000, 32'h51c00000};
+      flush_chain($sformatf("large B2 from %h beside a one-sided factor in product %0d", carried[k], k % 2),
+                  carrier_small(carried[k]), rows_of(placed(0, k % 2, below, 0), placed(1, k % 2, below, 0), one, 0));
+    end
+
+    // B2 from a normal factor beside one and two one-sided factors, with F on either side
+    // of one step of B2
+    for (int k = 0; k < 3; k++) begin
+      logic [31:0] scales [3];
+      scales = '{one, 32'h42c00000, 32'h43800000};
+      flush_chain($sformatf("B2 of the factor %h beside one one-sided factor", scales[k]),
+                  carrier_small(ordinary), rows_of(below, 0, scales[k], 0));
+      flush_chain($sformatf("B2 of the factor %h beside two one-sided factors", scales[k]),
+                  carrier_small(ordinary), rows_of(below, 32'h80000001, scales[k], 0));
+    end
+
+    // Two and three one-sided products, the largest k in each place
+    for (int a = 0; a < 3; a++)
+      for (int b = 0; b < 3; b++)
+        if (a != b) begin
+          logic [31:0] m [3];
+          logic [31:0] x [3];
+          m = '{0, 0, 0};
+          x = '{0, 0, 0};
+          m[a] = below;
+          x[a] = 32'h7f000000;
+          m[b] = 32'h80000001;
+          x[b] = 32'h72800000;
+          flush_case($sformatf("two one-sided factors, 2^127 in product %0d and 2^102 in %0d", a, b),
+                     both_of(x[0], x[1], x[2]), rows_of(m[0], m[1], m[2], 0));
+          m[b] = 32'h72800000;
+          x[b] = 32'h80000001;
+          flush_case($sformatf("one-sided factor against 2^127 in product %0d, coordinate against 2^102 in %0d", a, b),
+                     both_of(x[0], x[1], x[2]), rows_of(m[0], m[1], m[2], 0));
+        end
+    for (int a = 0; a < 3; a++) begin
+      logic [31:0] x [3];
+      x = '{ordinary, ordinary, ordinary};
+      x[a] = 32'h7f000000;
+      x[(a + 1) % 3] = 32'h71800000;
+      flush_case($sformatf("three one-sided factors, 2^127 in product %0d", a),
+                 both_of(x[0], x[1], x[2]), rows_of(below, 32'h807fffff, 32'h00000001, 0));
+      flush_case($sformatf("three one-sided coordinates, 2^127 in product %0d", a),
+                 both_of(below, 32'h807fffff, 32'h00000001), rows_of(x[0], x[1], x[2], 0));
+    end
+    flush_case("three one-sided products of both kinds",
+               both_of(32'h76000000, below, ordinary), rows_of(32'h00400000, 32'hff000000, 32'h80000001, 0));
+
+    // Products that are not one-sided: two subnormals, a subnormal and a zero
+    for (int a = 0; a < 3; a++) begin
+      logic [31:0] x [3];
+      x[a] = below;
+      x[(a + 1) % 3] = 32'd0;
+      x[(a + 2) % 3] = 32'h80000000;
+      flush_case($sformatf("no one-sided product, two subnormals in product %0d", a),
+                 both_of(x[0], x[1], x[2]), rows_of(below, 32'h80000001, 32'h00400000, 0));
+      x[(a + 2) % 3] = 32'h7f000000;
+      flush_case($sformatf("one-sided product %0d beside two subnormals in product %0d", (a + 2) % 3, a),
+                 both_of(x[0], x[1], x[2]), rows_of(below, 32'h80000001, 32'h00400000, 0));
+    end
+
+    // Every flush level: one or two one-sided products with the exponent field g from 227 to
+    // 254, the subnormal as factor or as coordinate by turns
+    for (int field = 227; field <= 254; field++) begin
+      logic [31:0] m [3];
+      logic [31:0] x [3];
+      int j;
+      j = field % 3;
+      m = '{0, 0, 0};
+      x = '{0, 0, 0};
+      if (field % 2 == 0) begin
+        m[j] = 32'h00000001 << (field % 23);
+        x[j] = power_of_two(field) | (32'(field) << 3);
+      end else begin
+        m[j] = power_of_two(field) | 32'h007fffff;
+        x[j] = 32'h80000000 | (32'h00000001 << (field % 23));
+      end
+      flush_case($sformatf("one one-sided product with the field %0d", field),
+                 both_of(x[0], x[1], x[2]), rows_of(m[0], m[1], m[2], 0));
+      m[(j + 1) % 3] = below;
+      x[(j + 1) % 3] = power_of_two(field - 1);
+      flush_case($sformatf("two one-sided products with the fields %0d and %0d", field, field - 1),
+                 both_of(x[0], x[1], x[2]), rows_of(m[0], m[1], m[2], 0));
+    end
+
+    // Origin and direction apart, subnormal translations, and partners that are not finite
+    flush_case("one-sided in the origin coordinates only",
+               {96'd0, 32'd0, 32'd0, below}, rows_of(32'h7f000000, 0, 0, 0));
+    flush_case("one-sided in the direction coordinates only",
+               {32'd0, 32'd0, below, 96'd0}, rows_of(32'h7f000000, 0, 0, 0));
+    flush_case("subnormal translation beside a one-sided factor",
+               both_of(32'h7f000000, 0, 0), rows_of(below, 0, 0, 32'h807fffff));
+    flush_case("subnormal translation alone",
+               both_of(32'h7f000000, 32'h7f000000, 32'h7f000000), rows_of(0, 0, 0, below));
+    flush_case("subnormal factor against +Inf", both_of(32'h7f800000, 0, 0), rows_of(below, 0, 0, 0));
+    flush_case("subnormal coordinate against a NaN", both_of(0, 0, below), rows_of(0, 0, 32'h7fc00001, 0));
+    drain("flush term");
+  endtask
+
   task automatic directed_special_cases();
     logic [MATRIX_W-1:0] identity;
     logic [31:0] one;
@@ -556,6 +807,8 @@
     special_case(ray_from(32'h0d800000, 32'h71800000, 32'h3f800000, 32'h0d800000, 32'h71800000, one),
                  matrix_from_rows(32'h71800000, 32'h0d800000, 32'h3fffffff, 0, 32'h7f000000, 0, 0, 0,
                                   0, 32'h3fffffff, 0, 0), LEVEL_W'(3), identity);
+
+    flush_cases();
   endtask
 
   // Model vectors: check the reference against them, and send those whose word the unit can hold
diff -ruN a/tb/rtu_tile_cases.py b/tb/rtu_tile_cases.py
--- a/tb/rtu_tile_cases.py
+++ b/tb/rtu_tile_cases.py
@@ -27,6 +27,15 @@
     0x3C00, 0x3C01, 0x5BFF, 0x77FF, 0x7800, 0x7BFE, 0x7BFF,
 ]
 
+# Subnormals and the smallest normal against partners at the flush levels of interest, and
+# terms that make B2 small, large or infinite beside the flush term
+FLUSH_SMALL = [0x007FFFFF, 0x80000001, 0x00400000, 0x00800000]
+FLUSH_PARTNERS = [
+    0x7F000000, 0xFF7FFFFF, 0x76800000, 0x76000000, 0x72800000, 0x72000000,
+    0x71800000, 0x3FC00000, 0x7F800000,
+]
+FLUSH_FP16 = [0x0000, 0x0001, 0x03FF, 0x3C00, 0x7800, 0x7BFF, 0x7C00, 0x7E00]
+
 
 def pair_case(u, v, index):
     """Specials against each other in products, sums and translations."""
@@ -82,6 +91,21 @@
     return rows, origin, direction, errors
 
 
+def flush_case(small, partner, term, index):
+    """One, two and three one-sided products, the small operand as factor and as coordinate."""
+    j = index % 3
+    first = [ONE, ONE, ONE, 0]
+    first[j] = small
+    second = [ONE, ONE, ONE, ONE]
+    second[j] = partner
+    rows = [first, second, [small, small, small, small]]
+    origin = [partner, partner, partner]
+    direction = [small, small, small]
+    terms = model.SPECIAL_FP16
+    errors = [term, terms[index % len(terms)], term, term]
+    return rows, origin, direction, errors
+
+
 def write_case(out, rows, origin, direction, errors):
     matrix = model.pack_matrix(rows)
     word = model.pack_word(model.pack_ray(origin, direction), model.pack_errors(errors[:3], errors[3]))
@@ -117,6 +141,12 @@
                 write_case(out, *lane_case(m, e, count))
                 count += 1
 
+        for small in FLUSH_SMALL:
+            for partner in FLUSH_PARTNERS:
+                for term in FLUSH_FP16:
+                    write_case(out, *flush_case(small, partner, term, count))
+                    count += 1
+
     print(f"{count} cases in {path}")
     return 0
 
diff -ruN a/tb/rtu_tile_tb.f b/tb/rtu_tile_tb.f
--- a/tb/rtu_tile_tb.f
+++ b/tb/rtu_tile_tb.f
@@ -2,6 +2,7 @@
 rtl/rtu_clock_gate.sv
 rtl/rtu_err_round.sv
 rtl/rtu_err_add.sv
+rtl/rtu_err_flush.sv
 rtl/rtu_err_scale.sv
 rtl/rtu_err_product.sv
 rtl/rtu_err_tail.sv
