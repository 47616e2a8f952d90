// 32-bit event counters, readable and loadable over the register bus.
module lmm_event_counters
  import lmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] events,
  input  logic              bus_valid,
  input  logic              bus_write,
  input  logic [15:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic [31:0]       bus_rdata
);
endmodule
