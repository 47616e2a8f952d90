-- SIZES AND LATENCIES

const
  BANKS: 2;
  WAYS: 2;
  ROWS: 3;
  SECTORS: 2;
  QUEUE_ENTRIES: 1;            -- miss queue
  UNTRACKED_WRITES: false;     -- writes to the untracked bank, 28 minutes when true
  PRE_IN_FLIGHT: true;         -- PRE while accesses to the bank are in flight
  AUTO_PRECHARGE: true;
  MASKED_WRITES: true;
  HELD_SECTORS: true;          -- revision 05
  HELD_ENTRIES: 2;
  IN_FLIGHT: 2;                -- data commands in flight
  STALL_LIMIT: 40;             -- cycles
  CCD: 4;
  RL: 8;
  WL: 4;
  READ_SLOT: RL - 5;           -- macro edge at the end of this cycle
  SERIAL_SLOT: RL - 2;         -- beat select takes the read buffer
  OUTPUT_SLOT: RL - 1;
  WRITE_SLOT: WL + 5;
  MERGE_READ_SLOT: WL + 4;
  MERGE_WRITE_SLOT: WL + 6;
  LAST_AGE: 10;                -- largest of RL and MERGE_WRITE_SLOT
  DECISION: 3;
  ACT_SELECT: 2;               -- ACT-1 tags into the preselect register
  ACT_LOOKUP: 5;               -- cycle after ACT-2's last edge
  TRACKED_SECTOR: 0;

type
  BankIndex: scalarset(BANKS);
  WayIndex: scalarset(WAYS);
  RowValue: scalarset(ROWS);
  SectorIndex: 0..SECTORS-1;
  EntryIndex: 0..QUEUE_ENTRIES-1;
  EntryCount: 0..QUEUE_ENTRIES;
  FlightIndex: 0..IN_FLIGHT-1;
  FlightCount: 0..IN_FLIGHT;
  HeldIndex: 0..HELD_ENTRIES-1;
  Age: 1..LAST_AGE;

  -- contents of a macro sector; undefined is garbage
  Version: scalarset(2);
  Content: record
    other: boolean;            -- data of an untracked location
    version: Version;
  end;

  AccessKind: enum { READ, WRITE, MASKED_WRITE };
  BackgroundChoice: enum { IDLE, EVICT_READ, FILL_WRITE };

  Access: record
    kind: AccessKind;
    bank: BankIndex;
    row: RowValue;             -- reference only
    way: WayIndex;             -- known once the row has a way
    released: boolean;         -- its pending row was dropped
    sector: SectorIndex;
    auto_precharge: boolean;
    age: Age;
    tracked: boolean;
    value: Content;            -- read: expected data; write: data to write
    stalled: boolean;
    reissue: boolean;          -- read slot passed before the sector was valid
    run: 0..2;                 -- cycles since the macro read
    data_ok: boolean;
    buffer_ok: boolean;
    serial_ok: boolean;
    output_ok: boolean;
  end;

  Bank: record
    tags: array [WayIndex] of RowValue;
    lru: WayIndex;
    valid: array [WayIndex] of array [SectorIndex] of boolean;
    dirty: array [WayIndex] of boolean;
    content: array [WayIndex] of array [SectorIndex] of Content;
    pending: RowValue;
    kept: RowValue;            -- dropped row whose held sectors have data
    open_row: RowValue;
    open_way: WayIndex;
  end;

  Activate: record
    bank: BankIndex;
    row: RowValue;
    age: Age;
    tags: array [WayIndex] of RowValue;
    lru: WayIndex;
  end;

  Entry: record
    bank: BankIndex;
    way: WayIndex;             -- none for a fetch
    fetch: boolean;
    row: RowValue;             -- fetch only
    evict_left: 0..SECTORS;
    filled: 0..SECTORS;
    row_tracked: boolean;
    victim_tracked: boolean;
  end;

  Held: record
    used: boolean;
    bank: BankIndex;
    row: RowValue;
    sector: SectorIndex;
    way: WayIndex;             -- once the row has a way
    requested: boolean;        -- a fetch has asked for it
    loaded: boolean;
    dirty: boolean;
    content: Content;
  end;

var
  -- DIRECTORY AND SECTOR STATE
  banks: array [BankIndex] of Bank;
  activate: Activate;
  entries: array [EntryIndex] of Entry;
  entry_count: EntryCount;
  held: array [HeldIndex] of Held;

  -- HOST TIMELINE
  accesses: array [FlightIndex] of Access;   -- command order
  access_count: FlightCount;
  phase: 0..1;                 -- 0 in the cycle of a first CA edge
  stall_req: boolean;
  stall_raise: boolean;
  stall_cycles: 0..STALL_LIMIT;
  stall_delay: array [1..2] of boolean;
  host_sample: boolean;
  host_paused: boolean;

  -- REFERENCE
  tracked_bank: BankIndex;
  tracked_row: RowValue;
  golden: Content;
  emulator: Content;

