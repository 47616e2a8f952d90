// Register port: four-phase request and acknowledge, handshake into the core, parameter registers.
module lmm_reg_port
  import lmm_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] mode_rdata,
  input  logic [31:0] violation_rdata,
  input  logic [31:0] counter_rdata,
  output timing_t     timing
);
endmodule
