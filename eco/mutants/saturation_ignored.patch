--- a/rtl/lmm_event_counters.sv
+++ b/rtl/lmm_event_counters.sv
@@ -47,7 +47,7 @@
     // An event that finds the count at its top leaves it there
     assign load      = bus_valid & bus_write & bus_hit & (bus_index == 4'(n));
     assign saturated = &value;
-    assign enable    = (event_seen[n] & ~saturated) | load | ~rst_n;
+    assign enable    = event_seen[n] | load | ~rst_n;
 
     lmm_clock_gate u_clock_gate (
       .clk       (clk),
