--- a/rtl/lmm_event_counters.sv
+++ b/rtl/lmm_event_counters.sv
@@ -60,7 +60,7 @@
     always_ff @(posedge gated_clk) begin
       if (!rst_n)
         value <= '0;
-      else if (load)
+      else if (load & ~(event_seen[n] & saturated))
         value <= bus_wdata;
       else
         value <= value + 32'd1;