-- HELPERS

function other_data(): Content;
var result: Content;
begin
  undefine result;
  result.other := true;
  return result;
end;

function flip(value: Content): Content;
var result: Content;
begin
  undefine result;
  if !isundefined(value.other) & !value.other then
    result.other := false;
    for v: Version do
      if v != value.version then
        result.version := v;
      end;
    end;
  end;
  return result;
end;

function other_way(way: WayIndex): WayIndex;
var result: WayIndex;
begin
  for w: WayIndex do
    if w != way then
      result := w;
    end;
  end;
  return result;
end;

function other_bank(bank: BankIndex): BankIndex;
var result: BankIndex;
begin
  result := bank;
  for b: BankIndex do
    if b != bank then
      result := b;
    end;
  end;
  return result;
end;

function holds(h: HeldIndex; bank: BankIndex; row: RowValue; sector: SectorIndex): boolean;
begin
  return held[h].used & held[h].bank = bank & held[h].row = row & held[h].sector = sector;
end;

-- the access is done on a held sector
function held_ready(access: Access): boolean;
begin
  return !isundefined(access.row)
         & exists h: HeldIndex do holds(h, access.bank, access.row, access.sector) & held[h].loaded endexists;
end;

-- open row, fill or evict, held sectors not yet written back, or a host access
-- before its macro access
function pinned(bank: BankIndex; way: WayIndex): boolean;
begin
  if !isundefined(banks[bank].open_way) & banks[bank].open_way = way then
    return true;
  end;
  for e: EntryIndex do
    if e < entry_count & entries[e].bank = bank & !isundefined(entries[e].way) & entries[e].way = way then
      return true;
    end;
  end;
  for h: HeldIndex do
    if held[h].used & held[h].bank = bank & !isundefined(held[h].way) & held[h].way = way then
      return true;
    end;
  end;
  for i: FlightIndex do
    if i < access_count & accesses[i].bank = bank & !isundefined(accesses[i].way) & accesses[i].way = way then
      return true;
    end;
  end;
  return false;
end;

function free_way(bank: BankIndex): boolean;
begin
  return exists w: WayIndex do !pinned(bank, w) endexists;
end;

function sector_ready(access: Access): boolean;
begin
  return held_ready(access)
         | (!isundefined(access.way) & banks[access.bank].valid[access.way][access.sector]);
end;

function filling(bank: BankIndex; way: WayIndex): boolean;
begin
  return exists e: EntryIndex do
    e < entry_count & entries[e].bank = bank & !isundefined(entries[e].way) & entries[e].way = way
  endexists;
end;

procedure free_held(h: HeldIndex);
begin
  undefine held[h];
  held[h].used := false;
end;

-- DIRECTORY UPDATES

-- Tags, LRU, pinned state and the victim's sector bits change in the allocating cycle.
procedure allocate(bank: BankIndex; row: RowValue; lru: WayIndex);
var victim: WayIndex;
var entry: Entry;
begin
  if pinned(bank, lru) then
    victim := other_way(lru);
  else
    victim := lru;
  end;
  assert !pinned(bank, victim) "allocated a pinned way";

  undefine entry;
  entry.bank := bank;
  entry.way := victim;
  entry.fetch := false;
  entry.filled := 0;
  entry.row_tracked := bank = tracked_bank & row = tracked_row;
  if banks[bank].dirty[victim] then
    entry.evict_left := SECTORS;
    entry.victim_tracked := bank = tracked_bank & banks[bank].tags[victim] = tracked_row;
  else
    entry.evict_left := 0;
    undefine banks[bank].content[victim];
  end;
  entries[entry_count] := entry;
  entry_count := entry_count + 1;

  banks[bank].tags[victim] := row;
  banks[bank].lru := other_way(victim);
  for s: SectorIndex do
    banks[bank].valid[victim][s] := false;
  end;
  banks[bank].dirty[victim] := false;
  if !isundefined(banks[bank].open_row) & banks[bank].open_row = row then
    banks[bank].open_way := victim;
  end;

  -- the preselected copy of an ACT to this bank follows the allocation
  if !isundefined(activate.age) & activate.bank = bank & activate.age > ACT_SELECT then
    activate.tags := banks[bank].tags;
    activate.lru := banks[bank].lru;
  end;

  -- accesses that wait on the row take its way now and keep it
  for i: FlightIndex do
    if i < access_count & accesses[i].bank = bank & isundefined(accesses[i].way)
       & !isundefined(accesses[i].row) & accesses[i].row = row then
      accesses[i].way := victim;
    end;
  end;

  -- held sectors with data wait for the fill, the others are given up
  for h: HeldIndex do
    if held[h].used & held[h].bank = bank & held[h].row = row then
      if held[h].loaded then
        held[h].way := victim;
      else
        free_held(h);
      end;
    end;
  end;
