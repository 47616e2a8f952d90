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
  output row_event_t                row_event,
  input  logic                      miss_ready,      // free miss entry and link up
  input  logic [BANKS*WAYS-1:0]     way_busy,        // fill or evict outstanding
  input  logic [BANKS*WAYS-1:0]     way_in_use,      // host access still to reach its macro
  input  logic                      fill_done,       // head fill completes, its way_busy clears
  input  logic [BANKS*WAYS-1:0]     head_ways,       // way of the head fill
  input  logic [BANKS*WAYS-1:0]     row_dirty,       // any sector dirty
  output logic                      alloc_valid,
  output logic [3:0]                alloc_bank,
  output logic [WAY_BITS-1:0]       alloc_way,
  output logic [ROW_BITS-1:0]       alloc_row,
  output logic [ROW_BITS-1:0]       alloc_victim_row,
  output logic                      alloc_victim_dirty,
  input  logic [BANKS-1:0]          fetch_wanted,    // a held sector waits for its row's data
  output logic                      fetch_valid,
  output logic [3:0]                fetch_bank,
  output logic [ROW_BITS-1:0]       fetch_row,
  input  logic                      apart_wanted,    // a dropped row with written held sectors
  input  logic [3:0]                apart_bank,
  input  logic [ROW_BITS-1:0]       apart_row,
  output logic [BANKS-1:0]          apart_ready,     // a way that a dropped row may take now
  input  logic [1:0]                miss_kept,       // miss entries kept for dropped rows
  input  logic                      apart_over,      // dropped rows may take the kept entries
  input  logic [ENTRY_BITS:0]       miss_free,       // free miss entries, at 2 ways
  output logic                      pend_valid,      // a row became its bank's waiting row, a cycle late
  output logic [3:0]                pend_bank,
  output logic [ROW_BITS-1:0]       pend_row,
  output logic                      hit_event,
  output logic                      miss_event
);

  localparam int AGE_BITS = (WAYS * (WAYS - 1)) / 2;

  // LRU AGE MATRIX
  // One bit per pair of ways (first < second), set while the first way is the older of the two.

  function automatic int pair_index(input int first, input int second);
    pair_index = first * WAYS - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  function automatic logic [WAYS-1:0][WAYS-1:0] older_than(input logic [AGE_BITS-1:0] age);
    older_than = '0;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        older_than[first][second] = age[pair_index(first, second)];
        older_than[second][first] = !age[pair_index(first, second)];
      end
    end
  endfunction

  function automatic logic [WAYS-1:0] oldest_free(input logic [AGE_BITS-1:0] age, input logic [WAYS-1:0] free);
    logic [WAYS-1:0][WAYS-1:0] older;
    older = older_than(age);
    for (int way = 0; way < WAYS; way++) begin
      oldest_free[way] = free[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other != way)
          oldest_free[way] = oldest_free[way] & (!free[other] | older[way][other]);
      end
    end
  endfunction

  function automatic logic [AGE_BITS-1:0] make_newest(input logic [AGE_BITS-1:0] age, input logic [WAYS-1:0] used);
    make_newest = age;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        if (used[first])
          make_newest[pair_index(first, second)] = 1'b0;
        else if (used[second])
          make_newest[pair_index(first, second)] = 1'b1;
      end
    end
  endfunction

  function automatic logic [WAY_BITS-1:0] way_number(input logic [WAYS-1:0] onehot);
    way_number = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (onehot[way])
        way_number = way_number | WAY_BITS'(way);
    end
  endfunction

  function automatic logic [WAYS-1:0] way_onehot(input logic [WAY_BITS-1:0] number);
    for (int way = 0; way < WAYS; way++)
      way_onehot[way] = (number == WAY_BITS'(way));
  endfunction

  function automatic logic [BANKS-1:0] bank_onehot(input logic [3:0] number);
    for (int bank = 0; bank < BANKS; bank++)
      bank_onehot[bank] = (number == 4'(bank));
  endfunction

  // STATE
  logic [BANKS-1:0][WAYS-1:0][ROW_BITS-1:0] tag;
  logic [BANKS-1:0][WAYS-1:0]               tag_valid;
  logic [BANKS-1:0][AGE_BITS-1:0]           age;
  logic [BANKS-1:0][ROW_BITS-1:0]           pending_row;
  logic [BANKS-1:0][WAY_BITS-1:0]           open_way_bank;
  logic [BANKS-1:0][WAY_BITS-1:0]           victim_way;      // oldest free way, one cycle ahead
  logic [BANKS-1:0]                         victim_found;
  logic [BANKS-1:0][WAYS-1:0]               busy_bank;
  logic [BANKS-1:0][WAYS-1:0]               head_bank_ways;
  logic [BANKS-1:0][WAYS-1:0]               in_use_bank;
  logic [BANKS-1:0][WAYS-1:0]               dirty_bank;

  assign open_way       = open_way_bank;
  assign busy_bank      = way_busy | way_in_use;
  assign head_bank_ways = head_ways;
  assign in_use_bank    = way_in_use;
  assign dirty_bank = row_dirty;

  // COMMAND DECODE
  logic             act1;
  logic             act2;
  logic             precharge;
  logic             access_ap;
  logic [BANKS-1:0] cmd_banks;
  logic [BANKS-1:0] cancel_banks;   // pending row dropped
  logic [BANKS-1:0] close_banks;    // resident row closed

  assign act1      = cmd_valid & (cmd_kind == CMD_ACT1);
  assign act2      = cmd_valid & (cmd_kind == CMD_ACT2);
  assign precharge = cmd_valid & (cmd_kind == CMD_PRE);
  assign access_ap = cmd_valid & cmd_ap & ((cmd_kind == CMD_RD) | (cmd_kind == CMD_WR) | (cmd_kind == CMD_MWR));
  assign cmd_banks = bank_onehot(cmd_bank);

  // An auto precharge closes a pending row to new accesses but leaves it waiting, because the
  // access that carries it is stalled on that row and can only finish once the retry lookup
  // gives it a way. PRE then finds the bank closed and leaves the row alone.
  assign cancel_banks = {BANKS{precharge}} & ({BANKS{cmd_ap}} | cmd_banks);
  assign close_banks  = cancel_banks | ({BANKS{access_ap}} & cmd_banks);

  // PRESELECTED TAGS
  // The copy follows every allocation in its bank, retries between ACT-1 and ACT-2 included, so the
  // ACT-2 compares current tags.
  logic [3:0]                    select_bank;
  logic [BANKS-1:0]              select_banks;
  logic [WAY_BITS-1:0]           select_victim;   // victim_way of the selected bank
  logic                          select_found;
  logic [WAYS-1:0][ROW_BITS-1:0] select_tag;
  logic [WAYS-1:0]               select_tag_valid;
  logic                          select_clk;
  logic                          select_enable;

  // RETRY CANDIDATE
  logic             retry_valid;
  logic [3:0]       retry_bank;
  logic [BANKS-1:0] retry_banks;    // also marks the last candidate while retry_valid is low
  logic             retry_ready;    // candidate still waiting, with a free way
  logic             retry_cancel;
  logic             retry_fire;
  logic [BANKS-1:0] row_waiting;    // pending register holds a row, open or closed by AP

  // MISS ENTRIES KEPT
  // At 2 ways ACT misses, retries and fetches leave the kept entries free for rows dropped with
  // written held sectors.
  logic miss_room;

  assign miss_room = miss_ready & ((miss_kept == 2'd0) | (miss_free > (ENTRY_BITS+1)'(miss_kept)));

  assign retry_ready  = |(retry_banks & row_waiting & victim_found);
  assign retry_cancel = |(cancel_banks & retry_banks);
  assign retry_fire   = retry_valid & retry_ready & !act2 & miss_room & !retry_cancel & !apart_fire;

  // DROPPED ROW LOOKUP
  // At 2 ways a row dropped with written held sectors is given a way of its own bank, without its
  // pending register, open row or waiting flag, in a cycle that no other lookup or fetch takes.
  // It goes ahead of retries and fetches, never beside an ACT, whose selected tags would need a
  // forward, and never beside a command of the row's own bank. It takes a kept miss entry only
  // once dropped rows hold four or more held sectors.
  logic                apart_fire;
  logic [BANKS-1:0]    apart_banks;
  logic [WAY_BITS-1:0] apart_way;
  logic [BANKS-1:0]    apart_wait;      // bank looked up in the cycle before
  logic                apart_room;
  logic                apart_bank_command;

  assign apart_room         = miss_ready & (apart_over | miss_room);
  assign apart_bank_command = cmd_valid & (cmd_bank == apart_bank);
  assign apart_fire         = apart_wanted & apart_ready[apart_bank] & apart_room & !act1 & !act2 & !apart_bank_command
                            & !apart_wait[apart_bank];
  assign apart_banks        = {BANKS{apart_fire}} & bank_onehot(apart_bank);

  // BANK LOOKUP
  logic [WAYS-1:0]     hit_ways;
  logic                hit;
  logic [WAY_BITS-1:0] act2_victim;
  logic                act2_room;
  logic [WAY_BITS-1:0] retry_victim;
  logic                alloc_try;     // a miss in this lookup allocates
  logic [WAYS-1:0]     alloc_ways;
  logic [WAYS-1:0]     write_ways;
  logic [WAYS-1:0]     used_ways;
  logic [BANKS-1:0]    lookup_banks;
  logic [BANKS-1:0]    alloc_banks;
  logic                lookup_resident;
  logic [WAY_BITS-1:0] lookup_way;

  always_comb begin
    for (int way = 0; way < WAYS; way++)
      hit_ways[way] = select_tag_valid[way] & (select_tag[way] == cmd_row);
  end

  // Muxes by the retry bank are AND-OR on its one-hot register, which is faster than a binary select
  logic [ROW_BITS-1:0] retry_row;

  always_comb begin
    retry_victim = '0;
    retry_row    = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (retry_banks[bank]) begin
        retry_victim = retry_victim | victim_way[bank];
        retry_row    = retry_row | pending_row[bank];
      end
    end
  end

  assign hit         = |hit_ways;
  assign act2_victim = select_victim;
  assign act2_room   = miss_room & select_found;

  assign alloc_try   = (act2 & act2_room) | retry_fire | apart_fire;
  assign alloc_valid = alloc_try & !(act2 & hit);
  assign alloc_bank  = act2 ? select_bank : (apart_fire ? apart_bank : retry_bank);
  assign alloc_way   = act2 ? act2_victim : (apart_fire ? apart_way : retry_victim);
  assign alloc_row   = act2 ? cmd_row : (apart_fire ? apart_row : retry_row);
  assign alloc_ways  = way_onehot(alloc_way);
  assign alloc_banks = act2 ? select_banks : (apart_fire ? apart_banks : retry_banks);
  assign write_ways  = {WAYS{alloc_valid}} & alloc_ways;
  assign used_ways   = ({WAYS{act2}} & hit_ways) | write_ways;

  // A dropped row's lookup changes the tags, LRU and select copy of its bank, never its open row
  logic [BANKS-1:0] row_lookup_banks;

  assign row_lookup_banks = ({BANKS{act2}} & select_banks) | ({BANKS{retry_fire}} & retry_banks);
  assign lookup_banks     = row_lookup_banks | apart_banks;
  assign lookup_resident = (act2 & hit) | alloc_valid;
  assign lookup_way      = (act2 & hit) ? way_number(hit_ways) : alloc_way;

  // VICTIM DATA
  logic [ROW_BITS-1:0] victim_tag;
  logic                victim_tag_valid;

  always_comb begin
    victim_tag         = '0;
    victim_tag_valid   = 1'b0;
    alloc_victim_dirty = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (act2 & alloc_ways[way]) begin
        victim_tag       = victim_tag | select_tag[way];
        victim_tag_valid = victim_tag_valid | select_tag_valid[way];
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!act2 & (apart_fire ? apart_banks[bank] : retry_banks[bank]) & alloc_ways[way]) begin
          victim_tag       = victim_tag | tag[bank][way];
          victim_tag_valid = victim_tag_valid | tag_valid[bank][way];
        end
        if (alloc_banks[bank] & alloc_ways[way])
          alloc_victim_dirty = alloc_victim_dirty | dirty_bank[bank][way];
      end
    end
  end

  assign alloc_victim_row = {ROW_BITS{victim_tag_valid}} & victim_tag;

  // TAG WRITE
  // Tag banks are written in the cycle after the allocation, from registers, to keep the compare
  // result off the enables of a thousand flops. Only the copy, the open rows and the LRU take it at once.
  logic                write_valid;
  logic [BANKS-1:0]    write_banks;
  logic [WAYS-1:0]     write_ways_q;
  logic [ROW_BITS-1:0] write_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    write_banks  <= alloc_banks;
    write_ways_q <= alloc_ways;
    write_row    <= alloc_row;
  end

  // TAG BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                          tag_clk;
    logic                          lookup_clk;
    logic [WAYS-1:0][ROW_BITS-1:0] bank_tag;
    logic [WAYS-1:0]               bank_tag_valid;
    logic [AGE_BITS-1:0]           bank_age;
    logic [ROW_BITS-1:0]           bank_pending_row;

    lmm_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (!rst_n | (write_valid & write_banks[bank])),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!rst_n)
        bank_tag_valid <= '0;
      else
        bank_tag_valid <= bank_tag_valid | write_ways_q;
    end

    always_ff @(posedge tag_clk) begin
      for (int way = 0; way < WAYS; way++) begin
        if (write_ways_q[way])
          bank_tag[way] <= write_row;
      end
    end

    // Enabled for every lookup of the bank, hit or miss, so the compare stays off the gate enable
    lmm_clock_gate u_lookup_gate (
      .clk       (clk),
      .enable    (!rst_n | lookup_banks[bank]),
      .scan_en   (scan_en),
      .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      if (!rst_n)
        bank_age <= '1;
      else
        bank_age <= make_newest(bank_age, used_ways);
    end

    always_ff @(posedge lookup_clk) begin
      if (act2)
        bank_pending_row <= cmd_row;
    end

    assign tag[bank]         = bank_tag;
    assign tag_valid[bank]   = bank_tag_valid;
    assign age[bank]         = bank_age;
    assign pending_row[bank] = bank_pending_row;
  end

  // SELECT COPY
  // A tag written in the cycle before an ACT-1 is still in the write registers, and a retry of the
  // same bank in the ACT-1 cycle has not reached them yet, so both are forwarded into the copy.
  logic [WAYS-1:0] forward_ways;
  logic [WAYS-1:0] retry_forward_ways;

  assign select_enable      = !rst_n | act1 | (|(lookup_banks & select_banks));
  assign forward_ways       = {WAYS{write_valid & (|(write_banks & cmd_banks))}} & write_ways_q;
  assign retry_forward_ways = {WAYS{retry_fire & (|(retry_banks & cmd_banks))}} & way_onehot(retry_victim);

  lmm_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_enable),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_tag_valid <= '0;
    end else if (act1) begin
      select_tag_valid <= tag_valid[cmd_bank] | forward_ways | retry_forward_ways;
      for (int way = 0; way < WAYS; way++) begin
        if (retry_forward_ways[way])
          select_tag[way] <= retry_row;
        else if (forward_ways[way])
          select_tag[way] <= write_row;
        else
          select_tag[way] <= tag[cmd_bank][way];
      end
    end else begin
      select_tag_valid <= select_tag_valid | write_ways;
      for (int way = 0; way < WAYS; way++) begin
        if (write_ways[way])
          select_tag[way] <= alloc_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_bank  <= '0;
      select_banks <= BANKS'(1);
    end else if (act1) begin
      select_bank  <= cmd_bank;
      select_banks <= cmd_banks;
    end
  end

  // OPEN ROWS
  // A row that was closed by AP while it waited stays closed when the retry lookup allocates it.
  logic [BANKS-1:0]               resident_next;
  logic [BANKS-1:0]               pending_next;
  logic [BANKS-1:0]               waiting_next;
  logic [BANKS-1:0]               still_open;
  logic [BANKS-1:0][WAY_BITS-1:0] way_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      still_open[bank]    = open_pending[bank] & !close_banks[bank];
      resident_next[bank] = open_resident[bank] & !close_banks[bank];
      pending_next[bank]  = still_open[bank];
      waiting_next[bank]  = row_waiting[bank] & !(cancel_banks[bank] & open_pending[bank]);
      way_next[bank]      = open_way_bank[bank];
      if (row_lookup_banks[bank]) begin
        waiting_next[bank]  = !lookup_resident;
        resident_next[bank] = lookup_resident & (act2 | still_open[bank]);
        pending_next[bank]  = !lookup_resident;
        way_next[bank]      = lookup_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_resident <= '0;
      open_pending  <= '0;
      row_waiting   <= '0;
      open_way_bank <= '0;
    end else begin
      open_resident <= resident_next;
      open_pending  <= pending_next;
      row_waiting   <= waiting_next;
      open_way_bank <= way_next;
    end
  end

  // ROW EVENTS
  // Accesses that wait on a pending row learn here whether it got a way or was dropped. Every
  // ACT-2 drops the row that waited in its bank, whatever the lookup finds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_event.bind_valid <= 1'b0;
      row_event.drop_open  <= 1'b0;
      row_event.drop_every <= 1'b0;
      row_event.close      <= 1'b0;
    end else begin
      row_event.bind_valid <= retry_fire;
      row_event.drop_open  <= precharge;
      row_event.drop_every <= act2;
      row_event.close      <= access_ap;
    end
  end

  always_ff @(posedge clk) begin
    row_event.bind_bank <= alloc_bank;
    row_event.bind_way  <= alloc_way;
    row_event.drop_all  <= cmd_ap;
    row_event.bank      <= act2 ? select_bank : cmd_bank;
  end

  // VICTIM PRECOMPUTE
  // Fills, evicts and host accesses still to reach their macro pin a way here. The open row's
  // pin can be left out because the only lookups that could pick that way, of the same bank,
  // close the row first.
  // The way offered to this cycle's lookup stays masked until its way_busy rises. After a hit the
  // bank has no lookup in the next cycle, so the mask needs no compare result.
  // A fill that completes in this cycle frees its way for the next lookup, such as the retry that
  // its miss-queue entry lets go. fill_done arrives late through the slot arbiter, so the head
  // bank's victim is made both ways and fill_done only selects.
  logic [BANKS-1:0][WAYS-1:0]     free_ways;
  logic [BANKS-1:0][WAYS-1:0]     filled_free_ways;
  logic [BANKS-1:0][WAY_BITS-1:0] kept_victim;
  logic [BANKS-1:0][WAY_BITS-1:0] filled_victim;
  logic [BANKS-1:0]               kept_found;
  logic [BANKS-1:0]               filled_found;
  logic [BANKS-1:0]               head_banks;
  logic [BANKS-1:0][WAY_BITS-1:0] victim_way_next;
  logic [BANKS-1:0]               found_next;
  logic [BANKS-1:0]               select_banks_next;
  logic [WAY_BITS-1:0]            select_kept_victim;
  logic [WAY_BITS-1:0]            select_filled_victim;
  logic                           select_filled;
  logic [WAY_BITS-1:0]            select_victim_next;
  logic                           select_found_next;

  always_comb begin
    select_kept_victim   = '0;
    select_filled_victim = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      free_ways[bank]        = ~busy_bank[bank] & ~({WAYS{alloc_try & alloc_banks[bank]}} & alloc_ways);
      filled_free_ways[bank] = ~((busy_bank[bank] & ~head_bank_ways[bank]) | in_use_bank[bank]) & ~({WAYS{alloc_try & alloc_banks[bank]}} & alloc_ways);
      kept_victim[bank]      = way_number(oldest_free(age[bank], free_ways[bank]));
      filled_victim[bank]    = way_number(oldest_free(age[bank], filled_free_ways[bank]));
      head_banks[bank]       = |head_bank_ways[bank];
      kept_found[bank]       = |free_ways[bank];
      filled_found[bank]     = (|filled_free_ways[bank]) & head_banks[bank];
      victim_way_next[bank]  = (fill_done & head_banks[bank]) ? filled_victim[bank] : kept_victim[bank];
      found_next[bank]       = kept_found[bank] | (fill_done & filled_found[bank]);
      if (select_banks_next[bank]) begin
        select_kept_victim   = select_kept_victim | kept_victim[bank];
        select_filled_victim = select_filled_victim | filled_victim[bank];
      end
    end
  end

  assign select_filled      = fill_done & (|(head_banks & select_banks_next));
  assign select_victim_next = select_filled ? select_filled_victim : select_kept_victim;
  assign select_found_next  = (|(kept_found & select_banks_next)) | (fill_done & (|(filled_found & select_banks_next)));

  // The selected bank's victim has registers of its own, to keep a bank mux off the lookup cycle
  assign select_banks_next = act1 ? cmd_banks : select_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_found <= '0;
      select_found <= 1'b0;
    end else begin
      victim_found <= found_next;
      select_found <= select_found_next;
    end
  end

  always_ff @(posedge clk) begin
    victim_way    <= victim_way_next;
    select_victim <= select_victim_next;
  end

  // RETRY ARBITER
  // Chooses the next cycle's candidate from registered state alone, round robin after the current
  // candidate, which is left out whether or not it fires. The candidate is checked again against the
  // live state in the cycle it fires, so the arbiter stays off the command decode.
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] eligible_above;
  logic [BANKS-1:0] above;
  logic [BANKS-1:0] below;
  logic [BANKS-1:0] first_above;
  logic [BANKS-1:0] first_any;
  logic [BANKS-1:0] pick;
  logic [3:0]       pick_bank;

  assign eligible       = row_waiting & victim_found & ~({BANKS{retry_valid}} & retry_banks);
  assign eligible_above = eligible & above;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      below             = (BANKS'(1) << bank) - BANKS'(1);
      above[bank]       = |(retry_banks & below);
      first_above[bank] = eligible_above[bank] & !(|(eligible_above & below));
      first_any[bank]   = eligible[bank] & !(|(eligible & below));
    end
  end

  assign pick = (|eligible_above) ? first_above : first_any;

  always_comb begin
    pick_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pick[bank])
        pick_bank = pick_bank | 4'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_bank  <= '0;
      retry_banks <= '0;
    end else begin
      retry_valid <= |eligible;
      if (|eligible) begin
        retry_bank  <= pick_bank;
        retry_banks <= pick;
      end
    end
  end

  // FETCH WITHOUT A WAY
  // A waiting row whose bank has no way to give is fetched for its held sectors, in a cycle with no
  // lookup, so the miss queue takes one entry a cycle.
  logic [BANKS-1:0] fetch_banks;
  logic [BANKS-1:0] fetch_first;

  assign fetch_banks = fetch_wanted & row_waiting & ~victim_found;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      fetch_first[bank] = fetch_banks[bank] & !(|(fetch_banks & ((BANKS'(1) << bank) - BANKS'(1))));
  end

  always_comb begin
    fetch_bank = '0;
    fetch_row  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fetch_first[bank]) begin
        fetch_bank = fetch_bank | 4'(bank);
        fetch_row  = fetch_row | pending_row[bank];
      end
    end
  end

  assign fetch_valid = (|fetch_banks) & miss_room & !act2 & !retry_fire & !apart_fire;

  // WAYS FOR DROPPED ROWS
  // A way that held the bank's open row in this cycle or the two before is left out, because an
  // access to that row may have been sent and not yet be among the pinned ways. With that, a
  // dropped row takes a way that no access can still reach, and the open row keeps its own.
  if (WAYS == 2) begin : g_apart
    logic [BANKS-1:0][WAYS-1:0]     open_ways;
    logic [BANKS-1:0][WAYS-1:0]     open_ways_delay1;
    logic [BANKS-1:0][WAYS-1:0]     open_ways_delay2;
    logic [BANKS-1:0][WAYS-1:0]     apart_free;
    logic [BANKS-1:0][WAY_BITS-1:0] apart_victim;
    logic [BANKS-1:0][WAY_BITS-1:0] apart_victim_next;
    logic [BANKS-1:0]               apart_ready_next;
    logic [BANKS-1:0]               lookup_banks_delay;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        open_ways[bank]         = {WAYS{open_resident[bank]}} & way_onehot(open_way_bank[bank]);
        apart_free[bank]        = free_ways[bank] & ~open_ways[bank] & ~open_ways_delay1[bank] & ~open_ways_delay2[bank];
        apart_victim_next[bank] = way_number(oldest_free(age[bank], apart_free[bank]));
        apart_ready_next[bank]  = |apart_free[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_ways_delay1   <= '0;
        open_ways_delay2   <= '0;
        apart_ready        <= '0;
        lookup_banks_delay <= '0;
      end else begin
        open_ways_delay1   <= open_ways;
        open_ways_delay2   <= open_ways_delay1;
        apart_ready        <= apart_ready_next;
        lookup_banks_delay <= lookup_banks;
      end
    end

    always_ff @(posedge clk) begin
      apart_victim <= apart_victim_next;
    end

    // apart_ready and the held entries are a cycle behind a lookup, so a bank looked up in the
    // cycle before waits one more: its ACT may have just opened a way or taken the dropped row
    // back, and a dropped row just given a way is still offered.
    assign apart_wait = lookup_banks_delay;
    assign apart_way  = apart_victim[apart_bank];

    always_ff @(posedge clk) begin
      if (!rst_n)
        pend_valid <= 1'b0;
      else
        pend_valid <= act2 & !lookup_resident;
    end

    always_ff @(posedge clk) begin
      pend_bank <= select_bank;
      pend_row  <= cmd_row;
    end
  end else begin : g_no_apart
    assign apart_way   = '0;
    assign apart_ready = '0;
    assign apart_wait  = '0;
    assign pend_valid  = 1'b0;
    assign pend_bank   = '0;
    assign pend_row    = '0;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event  <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      hit_event  <= act2 & hit;
      miss_event <= act2 & !hit;
    end
  end

endmodule
