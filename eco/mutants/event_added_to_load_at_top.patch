--- a/rtl/lmm_event_counters.sv
+++ b/rtl/lmm_event_counters.sv
@@ -61,7 +61,7 @@
       if (!rst_n)
         value <= '0;
       else if (load)
-        value <= bus_wdata;
+        value <= bus_wdata + 32'(event_seen[n] & saturated);
       else
         value <= value + 32'd1;
     end