end;

-- A dropped pending row releases its accesses: a read returns zeros and a write is
-- dropped. Every later write of the location waits on the same row, so undoing the
-- flips of the released writes restores the reference.
procedure release(var access: Access);
begin
  access.released := true;
  if access.tracked & access.kind != READ then
    golden := flip(golden);
  end;
  if access.kind = READ & access.reissue then
    access.reissue := false;
    access.data_ok := true;
    access.run := 0;
  end;
  access.stalled := false;
  undefine access.row;
  undefine access.sector;
  undefine access.tracked;
  undefine access.value;
end;

-- A dropped row keeps the held sectors that have data and waits again for a
-- way without being opened, so the writes done on them stand.
procedure drop_pending(bank: BankIndex);
var keep: boolean;
begin
  if !isundefined(banks[bank].pending) then
    for i: FlightIndex do
      if i < access_count & accesses[i].bank = bank & isundefined(accesses[i].way) & !isundefined(accesses[i].row) then
        release(accesses[i]);
      end;
    end;
    keep := false;
    for h: HeldIndex do
      if held[h].used & held[h].bank = bank & held[h].row = banks[bank].pending then
        if held[h].loaded then
          keep := true;
        else
          free_held(h);
        end;
      end;
    end;
    if keep then
      assert isundefined(banks[bank].kept) "two dropped rows wait in one bank";
      banks[bank].kept := banks[bank].pending;
    end;
  end;
  undefine banks[bank].pending;
end;

procedure close_bank(bank: BankIndex);
begin
  undefine banks[bank].open_row;
  undefine banks[bank].open_way;
end;

procedure precharge(bank: BankIndex);
begin
  close_bank(bank);
  drop_pending(bank);
end;

function own_way(access: Access): boolean;
begin
  return banks[access.bank].tags[access.way] = access.row;
end;

-- MACRO ACCESSES

-- A held sector stands in for the way until it is written back.
function stored(access: Access): Content;
var content: Content;
begin
  if held_ready(access) then
    for h: HeldIndex do
      if holds(h, access.bank, access.row, access.sector) then
        content := held[h].content;
      end;
    end;
  else
    assert own_way(access) "access done on another row's way";
    content := banks[access.bank].content[access.way][access.sector];
  end;
  return content;
end;

procedure read_macro(var access: Access);
var content: Content;
begin
  content := stored(access);
  access.data_ok := !isundefined(content.other) & content = access.value;
  access.run := 0;
  access.reissue := false;
  access.stalled := false;

  -- the way is free for a victim from here on
  undefine access.way;
  undefine access.row;
  undefine access.sector;
  undefine access.tracked;
  undefine access.value;

  -- AP leaves a row that still waits for a way waiting
  if access.auto_precharge then
    close_bank(access.bank);
    access.auto_precharge := false;
  end;
end;

procedure write_macro(var access: Access);
var content: Content;
begin
  assert sector_ready(access) "write reached the macro before its sector was valid";
  if access.tracked then
    content := access.value;
  else
    content := other_data();
  end;

  if held_ready(access) then
    for h: HeldIndex do
      if holds(h, access.bank, access.row, access.sector) then
        held[h].content := content;
        held[h].dirty := true;
      end;
    end;
  else
    assert own_way(access) "access done on another row's way";
    banks[access.bank].content[access.way][access.sector] := content;
    banks[access.bank].dirty[access.way] := true;

    -- the emulator copy of a dirty row is dead until the evict replaces it
    if access.bank = tracked_bank & banks[access.bank].tags[access.way] = tracked_row then
      undefine emulator;
    end;
  end;
  if access.auto_precharge then
    close_bank(access.bank);
  end;
end;

procedure retire(index: FlightIndex);
begin
  for i: FlightIndex do
    if i >= index & i < IN_FLIGHT - 1 then
      accesses[i] := accesses[i+1];
    end;
  end;
  undefine accesses[IN_FLIGHT-1];
  access_count := access_count - 1;
