--- a/rtl/correction_loops.sv
+++ b/rtl/correction_loops.sv
@@ -101,7 +101,10 @@
     // ------------------------------------------------------------
 
     // The port register is the head entry and spare_word the second. A
-    // word that finds both full is dropped and flagged.
+    // word that finds both full replaces the spare and the older word is
+    // flagged as lost, because each word is a whole correction and the
+    // front end needs the newest. The port word stays while corr_valid
+    // is high.
     logic        push;
     logic        pop;
     logic        spare_valid;
@@ -143,7 +146,7 @@
 
     // pop carries corr_ready and is too late for a gate enable, so the gate
     // opens on push and pop stays in the data enable
-    assign spare_load = pop ? spare_valid : corr_valid & ~spare_valid;
+    assign spare_load = pop ? spare_valid : corr_valid;
 
     clock_gate u_spare_gate (
         .clk         (clk),
