Revision B rounding, RTL

--- a/rtl/kpn_app_clamp.sv
+++ b/rtl/kpn_app_clamp.sv
@@ -1,4 +1,4 @@
-// Truncate and clamp
+// Round and clamp
 
 module kpn_app_clamp (
   input  logic        clk,
@@ -10,19 +10,22 @@
   (* keep *) logic round_bit;
   (* keep *) logic [9:0] pre_clamp;
   (* keep *) logic overflow;
+  logic [10:0] rounded;
 
-  // Register the sum, with bit 7 that nothing reads until the respin adds rounding
+  // Register the sum with bit 7, the half LSB
   always_ff @(posedge clk) begin
     sum_high <= sum[22:8];
     round_bit <= sum[7];
   end
 
-  // Clamp the truncated sum to 1023
+  // Add half an LSB to the truncated sum, and clamp to 1023 also when the
+  // increment carries out of bit 9
   assign pre_clamp = sum_high[17:8];
   assign overflow = |sum_high[22:18];
+  assign rounded = {1'b0, pre_clamp} + {10'd0, round_bit};
 
   always_ff @(posedge clk) begin
-    pixel <= overflow ? 10'd1023 : pre_clamp;
+    pixel <= (overflow | rounded[10]) ? 10'd1023 : rounded[9:0];
   end
 
 endmodule