end;

-- An access holds stall_req while it waits for its sector. A read whose slot
-- has passed holds it until the reissue has reached the macro, because an
-- earlier fall lets the host resume before the data are in the read buffer.
function waiting(access: Access): boolean;
begin
  return access.stalled & !access.released & (!sector_ready(access) | access.reissue);
end;

function retry_eligible(bank: BankIndex): boolean;
begin
  return (!isundefined(banks[bank].pending) | !isundefined(banks[bank].kept))
         & entry_count < QUEUE_ENTRIES & free_way(bank);
end;

-- fetch of the pending row for held sectors not yet asked for
function fetch_wanted(bank: BankIndex): boolean;
begin
  return HELD_SECTORS & !isundefined(banks[bank].pending) & entry_count < QUEUE_ENTRIES & !free_way(bank)
         & exists h: HeldIndex do
             holds(h, bank, banks[bank].pending, held[h].sector) & !held[h].loaded & !held[h].requested
           endexists;
end;

-- a held sector whose way has been filled
function write_back_due(h: HeldIndex): boolean;
begin
  return held[h].used & !isundefined(held[h].way) & !filling(held[h].bank, held[h].way);
end;

-- CHOICES THAT CHANGE NOTHING ARE PRUNED

-- While stall_req is high the link is taken to be fair, so the engine never idles.
function choices_useful(background: BackgroundChoice; retry_bank: BankIndex): boolean;
var useful: boolean;
var evict_work: boolean;
var fill_work: boolean;
begin
  evict_work := exists e: EntryIndex do e < entry_count & entries[e].evict_left > 0 endexists;
  fill_work := entry_count > 0 & entries[0].evict_left = 0;
  switch background
  case EVICT_READ:
    useful := evict_work;
  case FILL_WRITE:
    useful := fill_work;
  else
    useful := !stall_req | !(evict_work | fill_work);
  endswitch;
  return useful & (retry_bank = tracked_bank
                   | forall b: BankIndex do !isundefined(banks[b].pending) | !isundefined(banks[b].kept) endforall);
end;

-- HOST TIMING

-- A PRE may come while accesses to its bank are in flight, as with tRTP, tWR and
-- tRAS at 0. After an AP the host treats the bank as closed.
function precharge_blocked(bank: BankIndex): boolean;
begin
  if !isundefined(activate.age) & activate.bank = bank then
    return true;
  end;
  for i: FlightIndex do
    if i < access_count & accesses[i].bank = bank & (accesses[i].auto_precharge | !PRE_IN_FLIGHT) then
      return true;
    end;
  end;
  return false;
end;

function host_ready(): boolean;
begin
  return phase = 0 & !host_paused;
end;

function activate_allowed(bank: BankIndex): boolean;
begin
  return host_ready() & isundefined(activate.age) & isundefined(banks[bank].open_row);
end;

function precharge_allowed(bank: BankIndex): boolean;
begin
  return host_ready() & !isundefined(banks[bank].open_row) & !precharge_blocked(bank);
end;

function access_allowed(kind: AccessKind; bank: BankIndex): boolean;
begin
  if !host_ready() | isundefined(banks[bank].open_row) | access_count = IN_FLIGHT then
    return false;
  end;
  if kind != READ & bank != tracked_bank & !UNTRACKED_WRITES then
    return false;
  end;
  if kind = MASKED_WRITE & !MASKED_WRITES then
    return false;
  end;
  if !isundefined(activate.age) & activate.bank = bank then
    return false;
  end;
  for i: FlightIndex do
    if i < access_count then
      -- tCCD
      if accesses[i].age <= CCD then
        return false;
      end;
      -- write to read turnaround and masked write spacing, both longer than a write's life here
      if kind != WRITE & accesses[i].kind != READ then
        return false;
      end;
      -- nothing follows an auto-precharge to its bank
      if accesses[i].bank = bank & accesses[i].auto_precharge then
        return false;
      end;
    end;
  end;
  return true;
end;

-- FIRST CA EDGE

procedure issue_activate(bank: BankIndex; row: RowValue);
begin
  undefine activate;
  activate.bank := bank;
  activate.row := row;
  activate.age := 1;
end;

