// Resident row tags, LRU and pinning per bank, with the one-cycle bank lookup.
module lmm_row_directory
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cmd_valid,
  input  cmd_kind_t                 cmd_kind,
  input  logic [3:0]                cmd_bank,
  input  logic [ROW_BITS-1:0]       cmd_row,
  input  logic                      cmd_ap,
  output logic [BANKS*WAY_BITS-1:0] open_way,        // way of each bank's open row
  output logic [BANKS-1:0]          open_resident,   // open row has a way
  output logic [BANKS-1:0]          open_pending,    // open row waits for a way
  input  logic                      miss_ready,      // free miss entry and link up
  input  logic [BANKS*WAYS-1:0]     way_busy,        // fill or evict outstanding
  input  logic [BANKS*WAYS-1:0]     row_dirty,       // any sector dirty
  output logic                      alloc_valid,
  output logic [3:0]                alloc_bank,
  output logic [WAY_BITS-1:0]       alloc_way,
  output logic [ROW_BITS-1:0]       alloc_row,
  output logic [ROW_BITS-1:0]       alloc_victim_row,
  output logic                      alloc_victim_dirty,
  output logic                      hit_event,
  output logic                      miss_event
);
endmodule
