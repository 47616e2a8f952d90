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
  input  logic [2:1]                cmd_col,         // cycle 2: {C2,C1}
  output logic                      check_valid,     // cycle 2: sector of the open row is valid
  input  logic [3:0]                stall_query_bank,
  input  logic [WAY_BITS-1:0]       stall_query_way,
  input  logic [5:0]                stall_query_sector,
  output logic                      stall_query_valid, // answers the previous cycle's query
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

  // SECTOR MASKS
  logic [SECTORS-1:0] fill_mask;
  logic [SECTORS-1:0] dirty_mask;

  always_comb begin
    for (int sector = 0; sector < SECTORS; sector++) begin
      fill_mask[sector]  = (fill_sector == 6'(sector));
      dirty_mask[sector] = (dirty_sector == 6'(sector));
    end
  end

  // ROW SELECTS
  logic [BANKS-1:0] alloc_banks;
  logic [BANKS-1:0] fill_banks;
  logic [BANKS-1:0] dirty_banks;
  logic [BANKS-1:0] query_banks;
  logic [WAYS-1:0]  alloc_ways;
  logic [WAYS-1:0]  fill_ways;
  logic [WAYS-1:0]  dirty_ways;
  logic [WAYS-1:0]  query_ways;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_banks[bank] = (alloc_bank == 4'(bank));
      fill_banks[bank]  = fill_set & (fill_bank == 4'(bank));
      dirty_banks[bank] = dirty_set & (dirty_bank == 4'(bank));
      query_banks[bank] = (stall_query_bank == 4'(bank));
    end
    for (int way = 0; way < WAYS; way++) begin
      alloc_ways[way] = (alloc_way == WAY_BITS'(way));
      fill_ways[way]  = (fill_way == WAY_BITS'(way));
      dirty_ways[way] = (dirty_way == WAY_BITS'(way));
      query_ways[way] = (stall_query_way == WAY_BITS'(way));
    end
  end

  // ROWS
  logic [BANKS-1:0][WAYS-1:0][3:0] row_early;
  logic [BANKS-1:0][WAYS-1:0]      row_stall;
  logic [BANKS-1:0][WAYS-1:0]      row_dirty_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      lmm_sector_row u_row (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clear        (alloc_valid & alloc_banks[bank] & alloc_ways[way]),
        .fill_hit     (fill_banks[bank] & fill_ways[way]),
        .fill_mask    (fill_mask),
        .dirty_hit    (dirty_banks[bank] & dirty_ways[way]),
        .dirty_mask   (dirty_mask),
        .early_col    (early_col),
        .stall_sector (stall_query_sector),
        .early_valid  (row_early[bank][way]),
        .stall_valid  (row_stall[bank][way]),
        .dirty_any    (row_dirty_bank[bank][way])
      );
    end
  end

  assign row_dirty = row_dirty_bank;

  // CYCLE 1 PRE-REDUCTION
  // A row allocated in this cycle still shows its old bits, so its bank reads as not valid.
  logic [BANKS-1:0][3:0] early_next;
  logic [BANKS-1:0][3:0] early_q;
  logic                  early_clk;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      early_next[bank] = '0;
      for (int way = 0; way < WAYS; way++) begin
        if (open_way[bank*WAY_BITS +: WAY_BITS] == WAY_BITS'(way))
          early_next[bank] = row_early[bank][way];
      end
      if (alloc_valid & alloc_banks[bank])
        early_next[bank] = '0;
    end
  end

  lmm_clock_gate u_early_gate (
    .clk       (clk),
    .enable    (!rst_n | early_access),
    .scan_en   (scan_en),
    .gated_clk (early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (!rst_n)
      early_q <= '0;
    else
      early_q <= early_next;
  end

  // CYCLE 2 SELECT
  assign check_valid = early_q[cmd_bank][cmd_col];

  // STALL QUERY
  // The query takes two cycles. A read of all 4096 bits in the query's own cycle did not meet
  // timing at placement, so each row registers its queried sector, masked by the row match, and
  // the answer is the OR of those flops in the next cycle.
  logic [BANKS-1:0][WAYS-1:0] query_next;
  logic [BANKS-1:0][WAYS-1:0] query_rows;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        query_next[bank][way] = row_stall[bank][way] & query_banks[bank] & query_ways[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    query_rows <= query_next;
  end

  assign stall_query_valid = |query_rows;

endmodule
