// Stalled accesses, the stall request to the host and its delayed copies.
module lmm_stall_control
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cmd_valid,        // marks the first cycle of a CK
  input  logic                      stall_new,
  input  logic [3:0]                stall_bank,
  input  logic [5:0]                stall_sector,
  input  logic [WAY_BITS-1:0]       stall_way,
  input  logic                      stall_way_live,   // row pending, way given by a retry lookup
  input  logic                      stall_reissue,    // read slot passes before the freeze
  input  logic                      stall_write,      // WR16 or MWR16
  input  logic                      stall_extend,     // kept miss entries not free, at 2 ways
  input  row_event_t                row_event,
  output logic [3:0]                stall_query_bank,
  output logic [WAY_BITS-1:0]       stall_query_way,
  output logic [5:0]                stall_query_sector,
  input  logic                      stall_query_valid,
  output logic                      stall_query_live,  // the queried entry waits for its row's way
  input  logic                      stall_query_held,  // its sector is held, answers with stall_query_valid
  output logic                      reissue_valid,
  output logic [3:0]                reissue_bank,
  output logic [5:0]                reissue_sector,
  output logic [WAY_BITS-1:0]       reissue_way,
  output logic                      reissue_drop,     // row was dropped, the read returns zeros
  output logic                      reissue_live,
  input  logic                      reissue_grant,
  output logic                      stall_req,        // pin flop
  output logic                      stall_hold,       // same value, for the core logic
  output logic                      stall_delay1,
  output logic                      stall_delay2,
  output logic                      stall_delay3,
  output logic [BANKS*WAYS-1:0]     way_in_use,       // a read waiting for its reissue
  output logic [3:0]                waiting_valid,    // entries whose row waits for a way, sector not found
  output logic [3:0][3:0]           waiting_bank,
  output logic [3:0][5:0]           waiting_sector,
  output logic [3:0]                waiting_write
);

  localparam int ENTRIES = 4;

  // STALL TABLE
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_found;      // sector valid, read waits for a free slot
  logic [ENTRIES-1:0]                entry_reissue;
  logic [ENTRIES-1:0]                entry_way_live;
  logic [ENTRIES-1:0]                entry_drop;
  logic [ENTRIES-1:0]                entry_closed;     // row closed by AP, PRE leaves it
  logic [ENTRIES-1:0]                entry_serial;     // toggles on each allocation
  logic [ENTRIES-1:0][3:0]           entry_bank;
  logic [ENTRIES-1:0][5:0]           entry_sector;
  logic [ENTRIES-1:0][WAY_BITS-1:0]  entry_way;

  // ALLOCATION
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    allocate = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        allocate = '0;
        allocate[index] = stall_new;
      end
    end
  end

  // QUERY
  // One entry is looked up per cycle in rotation. The sector state registers its answer inside,
  // so the answer comes a cycle after the query and is used at once. The serial bit drops an
  // answer for an entry that was freed and taken again meanwhile. A pending row that is
  // dropped before it gets a way releases its accesses, which the macro port then drops.
  logic [1:0]          query_pointer;
  logic                query_active;
  logic [1:0]          query_index;
  logic                query_serial;
  logic                query_bound;
  logic                query_cancel;
  logic [3:0]          query_bank;
  logic [WAY_BITS-1:0] query_way;
  logic [5:0]          query_sector;

  logic                answer_hit;
  logic                answer_active;
  logic                answer_bound;
  logic                answer_cancel;
  logic [1:0]          answer_index;
  logic                answer_serial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pointer <= '0;
      query_active  <= 1'b0;
    end else begin
      query_pointer <= query_pointer + 2'd1;
      query_active  <= entry_valid[query_pointer] & ~entry_found[query_pointer];
    end
  end

  // The address is held between queries, so the sector state sees no idle toggling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_bank   <= '0;
      query_way    <= '0;
      query_sector <= '0;
    end else if (entry_valid[query_pointer] && !entry_found[query_pointer]) begin
      query_bank   <= entry_bank[query_pointer];
      query_way    <= entry_way[query_pointer];
      query_sector <= entry_sector[query_pointer];
    end
  end

  always_ff @(posedge clk) begin
    query_index    <= query_pointer;
    query_serial   <= entry_serial[query_pointer];
    query_bound    <= ~entry_way_live[query_pointer] & ~entry_drop[query_pointer];
    query_cancel   <= entry_drop[query_pointer];
  end

  assign stall_query_bank   = query_bank;
  assign stall_query_way    = query_way;
  assign stall_query_sector = query_sector;
  assign stall_query_live   = ~query_bound & ~query_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n)
      answer_active <= 1'b0;
    else
      answer_active <= query_active;
  end

  always_ff @(posedge clk) begin
    answer_index  <= query_index;
    answer_serial <= query_serial;
    answer_bound  <= query_bound;
    answer_cancel <= query_cancel;
  end

  assign answer_hit = answer_active & (answer_cancel | (answer_bound & stall_query_valid) | stall_query_held);

  // REISSUE
  logic [ENTRIES-1:0] reissue_ready;
  logic [1:0]         reissue_index;

  assign reissue_ready = entry_valid & entry_found & entry_reissue;

  always_comb begin
    reissue_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (reissue_ready[index])
        reissue_index = 2'(index);
    end
  end

  assign reissue_valid    = |reissue_ready;
  assign reissue_bank     = entry_bank[reissue_index];
  assign reissue_sector   = entry_sector[reissue_index];
  assign reissue_way      = entry_way[reissue_index];
  assign reissue_drop     = entry_drop[reissue_index];
  assign reissue_live     = entry_way_live[reissue_index];

  // ENTRY UPDATE
  logic [ENTRIES-1:0] answered;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      answered[index] = answer_hit & (answer_index == 2'(index)) & (answer_serial == entry_serial[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_found  <= '0;
      entry_serial <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate[index]) begin
          entry_valid[index]  <= 1'b1;
          entry_found[index]  <= 1'b0;
          entry_serial[index] <= ~entry_serial[index];
        end else if (answered[index] && entry_valid[index]) begin
          entry_valid[index] <= entry_reissue[index];
          entry_found[index] <= 1'b1;
        end else if (reissue_grant && reissue_ready[index] && reissue_index == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
    end
  end

  // ROW OF A WAITING ENTRY
  // The way comes from the retry lookup that allocates the row, never from the bank's open row
  // at some later time, which may by then be another row.
  logic [ENTRIES-1:0] entry_bound;
  logic [ENTRIES-1:0] entry_dropped;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_bound[index]   = row_bound(row_event, entry_bank[index], entry_way_live[index]);
      entry_dropped[index] = row_dropped(row_event, entry_bank[index], entry_way_live[index], entry_closed[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_way_live <= '0;
      entry_drop     <= '0;
      entry_closed   <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate[index]) begin
          entry_way_live[index] <= stall_way_live;
          entry_drop[index]     <= 1'b0;
          entry_closed[index]   <= 1'b0;
        end else begin
          if (entry_bound[index] || entry_dropped[index])
            entry_way_live[index] <= 1'b0;
          if (entry_dropped[index])
            entry_drop[index] <= 1'b1;
          if (row_closed(row_event, entry_bank[index], entry_way_live[index]))
            entry_closed[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (allocate[index]) begin
        entry_bank[index]    <= stall_bank;
        entry_sector[index]  <= stall_sector;
        entry_way[index]     <= stall_way;
        entry_reissue[index] <= stall_reissue;
      end else if (entry_bound[index]) begin
        entry_way[index] <= row_event.bind_way;
      end
    end
  end

  // WAYS IN USE
  always_comb begin
    way_in_use = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_reissue[index] && !entry_way_live[index] && !entry_drop[index])
        way_in_use = way_in_use | way_flag(entry_bank[index], entry_way[index]);
    end
  end

  // ENTRIES ON WAITING ROWS
  assign waiting_valid  = entry_valid & ~entry_found & entry_way_live & ~entry_drop;
  assign waiting_bank   = entry_bank;
  assign waiting_sector = entry_sector;

  if (WAYS == 2) begin : g_write
    logic [ENTRIES-1:0] entry_write;

    always_ff @(posedge clk) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate[index])
          entry_write[index] <= stall_write;
      end
    end

    assign waiting_write = entry_write;
  end else begin : g_no_write
    assign waiting_write = '0;
  end

  // STALL REQUEST
  // Loaded only at the end of the second cycle of a CK, so the pin changes on CK boundaries
  // and stays high for at least one CK. The table is read as registered, so a read issued
  // from it is always at least two cycles ahead of the fall.
  // At 2 ways a stall also lasts until the miss entries kept for dropped rows are free, because
  // the host could fill them with misses once it runs again.
  logic second_half;
  logic stall_next;

  assign stall_next = (|entry_valid) | (stall_hold & stall_extend);

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_half <= 1'b0;
    else
      second_half <= cmd_valid | ~second_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_req    <= 1'b0;
      stall_hold   <= 1'b0;
      stall_delay1 <= 1'b0;
      stall_delay2 <= 1'b0;
      stall_delay3 <= 1'b0;
    end else begin
      if (second_half) begin
        stall_req  <= stall_next;
        stall_hold <= stall_next;
      end
      stall_delay1 <= stall_hold;
      stall_delay2 <= stall_delay1;
      stall_delay3 <= stall_delay2;
    end
  end

endmodule
