// Sectors of rows that wait for a way, fetched apart from the ways and written into the way once it is filled.
module lmm_held_sectors
  import lmm_pkg::*;
#(
  parameter int ENTRIES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  row_event_t            row_event,
  input  logic [3:0]            waiting_valid,    // stall table entries on waiting rows, sector not found
  input  logic [3:0][3:0]       waiting_bank,
  input  logic [3:0][5:0]       waiting_sector,
  input  logic [3:0]            waiting_write,    // those entries hold a WR16 or MWR16
  input  logic                  pend_valid,       // a row became its bank's waiting row
  input  logic [3:0]            pend_bank,
  input  logic [ROW_BITS-1:0]   pend_row,
  input  logic                  alloc_valid,
  input  logic [3:0]            alloc_bank,
  input  logic [WAY_BITS-1:0]   alloc_way,
  input  logic [ROW_BITS-1:0]   alloc_row,
  output logic [BANKS-1:0]      fetch_wanted,
  input  logic                  fetch_fire,
  input  logic [3:0]            fetch_bank,
  input  logic [ROW_BITS-1:0]   fetch_row,
  output logic                  apart_wanted,     // a dropped row with written held sectors needs a way
  output logic [3:0]            apart_bank,
  output logic [ROW_BITS-1:0]   apart_row,
  input  logic [BANKS-1:0]      apart_ready,
  output logic [1:0]            miss_kept,        // miss entries kept for dropped rows
  output logic                  apart_over,       // dropped rows hold four or more entries
  input  logic                  capture_valid,
  input  logic [3:0]            capture_bank,
  input  logic [ROW_BITS-1:0]   capture_row,
  input  logic [5:0]            capture_sector,
  input  logic [255:0]          capture_data,
  input  logic                  fill_done,
  input  logic [BANKS*WAYS-1:0] head_ways,
  input  logic [3:0]            query_bank,
  input  logic [5:0]            query_sector,
  input  logic [WAY_BITS-1:0]   query_way,
  input  logic                  query_live,
  output logic                  query_held,       // answers the previous cycle's query
  input  logic                  read_probe,
  input  logic [3:0]            read_bank,
  input  logic [5:0]            read_sector,
  input  logic [WAY_BITS-1:0]   read_way,
  input  logic                  read_live,
  output logic                  read_held,        // three cycles after the probe
  output logic [255:0]          read_held_data,
  input  logic                  write_fire,
  input  logic [3:0]            write_bank,
  input  logic [5:0]            write_sector,
  input  logic [WAY_BITS-1:0]   write_way,
  input  logic                  write_live,
  input  logic [255:0]          write_data,
  input  logic [31:0]           write_mask,       // byte keeps its held value
  output logic                  write_held,       // the queue head's sector is held, keep it off the macro
  output logic                  move_wanted,
  output logic [3:0]            move_bank,
  output logic [WAY_BITS-1:0]   move_way,
  output logic [5:0]            move_sector,
  output logic [255:0]          move_data,
  input  logic                  move_grant,
  output logic                  dirty_set,
  output logic [3:0]            dirty_bank,
  output logic [WAY_BITS-1:0]   dirty_way,
  output logic [5:0]            dirty_sector,
  output logic [BANKS*WAYS-1:0] way_in_use
);

  localparam int INDEX_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  // ENTRIES
  // Live while the entry's row is its bank's waiting row, bound once the row has a way. An entry
  // that a write changed whose row was dropped is neither, and waits for its row to wait or get a
  // way again.
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_live;
  logic [ENTRIES-1:0]                entry_bound;
  logic [ENTRIES-1:0]                entry_requested;
  logic [ENTRIES-1:0]                entry_held;
  logic [ENTRIES-1:0]                entry_filled;     // its way has been filled, write it there
  logic [ENTRIES-1:0]                entry_dirty;
  logic [ENTRIES-1:0]                entry_closed;
  logic [ENTRIES-1:0]                entry_write_due;  // a write of its sector waits or was done
  logic [ENTRIES-1:0][3:0]           entry_bank;
  logic [ENTRIES-1:0][5:0]           entry_sector;
  logic [ENTRIES-1:0][WAY_BITS-1:0]  entry_way;
  logic [ENTRIES-1:0][ROW_BITS-1:0]  entry_row;
  logic [ENTRIES-1:0][255:0]         entry_data;
  logic [ENTRIES-1:0]                entry_apart;

  assign entry_apart = entry_valid & ~entry_live & ~entry_bound;

  function automatic logic [INDEX_BITS-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    index_of = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (onehot[index])
        index_of = index_of | INDEX_BITS'(index);
    end
  endfunction

  // MATCHES
  // A live entry serves the accesses that wait on its row, a bound one those of its way.
  logic [ENTRIES-1:0] write_match;
  logic [ENTRIES-1:0] query_match;
  logic [ENTRIES-1:0] read_match;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      write_match[index] = entry_valid[index] & entry_held[index] & (entry_bank[index] == write_bank)
                         & (entry_sector[index] == write_sector)
                         & ((entry_live[index] & write_live) | (entry_bound[index] & ~write_live & (entry_way[index] == write_way)));
      query_match[index] = entry_valid[index] & entry_held[index] & (entry_bank[index] == query_bank)
                         & (entry_sector[index] == query_sector)
                         & ((entry_live[index] & query_live) | (entry_bound[index] & ~query_live & (entry_way[index] == query_way)));
      read_match[index]  = entry_valid[index] & entry_held[index] & (entry_bank[index] == read_bank)
                         & (entry_sector[index] == read_sector)
                         & ((entry_live[index] & read_live) | (entry_bound[index] & ~read_live & (entry_way[index] == read_way)));
    end
  end

  // ALLOCATION
  // Each stall table entry on a waiting row takes the live entry of its sector, or the lowest free one
  // once there is one. One allocation a cycle, for the lowest such stall entry.
  logic [3:0]         uncovered;
  logic [3:0]         first_uncovered;
  logic [3:0]         new_bank;
  logic [5:0]         new_sector;
  logic               new_write;
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    for (int stall = 0; stall < 4; stall++) begin
      uncovered[stall] = waiting_valid[stall];
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_valid[index] && entry_live[index] && entry_bank[index] == waiting_bank[stall]
            && entry_sector[index] == waiting_sector[stall])
          uncovered[stall] = 1'b0;
      end
    end
    first_uncovered = '0;
    new_bank        = '0;
    new_sector      = '0;
    new_write       = 1'b0;
    for (int stall = 3; stall >= 0; stall--) begin
      if (uncovered[stall]) begin
        first_uncovered        = '0;
        first_uncovered[stall] = 1'b1;
        new_bank               = waiting_bank[stall];
        new_sector             = waiting_sector[stall];
        new_write              = waiting_write[stall];
      end
    end
    allocate = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        allocate = '0;
        allocate[index] = |first_uncovered;
      end
    end
  end

  // WRITES DUE
  // A stalled write of a live entry's sector marks it, from its own freeze on, before its data.
  logic [ENTRIES-1:0] write_seen;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      write_seen[index] = 1'b0;
      for (int stall = 0; stall < 4; stall++) begin
        if (waiting_valid[stall] && waiting_write[stall] && waiting_bank[stall] == entry_bank[index]
            && waiting_sector[stall] == entry_sector[index])
          write_seen[index] = 1'b1;
      end
    end
  end

  // FETCH
  always_comb begin
    fetch_wanted = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_live[index] && !entry_requested[index])
        fetch_wanted = fetch_wanted | (BANKS'(1) << entry_bank[index]);
    end
  end

  // WAY FOR A DROPPED ROW
  // Of the dropped rows whose bank has a way to give, the one with the most entries is offered,
  // lowest entry first among equals.
  logic [ENTRIES-1:0]                apart_offer;
  logic [ENTRIES-1:0]                apart_first;
  logic [ENTRIES-1:0][INDEX_BITS:0]  apart_size;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      apart_offer[index] = entry_apart[index] & apart_ready[entry_bank[index]];
      apart_size[index]  = '0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (entry_apart[other] && entry_bank[other] == entry_bank[index] && entry_row[other] == entry_row[index])
          apart_size[index] = apart_size[index] + 1'b1;
      end
    end
    for (int index = 0; index < ENTRIES; index++) begin
      apart_first[index] = apart_offer[index];
      for (int other = 0; other < ENTRIES; other++) begin
        if (apart_offer[other] && ((apart_size[other] > apart_size[index])
            || (apart_size[other] == apart_size[index] && other < index)))
          apart_first[index] = 1'b0;
      end
    end
  end

  assign apart_wanted = |apart_offer;
  assign apart_bank   = entry_bank[index_of(apart_first)];
  assign apart_row    = entry_row[index_of(apart_first)];

  // MISS ENTRIES KEPT
  // A freeze takes at most three entries, so dropped rows may keep three without harm. A live
  // entry with a write due is kept if its row is dropped, so each such entry above that total
  // keeps a miss entry free for a dropped row, and dropped rows take the kept entries only once
  // they hold four or more.
  logic [ENTRIES-1:0]    entry_written;
  logic [INDEX_BITS:0]   apart_count;
  logic [INDEX_BITS:0]   written_count;
  logic [INDEX_BITS+1:0] held_total;

  assign entry_written = entry_valid & entry_live & entry_write_due;

  always_comb begin
    apart_count   = '0;
    written_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      apart_count   = apart_count + (INDEX_BITS+1)'(entry_apart[index]);
      written_count = written_count + (INDEX_BITS+1)'(entry_written[index]);
    end
    held_total = (INDEX_BITS+2)'(apart_count) + (INDEX_BITS+2)'(written_count);
  end

  // The kept entries follow the counts in the same cycle, so that a fetch for the first entry
  // of a freeze already leaves them.
  always_comb begin
    if (held_total >= (INDEX_BITS+2)'(6))
      miss_kept = 2'd3;
    else if (held_total >= (INDEX_BITS+2)'(3))
      miss_kept = 2'(held_total - (INDEX_BITS+2)'(3));
    else
      miss_kept = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      apart_over <= 1'b0;
    else
      apart_over <= apart_count >= (INDEX_BITS+1)'(4);
  end

  // ROW EVENTS, aligned with row_event
  logic                alloc_seen;
  logic [3:0]          alloc_seen_bank;
  logic [WAY_BITS-1:0] alloc_seen_way;
  logic [ROW_BITS-1:0] alloc_seen_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_seen <= 1'b0;
    else
      alloc_seen <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    alloc_seen_bank <= alloc_bank;
    alloc_seen_way  <= alloc_way;
    alloc_seen_row  <= alloc_row;
  end

  // HOST WRITES
  // A write is done on the held sector in its slot cycle, from the ready register.
  logic [ENTRIES-1:0] write_hit;
  logic [255:0]       merged_data [ENTRIES];

  assign write_hit  = {ENTRIES{write_fire}} & write_match;
  assign write_held = |write_match;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        merged_data[index][byte_index*8 +: 8] = write_mask[byte_index] ? entry_data[index][byte_index*8 +: 8]
                                                                       : write_data[byte_index*8 +: 8];
      end
    end
  end

  // CAPTURE
  logic [ENTRIES-1:0] capture_hit;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      capture_hit[index] = capture_valid & entry_valid[index] & entry_live[index] & entry_requested[index]
                         & ~entry_held[index] & (entry_bank[index] == capture_bank)
                         & (entry_row[index] == capture_row) & (entry_sector[index] == capture_sector);
    end
  end

  // MOVE INTO THE WAY
  logic [ENTRIES-1:0] move_ready;
  logic [ENTRIES-1:0] move_pick;

  assign move_ready = entry_valid & entry_filled;

  always_comb begin
    move_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (move_ready[index]) begin
        move_pick = '0;
        move_pick[index] = 1'b1;
      end
    end
  end

  assign move_wanted = |move_ready;
  assign move_bank   = entry_bank[index_of(move_pick)];
  assign move_way    = entry_way[index_of(move_pick)];
  assign move_sector = entry_sector[index_of(move_pick)];
  assign move_data   = entry_data[index_of(move_pick)];

  // ENTRY STATE
  // Entries with data take their way from the allocation of their own row, whichever lookup made it.
  logic [ENTRIES-1:0] given_way;
  logic [ENTRIES-1:0] given_up;
  logic [ENTRIES-1:0] dropped;
  logic [ENTRIES-1:0] dropped_free;
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] waits_again;
  logic [ENTRIES-1:0] way_filled;

  // A row that waits again in the cycle that drops it, an ACT of that same row, stays live.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      given_way[index]   = entry_held[index] & ~entry_bound[index] & alloc_seen & (alloc_seen_bank == entry_bank[index])
                         & (alloc_seen_row == entry_row[index]);
      given_up[index]    = ~entry_held[index] & row_bound(row_event, entry_bank[index], entry_live[index]);
      dropped[index]     = row_dropped(row_event, entry_bank[index], entry_live[index], entry_closed[index]);
      closed[index]      = row_closed(row_event, entry_bank[index], entry_live[index]);
      waits_again[index] = entry_held[index] & ~entry_bound[index] & pend_valid & (pend_bank == entry_bank[index])
                         & (pend_row == entry_row[index]);
      way_filled[index]  = fill_done & entry_bound[index] & (|(head_ways & way_flag(entry_bank[index], entry_way[index])));
    end
  end

  // A dropped row keeps only the entries that a write changed, because the emulator still holds
  // the bytes of the others.
  assign dropped_free = dropped & ~(entry_held & (entry_dirty | write_hit | waits_again));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_live      <= '0;
      entry_bound     <= '0;
      entry_requested <= '0;
      entry_held      <= '0;
      entry_filled    <= '0;
      entry_dirty     <= '0;
      entry_closed    <= '0;
      entry_write_due <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate[index]) begin
          entry_valid[index]     <= 1'b1;
          entry_live[index]      <= 1'b1;
          entry_bound[index]     <= 1'b0;
          entry_requested[index] <= 1'b0;
          entry_held[index]      <= 1'b0;
          entry_filled[index]    <= 1'b0;
          entry_dirty[index]     <= 1'b0;
          entry_closed[index]    <= 1'b0;
          entry_write_due[index] <= new_write;
        end else if (dropped_free[index] || given_up[index] || (move_grant && move_pick[index])) begin
          entry_valid[index] <= 1'b0;
          entry_live[index]  <= 1'b0;
          entry_bound[index] <= 1'b0;
        end else begin
          if (given_way[index]) begin
            entry_live[index]  <= 1'b0;
            entry_bound[index] <= 1'b1;
          end else if (waits_again[index]) begin
            entry_live[index]   <= 1'b1;
            entry_closed[index] <= 1'b0;
          end else if (dropped[index]) begin
            entry_live[index]   <= 1'b0;
            entry_closed[index] <= 1'b0;
          end
          if (fetch_fire && entry_valid[index] && entry_live[index] && entry_bank[index] == fetch_bank)
            entry_requested[index] <= 1'b1;
          if (capture_hit[index])
            entry_held[index] <= 1'b1;
          if (way_filled[index])
            entry_filled[index] <= 1'b1;
          if (write_hit[index])
            entry_dirty[index] <= 1'b1;
          if (write_hit[index] || (write_seen[index] && entry_live[index]))
            entry_write_due[index] <= 1'b1;
          if (closed[index] && !waits_again[index])
            entry_closed[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (allocate[index]) begin
        entry_bank[index]   <= new_bank;
        entry_sector[index] <= new_sector;
      end
      if (given_way[index])
        entry_way[index] <= alloc_seen_way;
      if (fetch_fire && entry_valid[index] && entry_live[index] && !entry_requested[index] && entry_bank[index] == fetch_bank)
        entry_row[index] <= fetch_row;
    end
  end

  // SECTOR DATA
  for (genvar index = 0; index < ENTRIES; index++) begin : g_data
    logic data_clk;
    logic [255:0] data;

    lmm_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (capture_hit[index] | write_hit[index]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (capture_hit[index])
        data <= capture_data;
      else
        data <= merged_data[index];
    end

    assign entry_data[index] = data;
  end

  // STALL QUERY
  always_ff @(posedge clk) begin
    if (!rst_n)
      query_held <= 1'b0;
    else
      query_held <= |query_match;
  end

  // HOST READS
  // The data are taken three cycles after the probe, from the entry found then. A freed entry keeps
  // its data until a new fetch fills it, far later, so an entry moved meanwhile still reads right.
  logic [3:1]                 probe_hit;
  logic [3:1][INDEX_BITS-1:0] probe_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_hit <= '0;
    else
      probe_hit <= {probe_hit[2:1], read_probe & (|read_match)};
  end

  always_ff @(posedge clk) begin
    probe_index <= {probe_index[2:1], index_of(read_match)};
  end

  assign read_held      = probe_hit[3];
  assign read_held_data = entry_data[probe_index[3]];

  // DIRTY BIT OF A MOVED SECTOR
  always_ff @(posedge clk) begin
    if (!rst_n)
      dirty_set <= 1'b0;
    else
      dirty_set <= move_grant & (|(move_pick & entry_dirty));
  end

  always_ff @(posedge clk) begin
    if (move_grant) begin
      dirty_bank   <= move_bank;
      dirty_way    <= move_way;
      dirty_sector <= move_sector;
    end
  end

  // WAYS IN USE
  always_comb begin
    way_in_use = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_bound[index])
        way_in_use = way_in_use | way_flag(entry_bank[index], entry_way[index]);
    end
  end

endmodule
