Revision B rounding, testbench

--- a/tb/kpn_tb.sv
+++ b/tb/kpn_tb.sv
@@ -604,6 +604,31 @@
     $display("model: %0d kernel vectors of the Python model checked, %0d differ", count, errors - errors_before);
   endtask
 
+  // Filter check against the vectors of the Python model
+  task automatic check_filter_vectors();
+    string path = "tests/cases/filter_vectors_b.hex";
+    logic [35:0] vectors [0:1023];
+    logic [9:0] pixel;
+    int count = 0;
+    int errors_before = errors;
+    void'($value$plusargs("filter_vectors=%s", path));
+    for (int index = 0; index < 1024; index++)
+      vectors[index] = '1;
+    $readmemh(path, vectors);
+    for (int index = 0; index < 1024; index++) begin
+      if (vectors[index] === '1)
+        break;
+      pixel = filter_sum(longint'(vectors[index][35:12]));
+      if (pixel !== vectors[index][9:0])
+        fail($sformatf("filter vector %0d: sum %0d gives %0d, expected %0d", index, vectors[index][35:12], pixel,
+                       vectors[index][9:0]));
+      count++;
+    end
+    if (count < 100)
+      fail($sformatf("only %0d filter vectors read from %s", count, path));
+    $display("model: %0d filter vectors of the Python model checked, %0d differ", count, errors - errors_before);
+  endtask
+
   // Tests
   `include "kpn_tb_tests.svh"
 
@@ -615,6 +640,7 @@
     random_seed(seed);
     $display("test %s, seed %0d, clk period %0.4f ns", test, seed, clk_period_ns);
     check_model_vectors();
+    check_filter_vectors();
 
     // hold both resets from time zero
     #50.0;
--- a/tb/kpn_tb_pkg.sv
+++ b/tb/kpn_tb_pkg.sv
@@ -166,9 +166,9 @@
     return kernel;
   endfunction
 
-  // Filtering
+  // Filtering, with half an LSB added before the fraction is dropped
   function automatic logic [9:0] filter_sum(longint total);
-    longint shifted = total >>> 8;
+    longint shifted = (total + 128) >>> 8;
     if (shifted > 1023)
       shifted = 1023;
     return 10'(shifted);
