-- SIZES

const
  ENTRIES: 2;                  -- miss queue
  WAYS: 2;
  ROWS: 3;
  SECTORS: 2;
  BEATS: 4;                    -- two beats per sector
  QUEUE_DEPTH: 2;              -- each clock-crossing FIFO, descriptors and beats together
  SEQUENCES: 4;                -- sequence number modulus
  OUTSTANDING_MAX: 3;          -- FILL_REQs the link side lets be unanswered

type
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  WayIndex: scalarset(WAYS);
  RowValue: scalarset(ROWS);
  SectorIndex: 0..SECTORS-1;
  BeatIndex: 0..BEATS-1;
  BeatCount: 0..BEATS;
  QueueCount: 0..QUEUE_DEPTH;
  Sequence: 0..SEQUENCES-1;
  OutstandingCount: 0..OUTSTANDING_MAX;
  Version: 0..1;

  Opcode: enum { FILL_REQ, EVICT, FILL_DATA, ABORT };
  BeatKind: enum { HEADER, DATA, PAD };

  Datum: record
    row: RowValue;
    version: Version;
  end;

  -- one 128-bit beat; stale is bookkeeping only and has no wire
  Beat: record
    kind: BeatKind;
    opcode: Opcode;
    sequence: Sequence;
    row: RowValue;
    datum: Datum;
    index: BeatIndex;
    stale: boolean;
  end;

  Queue: record
    items: array [0..QUEUE_DEPTH-1] of Beat;
    count: QueueCount;
  end;

  Way: record
    tag: RowValue;
    valid: array [SectorIndex] of boolean;
    dirty: array [SectorIndex] of boolean;
    data: array [SectorIndex] of Datum;
  end;

  TransmitStage: enum { NOT_SENT, EVICT_BEATS, REQUEST_NEXT, REQUEST_SENT };

  Entry: record
    way: WayIndex;
    row: RowValue;
    victim: RowValue;
    evict_pending: boolean;
    fill_started: boolean;
    stage: TransmitStage;
  end;

  TransmitState: enum { TX_IDLE, TX_DATA, TX_ABORT };
  ReceiveState: enum { RX_HEADER, RX_ACCEPT, RX_DROP };

  Request: record
    sequence: Sequence;
    row: RowValue;
    stale: boolean;
  end;

var
  -- CORE DOMAIN
  core_reset: boolean;
  core_up: boolean;
  core_reset_pending: boolean;           -- until the core runs after the link side is done with it
  link_up_seen: boolean;
  ways: array [WayIndex] of Way;
  entries: array [EntryIndex] of Entry;   -- miss order, oldest first
  entry_count: EntryCount;
  readout_beat: BeatIndex;
  fill_beat: BeatIndex;

  -- CLOCK CROSSING FIFOS
  tx_queue: Queue;
  rx_queue: Queue;

  -- LINK DOMAIN
  link_reset: boolean;
  link_up: boolean;
  core_up_seen: boolean;
  reset_flag_checked: boolean;
  next_sequence: Sequence;
  oldest_sequence: Sequence;
  outstanding: OutstandingCount;
  stale_outstanding: OutstandingCount;
  tx_state: TransmitState;
  tx_beats_left: BeatCount;
  tx_cut: boolean;
  rx_state: ReceiveState;
  rx_beats_left: BeatCount;

  -- EMULATOR END
  emulator_memory: array [RowValue] of array [SectorIndex] of Version;
  emulator_taking_evict: boolean;
  evict_row: RowValue;
  evict_beats: BeatCount;
  evict_data: array [SectorIndex] of Version;
  evict_padded: boolean;
  evict_stale: boolean;        -- sent before the last core reset
  evict_held: boolean;
  requests: array [0..OUTSTANDING_MAX-1] of Request;
  request_count: 0..OUTSTANDING_MAX;
  answering: boolean;
  answer_beat: BeatIndex;

  -- REFERENCE
  golden: array [RowValue] of array [SectorIndex] of Version;
  resets_stopped: boolean;