procedure issue_access(kind: AccessKind; bank: BankIndex; sector: SectorIndex; auto_precharge: boolean);
var access: Access;
begin
  undefine access;
  access.kind := kind;
  access.bank := bank;
  access.row := banks[bank].open_row;
  access.released := false;
  access.sector := sector;
  access.auto_precharge := auto_precharge;
  access.age := 1;
  access.stalled := false;
  access.reissue := false;
  if !isundefined(banks[bank].open_way) then
    access.way := banks[bank].open_way;
  end;
  access.tracked := bank = tracked_bank & banks[bank].open_row = tracked_row & sector = TRACKED_SECTOR;

  -- reference data follow command order
  if access.tracked then
    if kind != READ then
      golden := flip(golden);
    end;
    if kind != MASKED_WRITE then
      access.value := golden;
    end;
  elsif kind = READ then
    access.value := other_data();
  end;

  accesses[access_count] := access;
  access_count := access_count + 1;
end;

-- HELD SECTOR TRAFFIC

procedure pop_entry();
begin
  for i: EntryIndex do
    if i < QUEUE_ENTRIES - 1 then
      entries[i] := entries[i+1];
    end;
  end;
  undefine entries[QUEUE_ENTRIES-1];
  entry_count := entry_count - 1;
end;

-- No EVICT goes ahead of a fetch, because it has no way.
procedure queue_fetch(bank: BankIndex);
var entry: Entry;
var row: RowValue;
begin
  row := banks[bank].pending;
  undefine entry;
  entry.bank := bank;
  entry.fetch := true;
  entry.row := row;
  entry.evict_left := 0;
  entry.filled := 0;
  entry.row_tracked := bank = tracked_bank & row = tracked_row;
  entries[entry_count] := entry;
  entry_count := entry_count + 1;
  for h: HeldIndex do
    if holds(h, bank, row, held[h].sector) & !held[h].loaded then
      held[h].requested := true;
    end;
  end;
end;

procedure take_held(access: Access);
var taken: boolean;
begin
  taken := false;
  for h: HeldIndex do
    if !taken & !held[h].used then
      held[h].used := true;
      held[h].bank := access.bank;
      held[h].row := access.row;
      held[h].sector := access.sector;
      held[h].requested := false;
      held[h].loaded := false;
      taken := true;
    end;
  end;
end;

procedure write_back(h: HeldIndex);
var bank: BankIndex;
var way: WayIndex;
var sector: SectorIndex;
begin
  bank := held[h].bank;
  way := held[h].way;
  sector := held[h].sector;
  assert banks[bank].tags[way] = held[h].row "held sector written into another row's way";
  assert banks[bank].valid[way][sector] "held sector written into an unfilled way";
  banks[bank].content[way][sector] := held[h].content;
  if held[h].dirty then
    banks[bank].dirty[way] := true;
    if bank = tracked_bank & held[h].row = tracked_row then
      undefine emulator;
    end;
  end;
  free_held(h);
end;

-- ONE CORE CYCLE

-- A write whose last data beat is in takes its slot in frozen cycles too.
function data_in(access: Access): boolean;
begin
  return (access.kind = WRITE & access.age = WRITE_SLOT)
         | (access.kind = MASKED_WRITE & access.age > MERGE_READ_SLOT);
end;

