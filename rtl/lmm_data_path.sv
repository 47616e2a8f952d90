// Host read and write pipeline, stall and freeze, and the data macros.
module lmm_data_path
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cmd_valid,
  input  cmd_kind_t                 cmd_kind,
  input  logic [3:0]                cmd_bank,
  input  logic [5:0]                cmd_col,
  input  logic                      cmd_ap,
  input  logic                      check_valid,
  input  logic [BANKS*WAY_BITS-1:0] open_way,
  input  logic [BANKS-1:0]          open_resident,
  input  logic [BANKS-1:0]          open_pending,
  input  logic [4:0]                read_latency,
  input  logic [4:0]                write_latency,
  input  logic                      dm_enable,
  input  logic                      wdbi_enable,
  input  logic                      rdbi_enable,
  input  logic [7:0]                mrr_data,
  input  logic [63:0]               phy_wr_data,
  input  logic [7:0]                phy_wr_dmi,
  output logic [63:0]               phy_rd_data,
  output logic [7:0]                phy_rd_dmi,
  output logic                      phy_rd_valid,
  output logic                      stall_req,
  output logic                      freeze,          // host timeline held this cycle
  output logic                      stall_event,
  output logic [3:0]                stall_query_bank,
  output logic [WAY_BITS-1:0]       stall_query_way,
  output logic [5:0]                stall_query_sector,
  input  logic                      stall_query_valid,
  output logic                      dirty_set,
  output logic [3:0]                dirty_bank,
  output logic [WAY_BITS-1:0]       dirty_way,
  output logic [5:0]                dirty_sector,
  input  logic                      fe_request,      // fill write or evict read, takes a free slot
  input  logic                      fe_write,
  input  logic [3:0]                fe_bank,
  input  logic [WAY_BITS-1:0]       fe_way,
  input  logic [5:0]                fe_sector,
  input  logic [255:0]              fe_write_data,
  output logic                      fe_grant,
  output logic                      fe_read_valid,   // evict read data
  output logic [255:0]              fe_read_data
);
endmodule
