--- a/rtl/jd_ranker.sv
+++ b/rtl/jd_ranker.sv
@@ -390,8 +390,11 @@
 
   // keep term, from registered operands only
   logic keep_term;
+  logic near_strongest;
 
-  assign keep_term = live_a && {1'b0, power_mantissa_a} > bound;
+  // dropped when 16 times its mantissa is below the strongest (12.04 dB), kept at equality
+  assign near_strongest = {power_mantissa_a, 4'd0} >= {4'd0, power_mantissa_max};
+  assign keep_term = live_a && {1'b0, power_mantissa_a} > bound && near_strongest;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
