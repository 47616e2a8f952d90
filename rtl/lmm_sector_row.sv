// Valid and dirty bits of one resident row, each half behind its own clock gate.
module lmm_sector_row
  import lmm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,          // row allocated this cycle
  input  logic               fill_hit,       // fill_set names this row
  input  logic [SECTORS-1:0] fill_mask,      // one-hot sector of fill_set
  input  logic               dirty_hit,
  input  logic [SECTORS-1:0] dirty_mask,
  input  logic [3:0]         early_col,      // {C5,C4,C3,C0}
  input  logic [5:0]         stall_sector,
  output logic [3:0]         early_valid,    // indexed by {C2,C1}
  output logic               stall_valid,
  output logic               dirty_any
);

  logic [SECTORS-1:0] valid;
  logic [SECTORS-1:0] dirty;
  logic               valid_clk;
  logic               dirty_clk;

  // CLOCK GATES
  // Each half has its own gate, so a set needs no row match at the flop and every bit takes one gate.
  lmm_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (!rst_n | clear | fill_hit),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  lmm_clock_gate u_dirty_gate (
    .clk       (clk),
    .enable    (!rst_n | clear | dirty_hit),
    .scan_en   (scan_en),
    .gated_clk (dirty_clk)
  );

  // BITS
  always_ff @(posedge valid_clk) begin
    if (!rst_n || clear)
      valid <= '0;
    else
      valid <= valid | fill_mask;
  end

  always_ff @(posedge dirty_clk) begin
    if (!rst_n || clear)
      dirty <= '0;
    else
      dirty <= dirty | dirty_mask;
  end

  // READS
  always_comb begin
    for (int pair = 0; pair < 4; pair++)
      early_valid[pair] = valid[{early_col[3:1], 2'(pair), early_col[0]}];
  end

  assign stall_valid = valid[stall_sector];
  assign dirty_any   = |dirty;

endmodule
