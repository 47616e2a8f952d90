// Four-entry miss queue that issues frames in miss order and retires fills in the same order.
module lmm_miss_queue
  import lmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_run,
  input  logic                  core_down,
  input  logic                  alloc_valid,
  input  logic [3:0]            alloc_bank,
  input  logic [WAY_BITS-1:0]   alloc_way,
  input  logic [ROW_BITS-1:0]   alloc_row,
  input  logic [ROW_BITS-1:0]   alloc_victim_row,
  input  logic                  alloc_victim_dirty,
  input  logic                  fetch_valid,      // a waiting row fetched without a way
  input  logic [3:0]            fetch_bank,
  input  logic [ROW_BITS-1:0]   fetch_row,
  output logic                  miss_ready,
  output logic [ENTRY_BITS:0]   miss_free,        // free entries, at 2 ways
  output logic [BANKS*WAYS-1:0] way_busy,
  output logic [BANKS*WAYS-1:0] head_ways,        // way of the head miss, freed by fill_done
  output logic                  desc_push,
  output logic                  desc_evict,
  output logic [3:0]            desc_bank,
  output logic [ROW_BITS-1:0]   desc_row,
  input  logic                  desc_space,
  input  logic [1:0]            desc_slot,
  input  logic                  desc_release,
  input  logic [1:0]            desc_release_slot,
  output logic                  readout_start,
  output logic [3:0]            readout_bank,
  output logic [WAY_BITS-1:0]   readout_way,
  input  logic                  readout_busy,
  output logic                  head_ready,
  output logic [3:0]            head_bank,
  output logic [WAY_BITS-1:0]   head_way,
  output logic                  head_fetch,
  output logic [ROW_BITS-1:0]   head_row,
  input  logic                  fill_done,
  output logic                  fill_event,
  output logic                  evict_event
);

  // ENTRIES
  logic [3:0]              entry_bank       [MISS_ENTRIES];
  logic [WAY_BITS-1:0]     entry_way        [MISS_ENTRIES];
  logic [ROW_BITS-1:0]     entry_row        [MISS_ENTRIES];
  logic [ROW_BITS-1:0]     entry_victim_row [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] entry_fetch;
  logic [MISS_ENTRIES-1:0] entry_load;
  logic [MISS_ENTRIES-1:0] evict_done;      // victim clean, or a frame after its EVICT seen accepted
  logic [MISS_ENTRIES-1:0] request_done;    // FILL_REQ seen accepted since the link came up

  logic [ENTRY_BITS:0]     tail;
  logic [ENTRY_BITS:0]     head;
  logic [ENTRY_BITS:0]     issue;
  logic [ENTRY_BITS:0]     count;
  logic [ENTRY_BITS:0]     count_kept;
  logic [ENTRY_BITS-1:0]   tail_entry;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [ENTRY_BITS-1:0]   issue_entry;
  logic                    readout_wait;    // EVICT descriptor out, data being read

  // DESCRIPTOR SLOTS, core copy
  logic [3:0]              slot_evict;
  logic [ENTRY_BITS-1:0]   slot_entry [4];

  assign tail_entry  = tail[ENTRY_BITS-1:0];
  assign head_entry  = head[ENTRY_BITS-1:0];
  assign issue_entry = issue[ENTRY_BITS-1:0];
  assign count       = tail - head;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic                entry_clk;
    logic [3:0]          bank;
    logic [WAY_BITS-1:0] way;
    logic [ROW_BITS-1:0] row;
    logic [ROW_BITS-1:0] victim_row;
    logic                fetch;

    assign entry_load[e] = (alloc_valid || fetch_valid) && (tail_entry == ENTRY_BITS'(e));

    lmm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // A fetch never meets an allocation in one cycle
    always_ff @(posedge entry_clk) begin
      bank       <= fetch_valid ? fetch_bank : alloc_bank;
      way        <= alloc_way;
      row        <= fetch_valid ? fetch_row : alloc_row;
      victim_row <= alloc_victim_row;
    end

    if (WAYS == 2) begin : g_fetch
      always_ff @(posedge entry_clk) begin
        fetch <= fetch_valid;
      end
    end else begin : g_no_fetch
      assign fetch = 1'b0;
    end

    assign entry_bank[e]       = bank;
    assign entry_way[e]        = way;
    assign entry_row[e]        = row;
    assign entry_victim_row[e] = victim_row;
    assign entry_fetch[e]      = fetch;
  end

  // ALLOCATION AND RETIREMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (alloc_valid || fetch_valid) begin
        tail <= tail + 1'b1;
      end
      if (fill_done) begin
        head <= head + 1'b1;
      end
    end
  end

  // Both outcomes are ready before the late allocation pulse selects one.
  assign count_kept = count - {{ENTRY_BITS{1'b0}}, fill_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready <= 1'b0;
    end else if (alloc_valid || fetch_valid) begin
      miss_ready <= core_run && (count_kept < (ENTRY_BITS+1)'(MISS_ENTRIES - 1));
    end else begin
      miss_ready <= core_run && (count_kept < (ENTRY_BITS+1)'(MISS_ENTRIES));
    end
  end

  // Counted like miss_ready, so that it is nonzero exactly when miss_ready is high
  if (WAYS == 2) begin : g_free
    always_ff @(posedge clk) begin
      if (!rst_n || !core_run)
        miss_free <= '0;
      else if (alloc_valid || fetch_valid)
        miss_free <= (ENTRY_BITS+1)'(MISS_ENTRIES - 1) - count_kept;
      else
        miss_free <= (ENTRY_BITS+1)'(MISS_ENTRIES) - count_kept;
    end
  end else begin : g_no_free
    assign miss_free = '0;
  end

  // BUSY WAYS
  logic [BANKS*WAYS-1:0] busy_set;
  logic [BANKS*WAYS-1:0] busy_clear;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        busy_set[b*WAYS+w]  = alloc_valid && (alloc_bank == 4'(b)) && (alloc_way == WAY_BITS'(w));
        head_ways[b*WAYS+w] = (head_bank == 4'(b)) && (head_way == WAY_BITS'(w)) && !head_fetch;
      end
    end
  end

  assign busy_clear = {BANKS*WAYS{fill_done}} & head_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_busy <= '0;
    end else begin
      way_busy <= (way_busy & ~busy_clear) | busy_set;
    end
  end

  // FRAME ISSUE
  // A dirty victim gets its EVICT descriptor and read-out first, and the
  // FILL_REQ descriptor follows once every evict beat is in the FIFO.
  always_comb begin
    desc_push     = 1'b0;
    desc_evict    = 1'b0;
    readout_start = 1'b0;
    if (core_run && desc_space) begin
      if (readout_wait) begin
        desc_push = !readout_busy;
      end else if (issue != tail) begin
        desc_push     = 1'b1;
        desc_evict    = !evict_done[issue_entry];
        readout_start = !evict_done[issue_entry];
      end
    end
  end

  assign desc_bank    = entry_bank[issue_entry];
  assign desc_row     = desc_evict ? entry_victim_row[issue_entry] : entry_row[issue_entry];
  assign readout_bank = entry_bank[issue_entry];
  assign readout_way  = entry_way[issue_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue        <= '0;
      readout_wait <= 1'b0;
    end else if (core_down) begin
      issue        <= head;
      readout_wait <= 1'b0;
    end else if (desc_push) begin
      if (desc_evict) begin
        readout_wait <= 1'b1;
      end else begin
        issue        <= issue + 1'b1;
        readout_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      slot_evict[desc_slot] <= desc_evict;
      slot_entry[desc_slot] <= issue_entry;
    end
  end

  // FRAME RELEASE AND REPLAY MARKING
  // An EVICT counts as delivered only once the FILL_REQ behind it is seen
  // accepted. A link reset that asserts on the edge of an EVICT's last beat
  // can leave the two ends disagreeing about that beat, so the EVICT is sent
  // again. The way still holds the victim then, because fill data are
  // written only after the FILL_REQ is seen accepted.
  // A link that went down leaves every queued miss without an accepted
  // FILL_REQ, so all of them are requested again from the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_done   <= '0;
      request_done <= '0;
      evict_event  <= 1'b0;
    end else begin
      evict_event <= desc_release && slot_evict[desc_release_slot];
      if (desc_release && !slot_evict[desc_release_slot]) begin
        evict_done[slot_entry[desc_release_slot]]   <= 1'b1;
        request_done[slot_entry[desc_release_slot]] <= 1'b1;
      end
      if (core_down) begin
        request_done <= '0;
      end
      if (alloc_valid || fetch_valid) begin
        evict_done[tail_entry]   <= fetch_valid || !alloc_victim_dirty;
        request_done[tail_entry] <= 1'b0;
      end
    end
  end

  // FILL ORDER
  assign head_ready = (count != '0) && request_done[head_entry];
  assign head_bank  = entry_bank[head_entry];
  assign head_way   = entry_way[head_entry];
  assign head_fetch = entry_fetch[head_entry];
  assign head_row   = entry_row[head_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_event <= 1'b0;
    end else begin
      fill_event <= fill_done;
    end
  end

endmodule