procedure advance(background: BackgroundChoice; retry_bank: BankIndex);
var frozen: boolean;
var host_slot: boolean;
var lookup: boolean;
var stall_wanted: boolean;
var access: Access;
var hit: boolean;
var way: WayIndex;
var done: boolean;
var reissued: boolean;
var written: boolean;
var fetching: boolean;
var retiring: array [FlightIndex] of boolean;
var retry: BankIndex;
var e: EntryIndex;
var s: SectorIndex;
begin
  frozen := stall_delay[2];
  assert frozen = host_paused "host and core timelines differ";
  stall_wanted := exists i: FlightIndex do i < access_count & waiting(accesses[i]) endexists;
  host_slot := false;
  lookup := false;

  -- ACTIVATE
  if !frozen & !isundefined(activate.age) then
    if activate.age = ACT_SELECT then
      activate.tags := banks[activate.bank].tags;
      activate.lru := banks[activate.bank].lru;
    end;
    if activate.age = ACT_LOOKUP then
      lookup := true;
      assert activate.tags = banks[activate.bank].tags "preselected tags went stale";

      -- a row left waiting by an AP is dropped, and a dropped row finds its held sectors again
      drop_pending(activate.bank);
      if !isundefined(banks[activate.bank].kept) & banks[activate.bank].kept = activate.row then
        undefine banks[activate.bank].kept;
      end;

      hit := false;
      for w: WayIndex do
        if !isundefined(activate.tags[w]) & activate.tags[w] = activate.row then
          hit := true;
          way := w;
        end;
      end;
      banks[activate.bank].open_row := activate.row;
      if hit then
        banks[activate.bank].open_way := way;
        banks[activate.bank].lru := other_way(way);
      elsif entry_count < QUEUE_ENTRIES & free_way(activate.bank) then
        allocate(activate.bank, activate.row, activate.lru);
      else
        banks[activate.bank].pending := activate.row;
      end;
      undefine activate;
    else
      activate.age := activate.age + 1;
    end;
  end;

  -- DATA COMMANDS
  for i: FlightIndex do
    retiring[i] := false;
    if i < access_count & (!frozen | data_in(accesses[i])) then
      access := accesses[i];

      if access.age = DECISION & !access.released & (isundefined(access.way) | !sector_ready(access)) then
        access.stalled := true;
        stall_raise := true;
      end;

      -- host slots
      if access.kind = READ & access.age = READ_SLOT then
        assert !host_slot "two host accesses in one slot";
        host_slot := true;
        if access.released then
          access.data_ok := true;
          access.run := 0;
        elsif sector_ready(access) then
          read_macro(access);
        else
          access.reissue := true;
          access.data_ok := false;
          access.run := 0;
        end;
      end;
      if access.kind = WRITE & access.age = WRITE_SLOT then
        assert !host_slot "two host accesses in one slot";
        host_slot := true;
        if !access.released then
          write_macro(access);
        end;
      end;
      if access.kind = MASKED_WRITE & access.age = MERGE_READ_SLOT then
        assert !host_slot "two host accesses in one slot";
        host_slot := true;
        if !access.released then
          assert sector_ready(access) "masked write read an invalid sector";
          if access.tracked then
            access.value := flip(stored(access));
          end;
        end;
      end;
      if access.kind = MASKED_WRITE & access.age = MERGE_WRITE_SLOT then
        assert !host_slot "two host accesses in one slot";
        host_slot := true;
        if !access.released then
          write_macro(access);
        end;
      end;

      -- serializer
      if access.kind = READ & access.age = SERIAL_SLOT then
        access.serial_ok := !isundefined(access.buffer_ok) & access.buffer_ok;
      end;
      if access.kind = READ & access.age = OUTPUT_SLOT then
        access.output_ok := access.serial_ok;
        undefine access.serial_ok;
        undefine access.buffer_ok;
      end;
      if access.kind = READ & access.age = RL then
        assert access.output_ok "read returned the wrong data";
      end;

      retiring[i] := (access.kind = READ & access.age = RL)
                     | (access.kind = WRITE & access.age = WRITE_SLOT)
                     | (access.kind = MASKED_WRITE & access.age = MERGE_WRITE_SLOT);
      if !retiring[i] then
        access.age := access.age + 1;
      end;
      accesses[i] := access;
    end;
  end;
  for j: FlightIndex do
    if retiring[IN_FLIGHT - 1 - j] then
      retire(IN_FLIGHT - 1 - j);
    end;
  end;

  -- While frozen, beat select keeps reloading from the read buffer, so that a
  -- reissued read replaces the data it took before the freeze.
  if frozen then
    for i: FlightIndex do
      if i < access_count & accesses[i].kind = READ & accesses[i].age = OUTPUT_SLOT then
        accesses[i].serial_ok := !isundefined(accesses[i].buffer_ok) & accesses[i].buffer_ok;
      end;
    end;
  end;

  -- FREE SLOTS
  reissued := false;
  if !host_slot then
    for i: FlightIndex do
      if !reissued & i < access_count & accesses[i].kind = READ & accesses[i].reissue
         & sector_ready(accesses[i]) then
        read_macro(accesses[i]);
        reissued := true;
      end;
    end;
  end;

  -- held sectors go into their way after its fill
  written := false;
  if !host_slot & !reissued then
    for h: HeldIndex do
      if !written & write_back_due(h) then
        write_back(h);
        written := true;
      end;
    end;
  end;

  fetching := entry_count > 0 & entries[0].fetch;
  if !host_slot & !reissued & !written then
    switch background
    case EVICT_READ:
      done := false;
      for i: EntryIndex do
        if !done & i < entry_count & entries[i].evict_left > 0 then
          e := i;
          done := true;
        end;
      end;
      if done then
        s := SECTORS - entries[e].evict_left;
        if entries[e].victim_tracked & s = TRACKED_SECTOR then
          emulator := banks[entries[e].bank].content[entries[e].way][s];
        end;
        undefine banks[entries[e].bank].content[entries[e].way][s];
        entries[e].evict_left := entries[e].evict_left - 1;
      end;
    case FILL_WRITE:
      -- the link is in order, so fill data only follow a finished evict
      if !fetching & entry_count > 0 & entries[0].evict_left = 0 then
        s := entries[0].filled;
        if entries[0].row_tracked & s = TRACKED_SECTOR then
          banks[entries[0].bank].content[entries[0].way][s] := emulator;
        else
          banks[entries[0].bank].content[entries[0].way][s] := other_data();
        end;
        banks[entries[0].bank].valid[entries[0].way][s] := true;
        if entries[0].filled = SECTORS - 1 then
          pop_entry();
        else
          entries[0].filled := entries[0].filled + 1;
        end;
      end;
    endswitch;
  end;

  -- FETCH FRAMES
  -- A fetch writes no macro, so its frame needs no free slot.
  if background = FILL_WRITE & fetching then
    s := entries[0].filled;
    for h: HeldIndex do
      if holds(h, entries[0].bank, entries[0].row, s) & !held[h].loaded & held[h].requested then
        if entries[0].row_tracked & s = TRACKED_SECTOR then
          held[h].content := emulator;
        else
          held[h].content := other_data();
        end;
        held[h].loaded := true;
        held[h].dirty := false;
        undefine held[h].requested;
      end;
    end;
    if entries[0].filled = SECTORS - 1 then
      pop_entry();
    else
      entries[0].filled := entries[0].filled + 1;
    end;
  end;

  -- READ DATA RUN ON
  for i: FlightIndex do
    if i < access_count & accesses[i].kind = READ & !isundefined(accesses[i].run) then
      if accesses[i].run = 2 then
        accesses[i].buffer_ok := accesses[i].data_ok;
        undefine accesses[i].run;
        undefine accesses[i].data_ok;
      else
        accesses[i].run := accesses[i].run + 1;
      end;
    end;
  end;

  -- HELD SECTORS
  -- A stalled access of a waiting row takes one as soon as one is free, or
  -- shares the one of its sector.
  if HELD_SECTORS then
    for i: FlightIndex do
      if i < access_count & accesses[i].stalled & !accesses[i].released
         & isundefined(accesses[i].way) & !isundefined(accesses[i].row)
         & !(exists h: HeldIndex do holds(h, accesses[i].bank, accesses[i].row, accesses[i].sector) endexists) then
        take_held(accesses[i]);
      end;
    end;
  end;

  -- RETRY LOOKUP AND FETCH
  -- They yield to an ACT lookup. The arbiter between two banks is left open.
  -- A bank's pending row goes before its dropped row.
  if !lookup then
    retry := retry_bank;
    if !retry_eligible(retry) then
      retry := other_bank(retry);
    end;
    if retry_eligible(retry) then
      if !isundefined(banks[retry].pending) then
        allocate(retry, banks[retry].pending, banks[retry].lru);
        undefine banks[retry].pending;
      else
        allocate(retry, banks[retry].kept, banks[retry].lru);
        undefine banks[retry].kept;
      end;
    else
      retry := retry_bank;
      if !fetch_wanted(retry) then
        retry := other_bank(retry);
      end;
      if fetch_wanted(retry) then
        queue_fetch(retry);
      end;
    end;
  end;

  -- an access that no longer waits drops its stall flag
  for i: FlightIndex do
    if i < access_count & accesses[i].stalled & !waiting(accesses[i]) then
      accesses[i].stalled := false;
    end;
  end;

  -- STALL AND PAUSE
  -- The host samples stall_req once per CK and pauses P = 2 cycles later.
  stall_delay[2] := stall_delay[1];
  stall_delay[1] := stall_req;
  if phase = 0 then
    host_sample := stall_req;
  else
    host_paused := host_sample;
    stall_req := stall_raise | stall_wanted;
    stall_raise := false;
  end;
  if stall_req then
    assert stall_cycles < STALL_LIMIT "stall_req stuck high";
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;
  phase := 1 - phase;
