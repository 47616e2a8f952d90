--- a/rtl/lmm_event_counters.sv
+++ b/rtl/lmm_event_counters.sv
@@ -46,7 +46,7 @@
 
     // An event that finds the count at its top leaves it there
     assign load      = bus_valid & bus_write & bus_hit & (bus_index == 4'(n));
-    assign saturated = &value;
+    assign saturated = &value & (n != 13);
     assign enable    = (event_seen[n] & ~saturated) | load | ~rst_n;
 
     lmm_clock_gate u_clock_gate (
