--- a/rtl/lmm_event_counters.sv
+++ b/rtl/lmm_event_counters.sv
@@ -1,4 +1,4 @@
-// 32-bit event counters, readable and loadable over the register bus.
+// 32-bit saturating event counters, readable and loadable over the register bus.
 module lmm_event_counters
   import lmm_pkg::*;
 (
@@ -39,12 +39,15 @@
 
   for (genvar n = 0; n < EVENTS; n++) begin : g_counter
     logic        load;
+    logic        saturated;
     logic        enable;
     logic        gated_clk;
     logic [31:0] value;
 
-    assign load   = bus_valid & bus_write & bus_hit & (bus_index == 4'(n));
-    assign enable = event_seen[n] | load | ~rst_n;
+    // An event that finds the count at its top leaves it there
+    assign load      = bus_valid & bus_write & bus_hit & (bus_index == 4'(n));
+    assign saturated = &value;
+    assign enable    = (event_seen[n] & ~saturated) | load | ~rst_n;
 
     lmm_clock_gate u_clock_gate (
       .clk       (clk),
--- a/rtl/lmm_reg_port.sv
+++ b/rtl/lmm_reg_port.sv
@@ -22,7 +22,7 @@
   output timing_t     timing
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C4D_4D01;
+  localparam logic [31:0] BLOCK_ID = 32'h4C4D_4D02;
 
   // REGISTER SIDE
   typedef enum logic [1:0] {