end;

ruleset row: RowValue; bank: BankIndex; way: WayIndex; version: Version do
  startstate "reset"
  begin
    undefine banks;
    for b: BankIndex do
      banks[b].lru := way;
      for w: WayIndex do
        banks[b].dirty[w] := false;
        for s: SectorIndex do
          banks[b].valid[w][s] := false;
        end;
      end;
    end;
    undefine activate;
    undefine entries;
    entry_count := 0;
    for h: HeldIndex do
      free_held(h);
    end;
    undefine accesses;
    access_count := 0;
    phase := 0;
    stall_req := false;
    stall_raise := false;
    stall_cycles := 0;
    stall_delay[1] := false;
    stall_delay[2] := false;
    host_sample := false;
    host_paused := false;
    tracked_bank := bank;
    tracked_row := row;
    golden.other := false;
    golden.version := version;
    emulator := golden;
  end;
end;

-- RULES

ruleset background: BackgroundChoice; retry_bank: BankIndex do

  rule "no command"
    choices_useful(background, retry_bank)
  ==>
  begin
    advance(background, retry_bank);
  end;

  ruleset bank: BankIndex; row: RowValue do
    rule "ACT"
      activate_allowed(bank) & choices_useful(background, retry_bank)
    ==>
    begin
      issue_activate(bank, row);
      advance(background, retry_bank);
    end;
  end;

  ruleset bank: BankIndex; sector: SectorIndex; auto_precharge: boolean do
    rule "RD"
      access_allowed(READ, bank) & (AUTO_PRECHARGE | !auto_precharge) & choices_useful(background, retry_bank)
    ==>
    begin
      issue_access(READ, bank, sector, auto_precharge);
      advance(background, retry_bank);
    end;
  end;

  ruleset bank: BankIndex; sector: SectorIndex do
    rule "WR"
      access_allowed(WRITE, bank) & choices_useful(background, retry_bank)
    ==>
    begin
      issue_access(WRITE, bank, sector, false);
      advance(background, retry_bank);
    end;

    rule "MWR"
      access_allowed(MASKED_WRITE, bank) & choices_useful(background, retry_bank)
    ==>
    begin
      issue_access(MASKED_WRITE, bank, sector, false);
      advance(background, retry_bank);
    end;
  end;

  ruleset bank: BankIndex do
    rule "PRE"
      precharge_allowed(bank) & choices_useful(background, retry_bank)
    ==>
    begin
      precharge(bank);
      advance(background, retry_bank);
    end;
  end;

