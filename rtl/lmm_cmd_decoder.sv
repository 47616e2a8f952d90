// Assembles two-edge LPDDR5 commands from the CA pins.
module lmm_cmd_decoder
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phy_cs,
  input  logic [6:0]          phy_ca,
  output logic                early_access,   // cycle 1: first edge was RD16, WR16 or MWR16
  output logic [3:0]          early_col,      // cycle 1: {C5,C4,C3,C0} of that edge
  output logic                cmd_valid,      // cycle 2: both edges registered
  output cmd_kind_t           cmd_kind,
  output logic [3:0]          cmd_bank,
  output logic [ROW_BITS-1:0] cmd_row,
  output logic [5:0]          cmd_col,
  output logic                cmd_ap,         // auto precharge, or all banks for PRE and REF
  output logic [6:0]          cmd_ma,
  output logic [7:0]          cmd_op
);
endmodule
