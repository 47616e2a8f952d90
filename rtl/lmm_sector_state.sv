// Valid and dirty bits of every 32-byte sector of every resident row.
module lmm_sector_state
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      alloc_valid,     // clear the row whole
  input  logic [3:0]                alloc_bank,
  input  logic [WAY_BITS-1:0]       alloc_way,
  input  logic [BANKS*WAY_BITS-1:0] open_way,
  input  logic                      early_access,    // cycle 1
  input  logic [3:0]                early_col,       // cycle 1: {C5,C4,C3,C0}
  input  logic [3:0]                cmd_bank,        // cycle 2
  input  logic [5:0]                cmd_col,         // cycle 2
  output logic                      check_valid,     // cycle 2: sector of the open row is valid
  input  logic [3:0]                stall_query_bank,
  input  logic [WAY_BITS-1:0]       stall_query_way,
  input  logic [5:0]                stall_query_sector,
  output logic                      stall_query_valid,
  input  logic [3:0]                fill_query_bank,
  input  logic [WAY_BITS-1:0]       fill_query_way,
  input  logic [5:0]                fill_query_sector,
  output logic                      fill_query_valid,
  input  logic                      fill_set,
  input  logic [3:0]                fill_bank,
  input  logic [WAY_BITS-1:0]       fill_way,
  input  logic [5:0]                fill_sector,
  input  logic                      dirty_set,
  input  logic [3:0]                dirty_bank,
  input  logic [WAY_BITS-1:0]       dirty_way,
  input  logic [5:0]                dirty_sector,
  output logic [BANKS*WAYS-1:0]     row_dirty
);
endmodule
