Revision B sticky kernel-wait bit, RTL

--- a/rtl/kpn_top.sv
+++ b/rtl/kpn_top.sv
@@ -161,6 +161,9 @@
     .response_error     (response_error),
     .luma_framing_error (luma_framing_error),
     .feat_framing_error (feat_framing_error),
+    .luma_tvalid        (s_axis_luma_tvalid),
+    .luma_tready        (s_axis_luma_tready),
+    .luma_sof           (luma_sof),
     .width              (width),
     .height             (height),
     .preset             (preset),
--- a/rtl/kpn_top_registers.sv
+++ b/rtl/kpn_top_registers.sv
@@ -14,6 +14,9 @@
   output logic        response_error,
   input  logic        luma_framing_error,
   input  logic        feat_framing_error,
+  input  logic        luma_tvalid,
+  input  logic        luma_tready,
+  input  logic        luma_sof,
   output logic [9:0]  width,
   output logic [11:0] height,
   output logic [3:0]  preset,
@@ -37,7 +40,8 @@
   logic        status_write;
   logic        preset_data_write;
   logic [1:0]  status;
-  logic        status_tie;
+  logic        kernel_wait;
+  logic        kernel_wait_sticky;
   (* keep *) logic status_reserved;
   logic [11:0] read_data;
   logic        pw_clk;
@@ -103,14 +107,21 @@
       status <= status & ~({2{status_write}} & request_data[1:0]) | {feat_framing_error, luma_framing_error};
   end
 
-  // Hold STATUS bit 2 for the respin. It is driven by a kept tie cell so that
-  // synthesis leaves the flop and its read term in place.
-  (* keep *) TIELOx1_ASAP7_75t_R status_reserved_tie (
-    .L (status_tie)
-  );
+  // Note a luma beat that waits on a kernel slot until the next luma frame
+  // starts. While the core runs, TREADY is low with TVALID high only for
+  // that wait, because TREADY leaves reset at the same edge as the core.
+  assign kernel_wait = luma_tvalid & ~luma_tready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      kernel_wait_sticky <= 1'b0;
+    else
+      kernel_wait_sticky <= (kernel_wait | kernel_wait_sticky) & ~luma_sof;
+  end
 
+  // Hold STATUS bit 2 for the read multiplexer
   always_ff @(posedge clk) begin
-    status_reserved <= status_tie;
+    status_reserved <= kernel_wait_sticky;
   end
 
   // Select the read data
