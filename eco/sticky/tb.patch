Revision B sticky kernel-wait bit, testbench

--- a/tb/kpn_tb.sv
+++ b/tb/kpn_tb.sv
@@ -148,8 +148,10 @@
     int row = index / (frame.width + 4);
     pixel_t pixel;
     last_progress = cycle;
-    if (index == 0)
+    if (index == 0) begin
       frame.luma_started = 1;
+      kernel_wait_frame_start();
+    end
     if (column >= 4 && row >= 4) begin
       pixel.frame = frame.id;
       pixel.x = column - 4;
@@ -238,6 +240,59 @@
   longint luma_hold_until = 0;
   longint feat_hold_until = 0;
 
+  // Kernel-wait bit as the ports show it
+  // A change is seen by a core read of STATUS from clock seen on, and may be
+  // seen from clock cause on. A wait at edge k reads as 1 from k+2. The first
+  // beat of a frame accepted at edge a clears the bit from a+3, and a wait at
+  // a+1 is lost.
+  typedef struct {
+    longint cause;
+    longint seen;
+    bit value;
+  } kernel_wait_change_t;
+
+  kernel_wait_change_t kernel_wait_changes [$];
+  longint luma_frame_start = -100;
+  longint kernel_wait_reads = 0;
+
+  function automatic void kernel_wait_change(longint cause, longint seen, bit value);
+    kernel_wait_change_t change;
+    if (kernel_wait_changes.size() > 0 && kernel_wait_changes[$].value == value)
+      return;
+    change.cause = cause;
+    change.seen = seen;
+    change.value = value;
+    kernel_wait_changes.push_back(change);
+  endfunction
+
+  function automatic void kernel_wait_frame_start();
+    luma_frame_start = cycle;
+    kernel_wait_change(cycle, cycle + 3, 1'b0);
+  endfunction
+
+  // Only a wait while the core runs counts, and TREADY leaves reset with the core.
+  function automatic void kernel_wait_seen();
+    if (!core_reset_low && cycle > core_rise_cycle + 6 && luma_ready_seen === 1'b0 && cycle > luma_frame_start + 1)
+      kernel_wait_change(cycle, cycle + 2, 1'b1);
+  endfunction
+
+  // Judge bit 2 of a STATUS read that the core served between two clocks
+  function automatic void kernel_wait_read(logic value, longint started, longint ended);
+    bit allowed [2] = '{0, 0};
+    bit settled = 1'b0;
+    foreach (kernel_wait_changes[index]) begin
+      if (kernel_wait_changes[index].seen <= started - 2)
+        settled = kernel_wait_changes[index].value;
+      else if (kernel_wait_changes[index].cause <= ended + 2)
+        allowed[kernel_wait_changes[index].value] = 1;
+    end
+    allowed[settled] = 1;
+    kernel_wait_reads++;
+    if ($isunknown(value) || !allowed[value])
+      fail($sformatf("STATUS read from clock %0d to %0d has kernel-wait bit %b, expected %b", started, ended, value,
+                     settled));
+  endfunction
+
   always @(negedge clk) begin : luma_source
     logic [18:0] beat;
     if (luma_tvalid && luma_ready_seen === 1'b1 && luma_frame != null) begin
@@ -250,6 +305,7 @@
       luma_tvalid = 1'b0;
     end else if (luma_tvalid) begin
       luma_waits++;
+      kernel_wait_seen();
     end
     if (!luma_tvalid) begin
       if (luma_frame == null && luma_queue.size() > 0) begin
@@ -352,6 +408,7 @@
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output apb_result_t result, input bit chain = 0);
     int resets = apb_resets;
+    longint started = cycle;
     result.data = '0;
     result.error = 0;
     result.waits = 0;
@@ -382,6 +439,8 @@
     end
     result.data = apb_prdata;
     result.error = apb_pslverr;
+    if (!write && !result.error && address[11:2] == ADDR_STATUS[11:2])
+      kernel_wait_read(result.data[2], started, cycle);
     if (!write && !result.error && $isunknown(result.data))
       fail($sformatf("APB read of %h returned unknown bits %h", address, result.data));
     if ($isunknown(apb_pslverr))
@@ -405,15 +464,17 @@
       fail($sformatf("APB write %h to %h: PSLVERR %b, expected %b", data, address, result.error, expect_error));
   endtask
 
+  // The kernel-wait bit of STATUS is judged in apb_access.
   task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0,
                            input bit chain = 0);
     apb_result_t result;
+    logic [31:0] judged = (address[11:2] == ADDR_STATUS[11:2]) ? ~32'd4 : '1;
     apb_access(1'b0, address, 32'h0, result, chain);
     if (result.aborted)
       fail($sformatf("APB read of %h abandoned by presetn", address));
     else if (result.error != expect_error)
       fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, result.error, expect_error));
-    else if (result.data !== value)
+    else if ((result.data & judged) !== (value & judged))
       fail($sformatf("APB read of %h: got %h, expected %h", address, result.data, value));
   endtask
 
@@ -425,6 +486,16 @@
     value = result.data;
   endtask
 
+  // Read STATUS and require a value of the kernel-wait bit
+  task automatic expect_kernel_wait(input bit value, input string when);
+    logic [31:0] status;
+    apb_read(ADDR_STATUS, status);
+    if (status[2] !== value)
+      fail($sformatf("kernel-wait bit %b %s, expected %b", status[2], when, value));
+    else
+      $display("kernel_wait: bit %b %s", value, when);
+  endtask
+
   // Configuration and presets as the bench believes the core holds them
   int reg_width = 960;
   int reg_height = 2160;
@@ -524,6 +595,7 @@
     rst_n = 1'b0;
     core_reset_low = 1;
     core_fall_cycle = cycle;