end;

-- CHECKS

invariant "a clean resident row matches the emulator"
  forall w: WayIndex do
    isundefined(banks[tracked_bank].tags[w]) | banks[tracked_bank].tags[w] != tracked_row
    | banks[tracked_bank].dirty[w] | !banks[tracked_bank].valid[w][TRACKED_SECTOR]
    | banks[tracked_bank].content[w][TRACKED_SECTOR] = emulator
  endforall;

invariant "one way per row"
  forall b: BankIndex do forall v: WayIndex do forall w: WayIndex do
    v = w | isundefined(banks[b].tags[v]) | isundefined(banks[b].tags[w]) | banks[b].tags[v] != banks[b].tags[w]
  endforall endforall endforall;

invariant "dirty only when valid"
  forall b: BankIndex do forall w: WayIndex do
    !banks[b].dirty[w] | exists s: SectorIndex do banks[b].valid[w][s] endexists
  endforall endforall;

invariant "open row is resident or pending"
  forall b: BankIndex do
    isundefined(banks[b].open_row)
    | (!isundefined(banks[b].open_way) & isundefined(banks[b].pending)
       & banks[b].tags[banks[b].open_way] = banks[b].open_row)
    | (isundefined(banks[b].open_way) & !isundefined(banks[b].pending)
       & banks[b].pending = banks[b].open_row)
  endforall;

invariant "an access without a way waits on its bank's pending row"
  forall i: FlightIndex do
    i >= access_count | !isundefined(accesses[i].way) | isundefined(accesses[i].row)
    | (!isundefined(banks[accesses[i].bank].pending) & banks[accesses[i].bank].pending = accesses[i].row)
  endforall;

invariant "accesses keep their CK phase"
  stall_delay[2] | forall i: FlightIndex do
    i >= access_count | (accesses[i].age % 2 = 1) = (phase = 0)
    | (accesses[i].kind = MASKED_WRITE & accesses[i].age > MERGE_READ_SLOT)
  endforall;

invariant "a held sector belongs to a waiting row or to its own way"
  forall h: HeldIndex do
    !held[h].used
    | (!isundefined(held[h].way) & held[h].loaded & banks[held[h].bank].tags[held[h].way] = held[h].row)
    | (isundefined(held[h].way)
       & ((!isundefined(banks[held[h].bank].pending) & banks[held[h].bank].pending = held[h].row)
          | (!isundefined(banks[held[h].bank].kept) & banks[held[h].bank].kept = held[h].row & held[h].loaded)))
  endforall;

invariant "one held sector per sector"
  forall g: HeldIndex do forall h: HeldIndex do
    g = h | !held[g].used | !held[h].used | held[g].bank != held[h].bank
    | held[g].row != held[h].row | held[g].sector != held[h].sector
  endforall endforall;

invariant "stall changes on CK boundaries"
  phase = 0 | stall_req = stall_delay[1];

