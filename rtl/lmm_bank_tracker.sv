// Bank state, timing checks and the violation log for 16 banks.
module lmm_bank_tracker
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                freeze,
  input  logic                cmd_valid,
  input  cmd_kind_t           cmd_kind,
  input  logic [3:0]          cmd_bank,
  input  logic [ROW_BITS-1:0] cmd_row,
  input  logic                cmd_ap,
  input  logic [4:0]          write_latency,
  input  timing_t             timing,
  input  logic                bus_valid,
  input  logic                bus_write,
  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic [31:0]         bus_rdata,
  output logic                violation_event
);
endmodule