+    kernel_wait_change(cycle, cycle + 8, 1'b0);
     reset_window = 1;
     #(low_ns);
     rst_n = 1'b1;
@@ -646,6 +718,7 @@
     wait_idle();
     $display("checked %0d pixels, latency %0d to %0d clocks, %0d dropped by resets, %0d APB transfers",
              pixels_checked, latency_min, latency_max, dropped, apb_accesses);
+    $display("kernel_wait: %0d STATUS reads judged", kernel_wait_reads);
     if (pixels_checked == 0)
       fail("no pixel was checked");
     if (errors != 0)
--- a/tb/kpn_tb_tests.svh
+++ b/tb/kpn_tb_tests.svh
@@ -17,6 +17,11 @@
     fail($sformatf("workload: %0d pixels of the measured rows left over %0d clocks, not one per clock",
                    measured_pixels, measured_clocks));
   $display("workload: luma waited %0d clocks, features %0d", luma_waits, feat_waits);
+
+  // a full-rate stripe never waits on a kernel slot
+  if (luma_waits != 0)
+    fail($sformatf("workload: luma waited %0d clocks on kernels at full rate", luma_waits));
+  expect_kernel_wait(0, "after a full-rate stripe");
 endtask
 
 // Random TVALID gaps on both sources
@@ -57,7 +62,9 @@
 // Feature pauses mid-row and at frame start
 task automatic test_pauses();
   kpn_frame frames [3];
+  kpn_frame next;
   load_preset(5, random_preset(1));
+  expect_kernel_wait(0, "before the pauses");
   for (int index = 0; index < 3; index++)
     frames[index] = new_frame(128, 8, 5, index);
   frames[0].feat_pause[0] = 20;
@@ -74,6 +81,19 @@
   $display("pauses: luma waited %0d clocks on kernels", luma_waits);
   if (luma_waits < 500)
     fail("pauses: the luma source hardly waited, so the pauses did not reach the kernel check");
+
+  // the kernel-wait bit stays set after the frame and a write of 1
+  expect_kernel_wait(1, "after feature pauses made the luma wait");
+  apb_write(ADDR_STATUS, 32'd4);
+  expect_kernel_wait(1, "after a write of 1 to it");
+
+  // the next frame start clears it
+  next = new_frame(128, 8, 5, 3);
+  schedule(next);
+  wait_luma_beat(next, 2 * 132);
+  expect_kernel_wait(0, "in the next frame, at full rate");
+  wait_idle();
+  expect_kernel_wait(0, "at the end of that frame");
 endtask
 
 // Tie presets
@@ -203,6 +223,7 @@
   bit landed;
   bit checks_done;
   int offset;
+  longint waits;
   load_preset(6, random_preset(0));
   load_preset(7, random_preset(3));
 
@@ -295,6 +316,32 @@
   check_reset_values();
   restart_frame(7);
   restart_frame(6);
+
+  // set the kernel-wait bit, then read STATUS in the first cycle after rst_n
+  $display("core_reset: kernel-wait bit set mid-frame, rst_n alone, STATUS read in the first cycle after it");
+  frame = new_frame(64, 8, 6, 0);
+  frame.feat_pause[2 * 64 + 20] = 400;
+  schedule(frame);
+  waits = luma_waits;
+  while (luma_waits < waits + 50)
+    @(negedge clk);
+  expect_kernel_wait(1, "while the luma waits on a kernel");
+  fork
+    core_reset_pulse(40.0);
+    begin
+      @(posedge rst_n);
+      apb_chained = 1;
+      apb_access(1'b0, ADDR_STATUS, 32'd0, result);
+      if (result.aborted || (!result.error && result.data[2] !== 1'b0))
+        fail($sformatf("core_reset: STATUS read in the first cycle after rst_n returned %h, PSLVERR %b",
+                       result.data, result.error));
+    end
+  join
+  $display("core_reset: STATUS read in the first cycle after rst_n %s", outcome(result));
+  flush_after_core_reset();
+  wait_core_ready();
+  expect_kernel_wait(0, "after rst_n alone");
+  restart_frame(7);
 endtask
 
 // APB reset alone, streams running
@@ -302,6 +349,7 @@
   kpn_frame frame;
   apb_result_t result;
   logic [31:0] value;
+  longint waits;
   load_preset(8, random_preset(1));
   frame = new_frame(64, 60, 8, 0);
   schedule(frame);
@@ -347,6 +395,29 @@
     fail("apb_reset: the frame ended before the resets were done");
   wait_idle();
   restart_frame(8);
+
+  // set the kernel-wait bit, then read STATUS in the first cycle after presetn
+  $display("apb_reset: kernel-wait bit set mid-frame, presetn alone, STATUS read in the first cycle after it");
+  frame = new_frame(64, 8, 8, 1);
+  frame.feat_pause[2 * 64 + 20] = 400;
+  schedule(frame);
+  waits = luma_waits;
+  while (luma_waits < waits + 50)
+    @(negedge clk);
+  apb_reset_pulse(40.0);
+  apb_chained = 1;
+  apb_access(1'b0, ADDR_STATUS, 32'd0, result);
+  if (result.aborted || result.error || result.data[2] !== 1'b1)
+    fail($sformatf("apb_reset: STATUS read in the first cycle after presetn returned %h, PSLVERR %b",
+                   result.data, result.error));
+  $display("apb_reset: STATUS read in the first cycle after presetn %s, kernel-wait bit %b", outcome(result),
+           result.data[2]);
+  if (frame.luma_done)
+    fail("apb_reset: the paused frame ended before the read after presetn");
+  wait_idle();
+  expect_kernel_wait(1, "at the end of the paused frame");
+  restart_frame(8);
+  expect_kernel_wait(0, "after the next frame");
 endtask
 
 // Random activity on the APB while the streams run
