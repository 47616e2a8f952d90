// Mode registers written by MRW and by the register port.
module lmm_mode_regs
  import lmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  cmd_kind_t   cmd_kind,
  input  logic [6:0]  cmd_ma,
  input  logic [7:0]  cmd_op,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic [4:0]  read_latency,
  output logic [4:0]  write_latency,
  output logic        dm_enable,
  output logic        wdbi_enable,
  output logic        rdbi_enable,
  output logic [7:0]  mrr_data
);
endmodule
