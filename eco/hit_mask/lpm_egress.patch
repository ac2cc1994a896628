--- a/rtl/lpm_egress.v
+++ b/rtl/lpm_egress.v
@@ -121,6 +121,12 @@
   wire        lane0_uncorrectable = capture_swap ? capture_uncorrectable1 : capture_uncorrectable0;
   wire        lane1_uncorrectable = capture_swap ? capture_uncorrectable0 : capture_uncorrectable1;
 
+  // HIT MASK
+  // A record that met an uncorrectable word may carry a shorter prefix than
+  // the table holds, so its hit flag is cleared before the port.
+  wire        lane0_result_hit = lane0_hit & ~lane0_uncorrectable;
+  wire        lane1_result_hit = lane1_hit & ~lane1_uncorrectable;
+
   // RESULT PORT REGISTERS
   wire result0_clk;
   wire result1_clk;
@@ -159,7 +165,7 @@
     end else begin
       res0_tag <= lane0_tag;
       res0_next_hop <= lane0_best;
-      res0_hit <= lane0_hit;
+      res0_hit <= lane0_result_hit;
       res0_corrected <= lane0_corrected;
       res0_uncorrectable <= lane0_uncorrectable;
     end
@@ -175,7 +181,7 @@
     end else begin
       res1_tag <= lane1_tag;
       res1_next_hop <= lane1_best;
-      res1_hit <= lane1_hit;
+      res1_hit <= lane1_result_hit;
       res1_corrected <= lane1_corrected;
       res1_uncorrectable <= lane1_uncorrectable;
     end