-- QUEUE HELPERS

procedure push(var queue: Queue; beat: Beat);
begin
  assert queue.count < QUEUE_DEPTH "push into a full FIFO";
  queue.items[queue.count] := beat;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: Queue);
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue.items[i] := queue.items[i+1];
  end;
  undefine queue.items[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
  if queue.count = 0 then
    undefine queue.items;
  end;
end;

procedure flush(var queue: Queue);
begin
  undefine queue.items;
  queue.count := 0;
end;

function header(opcode: Opcode): Beat;
var beat: Beat;
begin
  undefine beat;
  beat.kind := HEADER;
  beat.opcode := opcode;
  beat.stale := false;
  return beat;
end;

function way_pinned(way: WayIndex): boolean;
begin
  for e: EntryIndex do
    if e < entry_count & entries[e].way = way then
      return true;
    end;
  end;
  return false;
end;

function row_resident(row: RowValue): boolean;
begin
  for w: WayIndex do
    if !isundefined(ways[w].tag) & ways[w].tag = row then
      return true;
    end;
  end;
  return false;
end;

function way_dirty(way: WayIndex): boolean;
begin
  for s: SectorIndex do
    if ways[way].dirty[s] then
      return true;
    end;
  end;
  return false;
end;

-- GHOST MARKING ON CORE RESET

procedure mark_stale(var beat: Beat);
begin
  if !isundefined(beat.kind) & beat.kind = HEADER then
    beat.stale := true;
  end;
end;

procedure mark_all_stale();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < tx_queue.count then
      mark_stale(tx_queue.items[i]);
    end;
    if i < rx_queue.count then
      mark_stale(rx_queue.items[i]);
    end;
  end;
  for i: 0..OUTSTANDING_MAX-1 do
    if i < request_count then
      requests[i].stale := true;
    end;
  end;
  if evict_held | emulator_taking_evict then
    evict_stale := true;
  end;
end;

-- RESET STATES

procedure clear_core();
begin
  for w: WayIndex do
    undefine ways[w].tag;
    undefine ways[w].data;
    for s: SectorIndex do
      ways[w].valid[s] := false;
      ways[w].dirty[s] := false;
    end;
  end;
  undefine entries;
  entry_count := 0;
  undefine readout_beat;
  undefine fill_beat;
  core_up := false;
  link_up_seen := false;
end;

procedure clear_link();
begin
  link_up := false;
  core_up_seen := false;
  reset_flag_checked := false;
  next_sequence := 0;
  oldest_sequence := 0;
  outstanding := 0;
  stale_outstanding := 0;
  tx_state := TX_IDLE;
  undefine tx_beats_left;
  tx_cut := false;
  rx_state := RX_HEADER;
  undefine rx_beats_left;
end;

procedure drop_held_evict();
begin
  evict_held := false;
  evict_padded := false;
  undefine evict_stale;
  undefine evict_row;
  undefine evict_data;
end;

-- A complete EVICT stays held through rst_link_n, and only a part-received one is lost.
procedure clear_emulator();
begin
  if emulator_taking_evict then
    drop_held_evict();
  end;
  emulator_taking_evict := false;
  undefine evict_beats;
  undefine requests;
  request_count := 0;
  answering := false;
  undefine answer_beat;
end;

startstate "power up"
begin
  clear_core();
  core_reset := false;
  core_up := true;
  core_reset_pending := false;
  flush(tx_queue);
  flush(rx_queue);
  clear_link();
  reset_flag_checked := true;
  link_reset := false;
  emulator_taking_evict := false;
  drop_held_evict();
  clear_emulator();
  for r: RowValue do
    for s: SectorIndex do
      emulator_memory[r][s] := 0;
      golden[r][s] := 0;
    end;
  end;
  resets_stopped := false;
end;

-- HOST SIDE OF THE CORE

ruleset row: RowValue; way: WayIndex do
  rule "miss allocates a way"
    !core_reset & entry_count < ENTRIES & !row_resident(row) & !way_pinned(way)
  ==>
  var entry: Entry;
  begin
    undefine entry;
    entry.way := way;
    entry.row := row;
    entry.evict_pending := way_dirty(way);
    if entry.evict_pending then
      entry.victim := ways[way].tag;
    end;
    entry.fill_started := false;
    entry.stage := NOT_SENT;
    entries[entry_count] := entry;
    entry_count := entry_count + 1;

    -- the victim's data stay in the way until fill beats arrive
    ways[way].tag := row;
    for s: SectorIndex do
      ways[way].valid[s] := false;
      ways[way].dirty[s] := false;
    end;
  end;
end;

-- Writes go to sector 0 only, which fills first, so a write can land while the rest of the row is in flight.
ruleset way: WayIndex; sector: 0..0 do
  rule "host writes a valid sector"
    !core_reset & !isundefined(ways[way].tag) & ways[way].valid[sector]
    & !(ways[way].dirty[sector] & ways[way].data[sector].version = 1)
  ==>
  begin
    ways[way].data[sector].version := 1;
    ways[way].dirty[sector] := true;
    golden[ways[way].tag][sector] := 1;
  end;
end;

-- CORE SIDE OF THE LINK

rule "core pushes the next frame piece"
  !core_reset & link_up_seen & tx_queue.count < QUEUE_DEPTH
  & exists e: EntryIndex do e < entry_count & entries[e].stage != REQUEST_SENT endexists
==>
var e: EntryIndex;
var beat: Beat;
var done: boolean;
begin
  done := false;
  for i: EntryIndex do
    if !done & i < entry_count & entries[i].stage != REQUEST_SENT then
      e := i;
      done := true;
    end;
  end;

  switch entries[e].stage
  case NOT_SENT:
    if entries[e].evict_pending then
      beat := header(EVICT);
      beat.row := entries[e].victim;
      push(tx_queue, beat);
      entries[e].stage := EVICT_BEATS;
      readout_beat := 0;
    else
      beat := header(FILL_REQ);
      beat.row := entries[e].row;
      push(tx_queue, beat);
      entries[e].stage := REQUEST_SENT;
    end;
  case EVICT_BEATS:
    assert !entries[e].fill_started "evict read-out after fill write-in began";
    undefine beat;
    beat.kind := DATA;
    beat.datum := ways[entries[e].way].data[readout_beat / 2];
    beat.index := readout_beat;
    push(tx_queue, beat);
    if readout_beat = BEATS - 1 then
      undefine readout_beat;
      entries[e].stage := REQUEST_NEXT;
    else
      readout_beat := readout_beat + 1;
    end;
  case REQUEST_NEXT:
    beat := header(FILL_REQ);
    beat.row := entries[e].row;
    push(tx_queue, beat);
    entries[e].stage := REQUEST_SENT;
  endswitch;
end;

rule "core takes a fill piece"
  !core_reset & link_up_seen & rx_queue.count > 0
==>
var item: Beat;
var way: WayIndex;
var sector: SectorIndex;
begin
  item := rx_queue.items[0];
  pop(rx_queue);

  if isundefined(fill_beat) then
    assert item.kind = HEADER & item.opcode = FILL_DATA "fill write-in expected a header";
    assert !item.stale "fill from before a core reset reached the core";
    assert entry_count > 0 & entries[0].stage = REQUEST_SENT "fill with no request outstanding";
    assert entries[0].row = item.row "fill out of request order";
    entries[0].fill_started := true;
    entries[0].evict_pending := false;
    fill_beat := 0;
  else
    assert item.kind = DATA "fill write-in took a header as data";
    assert item.index = fill_beat "fill beat out of place";
    assert item.datum.row = entries[0].row "fill beat from another row";
    way := entries[0].way;
    sector := fill_beat / 2;

    -- beats of a sector that is already valid are dropped
    if !ways[way].valid[sector] then
      assert isundefined(golden[item.datum.row][sector]) | golden[item.datum.row][sector] = item.datum.version "fill returned stale data";
      if fill_beat % 2 = 0 then
        ways[way].data[sector] := item.datum;
      else
        assert ways[way].data[sector] = item.datum "sector halves differ";
        ways[way].valid[sector] := true;
        if isundefined(golden[item.datum.row][sector]) then
          golden[item.datum.row][sector] := item.datum.version;
        end;
      end;
    end;

    if fill_beat = BEATS - 1 then
      undefine fill_beat;
      for i: 0..ENTRIES-2 do
        entries[i] := entries[i+1];
      end;
      undefine entries[ENTRIES-1];
      entry_count := entry_count - 1;
    else
      fill_beat := fill_beat + 1;
    end;
  end;
end;

rule "core samples link_up"
  !core_reset & link_up_seen != link_up
==>
begin
  link_up_seen := link_up;

  if link_up then
    flush(rx_queue);
    core_reset_pending := false;
  end;

  -- link went down: flush the core side and replay every incomplete miss
  if !link_up then
    flush(tx_queue);
    flush(rx_queue);
    undefine readout_beat;
    undefine fill_beat;
    for e: EntryIndex do
      if e < entry_count then
        entries[e].stage := NOT_SENT;
      end;
    end;
  end;
end;

-- LINK SIDE FRAMERS

rule "link samples core_up"
  !link_reset & core_up_seen != core_up
==>
begin
  core_up_seen := core_up;

  -- core went down: cut the tx frame, drop the rx frame, mark requests stale
  if !core_up then
    stale_outstanding := outstanding;
    if tx_state = TX_DATA then
      tx_cut := true;
    end;
    if rx_state = RX_ACCEPT then
      rx_state := RX_DROP;
    end;
    flush(tx_queue);
    flush(rx_queue);
    link_up := false;
  end;
end;

-- After a link reset the link side reads the core's reset flag once and, if it is
-- set, sends ABORT before anything else. A padded EVICT whose ABORT the link reset
-- lost is then still cancelled. The ABORT may find no EVICT held, or one that was
-- complete before the core reset, and the emulator ignores or drops it.
rule "link reads the core reset flag"
  !link_reset & !reset_flag_checked
==>
begin
  assert tx_state = TX_IDLE "tx framer busy before the link came up";
  if core_reset_pending then
    tx_state := TX_ABORT;
  end;
  reset_flag_checked := true;
end;

-- Each reader empties its FIFO as the link comes up, because a core reset that
-- fell wholly inside a link reset is never seen low here and can leave frames
-- that were written before it.
rule "link_up rises"
  !link_reset & !link_up & core_up_seen & reset_flag_checked & tx_state = TX_IDLE & rx_state != RX_DROP
==>
begin
  flush(tx_queue);
  link_up := true;
end;

-- Every beat passes in one step with lnk_tx_valid and lnk_tx_ready both high, so a
-- frame counts as sent exactly when its last beat's step fires.

procedure tx_offer(var beat: Beat);
begin
  undefine beat;
  switch tx_state
  case TX_IDLE:
    if link_up & tx_queue.count > 0 then
      assert tx_queue.items[0].kind = HEADER "tx framer took a data beat as a header";
      if tx_queue.items[0].opcode != FILL_REQ | outstanding < OUTSTANDING_MAX then
        beat := tx_queue.items[0];
        beat.sequence := next_sequence;
      end;
    end;
  case TX_DATA:
    if tx_cut then
      beat.kind := PAD;
      beat.index := BEATS - tx_beats_left;
    elsif tx_queue.count > 0 then
      assert tx_queue.items[0].kind = DATA "tx framer took a header as data";
      beat := tx_queue.items[0];
    end;
  case TX_ABORT:
    beat := header(ABORT);
    beat.sequence := next_sequence;
  endswitch;
end;

procedure tx_advance();
begin
  switch tx_state
  case TX_IDLE:
    if tx_queue.items[0].opcode = FILL_REQ then
      next_sequence := (next_sequence + 1) % SEQUENCES;
      outstanding := outstanding + 1;
    else
      tx_state := TX_DATA;
      tx_beats_left := BEATS;
    end;
    pop(tx_queue);
  case TX_DATA:
    if !tx_cut then
      pop(tx_queue);
    end;
    tx_beats_left := tx_beats_left - 1;
    if tx_beats_left = 0 then
      undefine tx_beats_left;
      if tx_cut then
        tx_state := TX_ABORT;
        tx_cut := false;
      else
        tx_state := TX_IDLE;
      end;
    end;
  case TX_ABORT:
    tx_state := TX_IDLE;
  endswitch;
end;

-- EMULATOR

-- A data frame is applied only when the next header shows it was not cut by ABORT.
procedure commit_held_evict();
begin
  if evict_held then
    assert !evict_padded "emulator applied a padded evict";
    for s: SectorIndex do
      emulator_memory[evict_row][s] := evict_data[s];
    end;
    drop_held_evict();
  end;
end;

procedure emulator_take(beat: Beat);
begin
  if emulator_taking_evict then
    assert beat.kind != HEADER "emulator took a header as evict data";
    if beat.kind = PAD then
      evict_padded := true;
    else
      assert beat.index = evict_beats "evict beat out of place";
      assert beat.datum.row = evict_row "evict carried another row's data";
      evict_data[evict_beats / 2] := beat.datum.version;
    end;
    evict_beats := evict_beats + 1;
    if evict_beats = BEATS then
      undefine evict_beats;
      emulator_taking_evict := false;
      evict_held := true;
    end;
  else
    assert beat.kind = HEADER "emulator took a data beat as a header";
    switch beat.opcode
    case ABORT:
      assert !evict_held | evict_padded | evict_stale "ABORT dropped an EVICT of the running core";
      drop_held_evict();
    case EVICT:
      commit_held_evict();
      emulator_taking_evict := true;
      evict_row := beat.row;
      evict_beats := 0;
      evict_padded := false;
      evict_stale := beat.stale;
    case FILL_REQ:
      commit_held_evict();
      requests[request_count].sequence := beat.sequence;
      requests[request_count].row := beat.row;
      requests[request_count].stale := beat.stale;
      request_count := request_count + 1;
    else
      error "emulator took an rx opcode on tx";
    endswitch;
  end;
end;

rule "tx beat passes"
  !link_reset
==>
var beat: Beat;
begin
  tx_offer(beat);
  if !isundefined(beat.kind)
     & !(beat.kind = HEADER & beat.opcode = FILL_REQ & request_count = OUTSTANDING_MAX) then
    tx_advance();
    emulator_take(beat);
  end;
end;

procedure emulator_offer(var beat: Beat);
begin
  undefine beat;
  if !answering then
    if request_count > 0 then
      beat := header(FILL_DATA);
      beat.row := requests[0].row;
      beat.sequence := requests[0].sequence;
      beat.stale := requests[0].stale;
    end;
  else
    beat.kind := DATA;
    beat.index := answer_beat;
    beat.datum.row := requests[0].row;
    beat.datum.version := emulator_memory[requests[0].row][answer_beat / 2];
  end;
end;

procedure emulator_advance();
begin
  if !answering then
    answering := true;
    answer_beat := 0;
  elsif answer_beat = BEATS - 1 then
    answering := false;
    undefine answer_beat;
    for i: 0..OUTSTANDING_MAX-2 do
      requests[i] := requests[i+1];
    end;
    undefine requests[OUTSTANDING_MAX-1];
    request_count := request_count - 1;
  else
    answer_beat := answer_beat + 1;
  end;
end;

procedure rx_take(beat: Beat);
var expected: boolean;
begin
  switch rx_state
  case RX_HEADER:
    assert beat.kind = HEADER "rx framer took a data beat as a header";
    assert beat.opcode = FILL_DATA "emulator sent an unknown frame";
    expected := outstanding > 0 & beat.sequence = oldest_sequence;
    if expected then
      oldest_sequence := (oldest_sequence + 1) % SEQUENCES;
      outstanding := outstanding - 1;
    end;
    if expected & stale_outstanding = 0 then
      push(rx_queue, beat);
      rx_state := RX_ACCEPT;
    else
      assert beat.stale "rx framer dropped a live fill";
      if expected then
        stale_outstanding := stale_outstanding - 1;
      end;
      rx_state := RX_DROP;
    end;
    rx_beats_left := BEATS;
  case RX_ACCEPT:
    assert beat.kind = DATA "rx framer took a header as data";
    push(rx_queue, beat);
    rx_beats_left := rx_beats_left - 1;
  case RX_DROP:
    assert beat.kind = DATA "rx framer dropped a header as data";
    rx_beats_left := rx_beats_left - 1;
  endswitch;

  if rx_state != RX_HEADER & rx_beats_left = 0 then
    undefine rx_beats_left;
    rx_state := RX_HEADER;
  end;
end;

-- lnk_rx_ready is low while the rx FIFO is full
rule "rx beat passes"
  !link_reset & (answering | request_count > 0)
  & !(rx_state != RX_DROP & rx_queue.count = QUEUE_DEPTH)
==>
var beat: Beat;
begin
  emulator_offer(beat);
  emulator_advance();
  rx_take(beat);
end;

-- RESETS

rule "rst_core_n asserted"
  !resets_stopped & !core_reset
==>
begin
  core_reset := true;
  core_reset_pending := true;
  clear_core();
  mark_all_stale();

  -- contents are lost as in a device reset, so rows are checked again only once refetched
  for r: RowValue do
    undefine golden[r];
  end;
end;

-- The reset must last until the link side has seen core_up low.
rule "rst_core_n released"
  core_reset & !core_up_seen
==>
begin
  core_reset := false;
  core_up := true;
end;

rule "rst_link_n asserted"
  !resets_stopped & !link_reset
==>
begin
  link_reset := true;
  clear_link();
  clear_emulator();
  flush(tx_queue);
  flush(rx_queue);
end;

-- The reset must last until the core has seen link_up low.
rule "rst_link_n released"
  link_reset & !link_up_seen
==>
begin
  link_reset := false;
end;

rule "resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

-- CHECKS

invariant "one way per row"
  forall a: WayIndex do forall b: WayIndex do
    a = b | isundefined(ways[a].tag) | isundefined(ways[b].tag) | ways[a].tag != ways[b].tag
  endforall endforall;

invariant "valid sectors hold their row's latest data"
  forall w: WayIndex do forall s: SectorIndex do
    !ways[w].valid[s]
    | (ways[w].data[s].row = ways[w].tag
       & (isundefined(golden[ways[w].tag][s]) | ways[w].data[s].version = golden[ways[w].tag][s]))
  endforall endforall;

invariant "dirty only when valid"
  forall w: WayIndex do forall s: SectorIndex do
    !ways[w].dirty[s] | ways[w].valid[s]
  endforall endforall;

invariant "unreferenced rows match the emulator"
  forall r: RowValue do forall s: SectorIndex do
    row_resident(r) | isundefined(golden[r][s]) | evict_held
    | (exists e: EntryIndex do e < entry_count & !isundefined(entries[e].victim) & entries[e].victim = r endexists)
    | emulator_memory[r][s] = golden[r][s]
  endforall endforall;

liveness "every miss completes once resets stop"
  resets_stopped & !core_reset & !link_reset & entry_count = 0;
