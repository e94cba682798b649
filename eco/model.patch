diff -ruN a/model/rtu_model.py b/model/rtu_model.py
--- a/model/rtu_model.py
+++ b/model/rtu_model.py
@@ -192,16 +192,39 @@
 
 
 def bound_term(m_bits, e_bits):
-    """B_j = up16(mh_j * e_j), +0 for a zero factor even against +Inf."""
-    m_bits = flush_input(m_bits)
+    """B_j = up16(mh_j * e_j), +0 for a zero factor even against +Inf.
 
+    The factor is not flushed here: a subnormal m_j gives mh_j = up11(2^-126 + |m_j|),
+    the normal value with the same fraction field, which lies above |m_j|.
+    """
     # The unit never writes a negative term, so the sign bit is ignored rather than given a meaning
     error = fp16_value(e_bits & 0x7FFF)
     if fp32_is_zero(m_bits) or error == 0:
         return 0
     if fp32_is_inf(m_bits) or fp32_is_nan(m_bits) or error is None:
         return FP16_INF
-    return up16(round_up_11(abs(fp32_value(m_bits))) * error)
+    magnitude = abs(fp32_value(m_bits))
+    if fp32_is_subnormal(m_bits):
+        magnitude += MIN_NORMAL
+    return up16(round_up_11(magnitude) * error)
+
+
+def flush_term(factors, vector):
+    """F, or None where no product has one subnormal operand.
+
+    Such a product, whose other operand has the exponent field g > 0, is below
+    2^(g - 252) before the flush. With K = max(g - 252, -24) the largest over the n
+    such products, F = 2^K, 2^(K+1) or 2^(K+2) for n = 1, 2 or 3.
+    """
+    levels = []
+    for m, x in zip(factors, vector):
+        for small, other in ((m, x), (x, m)):
+            other_field = (other >> 23) & 0xFF
+            if fp32_is_subnormal(small) and other_field != 0:
+                levels.append(max(other_field - 252, -24))
+    if not levels:
+        return None
+    return Fraction(2) ** (max(levels) + len(levels) - 1)
 
 
 # One coordinate
@@ -251,7 +274,13 @@
     t1 = up16(largest / 2**21)
     t2 = up16(fp32_magnitude(r) * UNIT)
     left = up16_sum(bounds[0], bounds[1])
-    right = up16_sum(bounds[2], up16(UNIT))
+    # G: B2 (+) A where F is at most a step of B2, else 2 max(B2, F)
+    flush = flush_term(factors, vector)
+    step = Fraction(1, 2**25) * 2 ** max((bounds[2] >> 10) & 0x1F, 1)
+    if flush is None or flush <= step:
+        right = up16_sum(bounds[2], up16(UNIT))
+    else:
+        right = up16(2 * max(fp16_value(bounds[2]), flush))
     p = up16_sum(up16_sum(left, right), t1)
     e = up16_sum(p, t2)
     return Coordinate(products, s1, s2, r, t1, t2, bounds, p, e)
