Verification
============

The top-level testbench drives Carmel-LMM only at its ports and checks it against a reference model
written from doc/interface.rst. It was written without the units' RTL. Every run is self-checking:
its last line is ``BENCH PASS``, or ``BENCH FAIL`` with the count of errors printed before it.

Testbench
---------

The bench (tb/carmel_lmm_tb.sv) holds four agents and the checkers around one instance of the core.

- The host issues commands on its own timeline. Commands start on even core cycles, ACT and MRW take
  two CKs, and write data follow at WL. The host pauses two core cycles after ``stall_req`` rises and
  resumes two cycles after it falls, always on a CK boundary. A planner spaces commands so that no
  timing rule is broken and write data never precede the data of an earlier read, unless a run asks
  for exact spacing.
- The emulator answers each FILL_REQ in order with a FILL_DATA frame built from the model's store. It
  takes an EVICT into the store, keeps it across a link reset, and undoes it if the next header is an
  ABORT. It can hold ``lnk_tx_ready`` low,
  leave random gaps in ``lnk_rx_valid``, hold fills back or release them one frame at a time, stop a
  frame after a given beat, and offer headers that the core must drop.
- The register controller runs the four-phase handshake on ``ck_reg``.
- The reset driver asserts each reset alone or together, and releases it at a chosen point of the
  clock, so that the first cycle out of reset is known.

Inputs change at the falling edge of their clock and outputs are sampled there. Outputs are not
judged until a reset has acted, so the bench runs from any start state. Every run begins with all
three resets asserted together at their minimum lengths (100, 40 and 160 ns).

The checkers compare, in every core cycle:

- ``phy_rd_valid``, ``phy_rd_data`` and ``phy_rd_dmi`` with the beats due at RL on the host
  timeline, and no beat in a frozen cycle or where none is due;
- ``stall_req`` against its rules: changes only at CK boundaries, rises two cycles after the decision
  of an access, is high whenever an access reaches a sector whose fill beats have not yet crossed the
  link, and does not fall before they have;
- every tx frame: header format, sequence numbers, an EVICT followed by its FILL_REQ, an ABORT after
  every padded EVICT and none outside a core reset's window, and EVICT data equal to the row as the
  host last wrote it;
- the register handshake: acknowledge only for a held request, read data stable while acknowledged,
  the old value returned by a write, and the acknowledge latency;
- ``lnk_rx_ready``, ``lnk_tx_valid`` and ``reg_ack`` low while their reset is asserted.

Reference model
---------------

The model (tb/lmm_ref_model.sv) is the device as seen at the ports. It keeps the mode registers, the
timing parameters, bank state and the timing history of every rule, the violation log and the event
counters. It decodes DMI in the four DM and write-DBI modes and encodes read DBI. Row contents are the
bytes the host wrote over the emulator's store, so a read is correct whether its row stayed resident
or came back from the emulator. A core reset drops the host's unevicted bytes, as the interface says.

The model judges a refresh deadline to the cycle at a command, whose host time is exact. A register
access lands somewhere between its request and its acknowledge, and a deadline that may fall inside
that window leaves the log unknown until it is next cleared. A new tREFI before any bank has been
refreshed changes nothing, so the log is judged from the start of every run.

The model also follows the row directory: residency, LRU order, pinned ways, pending rows and the
miss queue. It predicts each lookup and the frames that must follow. Where the outcome depends on when
a fill completes inside the core, the model marks the bank as not known and learns the allocation
from the link instead. It then stops judging that bank's hits and misses, but never the data.

A host access pins its way up to the last cycle in which it surely still needs it: a read until
RL - 8 after its command, a write until the end of its data. For the next 12 cycles of a read and 16
of a write the way may or may not be free, and a lookup whose victim depends on it marks the bank as
not known. Accesses decided while their row waits for a way are kept with the row. When the row is
dropped by PRE, PRE all banks or an ACT of the bank, their reads are expected as zeros, their writes
are taken out of the host's bytes again, and the stall checks no longer count them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what it does
     - covers
   * - ``test=workload``
     - eight rows in four bank groups, then 240 reads back to back at tCCD_S and 18 blocks of reads
       and writes at RL 8; counters and an empty violation log at the end
     - figures below; O3, O4; activity for power
   * - ``test=misses``
     - 26 ACTs over four banks with six rows each, so that dirty victims are evicted; the emulator
       holds ``lnk_tx_ready`` low 45% of the time and leaves 35% gaps; every written sector read back.
       Then 160 MWR16 at tCCD_S over eight banks while a FILL_DATA frame streams without gaps, so
       that fill data pile up in the rx FIFO; ``lnk_rx_ready`` must fall and the filled row is read
       back whole
     - end-to-end data, EVICT data, miss order, rx FIFO back-pressure; ``retry_victim`` (run
       first), ``pinned_access``, ``pinned_ways``
   * - ``test=stalls``
     - a stalled read behind two hits and before a third, at RL 8 to 15; sector 0 arriving 0 to 30
       cycles around a read; two stalls back to back; WR16 and MWR16 at WL 12 and a read at RL 20
       against sectors in flight; twice, three accesses stalled one CK apart against rows whose
       fills arrive in the opposite order, and a second window of three as soon as the host resumes
     - O1, L1, second-review R1, stall table; ``pending_row``, descriptor entries,
       ``act_in_stall_window``
   * - ``test=coldstart``
     - ACT to all 16 banks with fills held (four FILL_REQs, twelve pending rows), reads to each; five
       rows of one bank at tRC with a dirty first victim; victims read back. After a core reset, the
       directory sweep below
     - O2, L2, tags, LRU, sector clear
   * - ``test=dmi``
     - WR16 and MWR16 in the four DM and write-DBI modes, reads with and without read DBI, the
       two-byte case of O5, MRR with read DBI on
     - O5; ``read_after_write``, ``read_beside_write``
   * - ``test=violations``
     - each rule broken once next to a use at its limit, checked in VIOL_STATUS, VIOL_COUNT and
       VIOL_FIRST; the four state cases; legal refresh; tREFI with one bank left unrefreshed; then
       the exact boundaries below, a core reset in an overdue stream and the cases of revision 03
     - O4; violation log
   * - ``test=registers``
     - every register's reset value, write and read back, read-only and unmapped addresses, byte
       address bits; MRW and MRR; unsupported commands; counters loaded and counted; a register write
       against an MRW to MR2 at 43 offsets
     - register map, counters; ``latency_change``, ``zero_parameters``
   * - ``test=resets``
     - each reset alone at its minimum length with traffic; a command in the first ``ck_core``
       cycle after ``rst_core_n`` rises (ignored) and in the third (taken); a header offered in the
       first link cycle and a request in the first ``ck_reg`` cycle after their resets; all three together;
       register and core resets in each ``ck_reg`` cycle of a register write, register resets in each
       cycle of a read; link and core resets at beats 1, 64 and 128 of an EVICT and of a FILL_DATA
     - L3, L4, reset outcomes; ``abort_link_reset``
   * - ``test=modelcases``
     - a plain write displaced from its macro slot by a read (below); second-review cases: WR16 at WL 12 and RD16 at RL 20 against fills; FILL_DATA half received,
       a sector written, then a link reset; link reset with frames in both directions; core reset
       during an EVICT held by ``lnk_tx_ready`` for 2,500 cycles, then new misses; a queue entry
       freeing around ACT-1 and ACT-2 of an ACT to the LRU row while the bank holds a pending row,
       with and without a precharge; a read and a write to one sector at RL 20; then the
       protocol model cases below
     - R1 to R6, M1 to M9
   * - ``test=random +seed=N``
     - 700 random legal commands over 16 banks with five rows each, random MR1, MR2 and MR3, random
       backpressure; seed 3 adds link resets
     - everything above, in combinations

The figures come from the workload run. ``burst_interval_cycles`` is the mean number of core cycles
between the first beats of reads whose commands were 4 host cycles apart. ``read_latency_cycles`` is
the largest distance at RL 8, in core cycles, from a read's first CA edge to its first beat, over reads
with no freeze in between.

Directed cases
--------------

These cases were added where the mutant check showed that the runs above left a fault unseen.

- Directory sweep. Four banks at a time, one per bank group, each way holds a row, then the row's
  complement, then a row one tag bit away from the complement, so every tag bit is stored at both
  values in every way of every bank and looked up again as a hit. The bench keeps each bank's LRU
  order and hits the other three ways after each fill, so that the way just filled is the victim
  of the next miss. A way whose busy flag stayed set after its fill would then take a different
  victim, which shows as an unexpected FILL_REQ or a hit without a stall. Sector 63 of every new
  row is read at once, so a way reused from a row whose sectors were all valid must stall.
- Exact boundaries. Every timing rule is met exactly on time with an even parameter, then broken by
  one cycle with the parameter one higher, because commands start on CK boundaries. tRCD is run for
  RD16, WR16 and MWR16 in banks 12, 3, 6 and 9, with bank 12's ACT at both host-time alignments
  modulo four. The other bank rules run in bank 12 and one other bank, tRRD, tCCD and tWTR in two
  bank pairs, tFAW once. tREFI is met exactly by bank 12 with tREFI 2000 while every other bank is
  refreshed early, and missed by one cycle by bank 15 with tREFI 2001.
- Displaced write. WR16 and RD16 to different banks are spaced so that the read wants the write's
  macro slot, at (RL, WL) of (8, 5), (9, 4), (8, 7) and (19, 4), and two cycles either side. The
  read's data are checked, and the written sector is read back later at legal spacing.
- Rx back-pressure and the stall table, as in the run table above.
- Descriptor entries. The host pipe keeps reads and writes in two tables of eight entries, taken
  in command order from a core reset, so a fault in one entry shows only for an access placed
  there. Three cases at the end of ``test=stalls`` repeat a repair scenario and count the
  accesses since the reset, so that the access under test takes each entry in turn.

  - ``pending_entries``: a WR16 at WL 12 and a RD16 at RL 17 of a row that waits for a way. The
    read must return the row's sector, and the write is read back at RL 8, which takes no entry.
  - ``pinned_entries``: in every bank, four rows with the first dirty, a hit on the second with
    four WR16s at WL 19, then PRE and a miss. The miss must evict the first row, the least
    recently used, because only the second is pinned. A second round makes the new row the dirty
    victim, so that the eight writes take all eight entries in each bank.
  - ``pinned_read_entries``: the read of ``pinned_access`` in a new bank, with a read of bank 12
    whose slot falls between the decision of A's read and the lookup of E. A's read must still
    return A's data.

  We added them for four survivors of the sign-off mutant draw, all at one entry: a bound write
  in entry 2 or a bound read in entry 6 left waiting, so the access was dropped, read entry 4
  cleared by the pop of any other entry, and write entry 2 on way 1 of bank 5 also pinning way 0
  of that bank. Each is kept as a hand-written mutant in ``tests/cases/mutants/``, and
  ``make hand-mutants`` runs ``test=stalls`` after the other four runs. Both tables are instances
  of one module, so a patch tells them apart by ``push_access``, which is tied high in the write
  table and is high in the read table only in a cycle that takes a read. The cases take the
  stalls run from 40 us to 131 us of simulated time.

- Reset in an overdue stream (``reset_in_overdue_stream``, in ``test=violations`` after the core
  reset that starts revision 03's cases). With tREFI 1 after a REFab, all 16 banks fall overdue in
  every cycle and the log takes one entry a cycle, so entries are waiting when the core reset
  falls; VIOL_FIRST must hold bank 0's tREFI entry before it. No bank has been refreshed since the
  reset, and tREFI is checked only from a bank's first REF, so VIOL_STATUS, VIOL_COUNT, VIOL_FIRST
  and counter 11 must read 0 right after the reset and again after 32 idle cycles. We added it for
  a hand-written mutant whose overdue register keeps its entries through the core reset
  (``refresh_overdue_kept_in_reset``): the bench starts every variable at zero and no case reset
  the core while entries waited. On that mutant the first read after the reset gives VIOL_STATUS
  0x4000, and VIOL_COUNT and counter 11 then read 16. The register reads come after any kept
  entries would have drained, so the case shows that entries survive the reset, not when they are
  logged. It adds 2.0 us to the run's simulated time (306 to 308 us).

Protocol model cases
--------------------

Each counterexample of the protocol models is repeated at the ports: M1 to M9 in
``test=modelcases``, and M10 to M12 by three of revision 04's repair cases (next section). The
bench records every tx header, so the cases check the frames that follow a reset in order, by opcode,
bank and row. All the checkers above stay on throughout.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - case
     - what the bench does
     - checked beyond the checkers
   * - M1
     - ACT to a cold row of bank 0, ``rst_link_n`` falling in each of the eight core cycles around
       the ACT-2 lookup, ``rst_core_n`` pulsed for 100 ns from 20 ns later, the link released 200 ns
       after it fell; 1 us without commands, then the same ACT and RD16 to sector 0
     - ``lnk_tx_valid`` low and no tx frame for the microsecond; one FILL_REQ, for the new ACT;
       no dropped header counted
   * - M2
     - fills held, 63 rounds of four cold misses in four banks and a 100 ns core reset, then one
       live miss and RD16 to sector 0; the emulator then answers in order
     - the read returns the emulator's row after 252 stale frames; the dropped-header counter
       equals the number of stale frames
   * - M3
     - a dirty victim's EVICT cut by a core reset after 0, 1, 64, 127 and 128 data beats, with
       ``lnk_tx_ready`` held low through the reset; the victim is read back afterwards
     - one ABORT for a cut frame, none after 128 beats; the victim row holds the old data when
       aborted and the written data otherwise
   * - M4
     - a dirty victim evicted, the new row's FILL_DATA stopped after sector 0, WR16 to sector 0,
       then a 40 ns link reset; all sectors read back, the victim row fetched again
     - the replay is a FILL_REQ alone, with another sequence number; written data in sector 0
   * - M5
     - two cold misses in banks 2 and 6, a link reset of exactly 40 ns with the first FILL_REQ held,
       at the edge where it passes, just after it, and four link cycles later
     - both FILL_REQs again, in miss order; both rows read back
   * - M6
     - the emulator takes no FILL_REQ while it has two unanswered; three cold misses with a dirty
       victim for the second, and a link reset inside the EVICT
     - replay as FILL_REQ 1, EVICT 2, FILL_REQ 2, FILL_REQ 3; all three rows read back
   * - M7
     - RD16 to sector 0 at RL 8 after the FILL_DATA header, the two sector 0 beats offered from 30
       cycles before to 10 cycles after the read
     - as the checkers
   * - M8
     - M7 with AP, then ACT to the same bank at tRP and a read
     - ``stall_req`` falls; no violation logged
   * - M9
     - M7 at RL 10, the beats offered up to 12 cycles after the read
     - as the checkers
   * - M10
     - ``abort_link_reset``: steps 1 to 3 at three link-reset points
     - as that case; steps 4 and 5 (a second link reset after the first ABORT, no EVICT or a
       complete one at the core reset) are not driven
   * - M11
     - ``pending_row``: the write and read with PRE after the allocation (RL 17, 19 and 23), the ACT
       of X over the waiting row, the AP case, and a read dropped by PRE all banks
     - as that case; the sweep of the allocation over 14 cycles and a write dropped by a PRE before
       the allocation are not driven
   * - M12
     - ``pinned_access``: steps 1 to 3
     - as that case

The internal cycle in which a sector becomes valid is not seen at the ports, so M7 to M9 sweep the
arrival at the link pins instead. A link cycle is three core cycles, and the read is moved by zero,
two or four cycles in turn, so the arrival of sector 0 at the pins steps through every core cycle
from 27 before the read to 8 after it. On the current RTL an arrival 11 or more cycles before the
read gives no stall and one 10 cycles before gives a stall of three CKs, so the sector becomes valid
in every cycle from before the stall decision to well after the freeze. The read's data, its latency
on the host timeline and the stall rules are judged in each step. The reissue and the beat-select
reload themselves are internal and are judged only through the read data.

Two cases are run nearer the ports than the models state them:

- M2 asks for 70 rounds, 280 stale requests, and a FILL_REQ held at 255 unanswered. The interface
  guarantees stale answers only while fewer than 256 FILL_REQs separate them from their request and
  says nothing of a hold, so the outcome at 280 is open. The bench runs 63 rounds, which stays inside
  the guarantee, and does not check the hold.
- M1 asks for the link reset in the cycle in which the miss is allocated. That cycle is internal, so
  the drop is swept over the eight cycles around the ACT-2 lookup, whose cycle the interface gives.

Repair cases
------------

Revision 04 repairs seven faults of revision 03 that were seen at the ports with legal input. Each
has a directed case, written from the interface, that runs at the end of an existing run
(``retry_victim`` at its start). A case starts from a core and link reset together, so that a failing
case leaves nothing behind, and a fresh reset follows it. Errors inside a case are counted without
ending the run, at most 24 of them are printed, and the case ends in one line such as
``CASE pending_row: pass`` or ``CASE pending_row: FAIL, 25 errors``. The plusarg ``+case=NAME`` runs
one case alone after the power-up resets, and is not used by the sign-off runs. All the checkers
above stay on throughout. ``make repair-cases`` builds the bench twice, with revision 03's RTL
(commit 8c0e714) and with the present RTL, runs each case alone on both, and fails unless every case
fails on the first and passes on the second. CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - case
     - what the bench drives
     - checked beyond the checkers
   * - ``pending_row``
     - the miss queue held full by four fills, then ACT of row R in bank 14, which waits for a way.
       A RD16 of sector 49 at cycle 46 at RL 17, 19 and 23, a WR16 at WL 12 and an MWR16 at WL 19
       (tWR 0), each with PRE at host time 56 after the freeze. A RD16 with AP, then a RD16 of the
       closed bank. With every rule off, a WR16 of R and an ACT of row X in the stall window. A RD16
       of R followed by PRE all banks
     - the read returns R's sector, and a write is read back from R. The RD16 after the AP gives no
       beat and is logged as a state violation. X reads its own data and R its old data. The read
       before PRE all banks returns zeros
   * - ``abort_link_reset``
     - a dirty row of bank 11 evicted, a 500 ns core reset 20 link cycles after the EVICT header, and
       a 40 ns link reset while the core is still in reset: as the last padded beat passes, one
       cycle later, and 20 cycles later with ``lnk_tx_ready`` held low
     - an ABORT follows the padded frame, so the emulator never applies it, and the victim row is
       read back with its old data
   * - ``read_after_write``
     - every rule off. A WR16 with bytes masked at WL 16 read 20 cycles later. Masked writes read
       exactly at tWTR of 0 to 3. A plain WR16, a masked WR16 and an MWR16 each read 0 to 5 cycles
       after its last data beat, at RL 8, 16 and 23 and WL 4, 5, 12, 13, 18 and 19 (162 pairs), and
       each kind read exactly at the interface's boundary (first read beat 8 cycles after the last
       write beat) at RL 8 to 11 and the same WLs (36 pairs). The MWR16 case with a RD16 to closed
       bank 11 between the write and its read
     - every read returns the written bytes, and the log holds only the state violation of the RD16
       to the closed bank
   * - ``latency_change``
     - RD16 at RL 22 and 23, MRW of MR1 to RL 9 and 8 four cycles later, and a RD16 of another bank
       six cycles after the first; the same with MWR16 at WL 19 and 17 lowered to 4 and 5
     - each read's beats at its own latency with its own data, and each write read back from its
       own sector
   * - ``retry_victim``
     - every rule off. Bank 10 holds three dirty rows and a fourth whose fill is held, then hits on
       the dirty rows and misses in banks 0, 4 and 8 that fill the queue, and a fifth row of bank 10
       waits. Then the emulator answers
     - no EVICT, so the only frame after the waiting miss is its FILL_REQ
   * - ``pinned_access``
     - every rule off, RL 23 and WL 19. Row A resident in bank 1 and three rows with their fills
       held. ACT of A at cycle 0, a RD16 (then a WR16) of A at 4, PRE at 6, ACT of row E at 8 and a
       RD16 of E at 12, which stalls
     - A's read returns A's data, and A's write is read back from A and not from E
   * - ``zero_parameters``
     - every rule off. PRE two cycles after a WR16, RD16 of the same and of another bank group in
       the write's data, and ACT or REF two cycles after an AP that waits for tWR, tRAS or tRTP.
       Then tRP 8 with tWR 0, and an ACT-2 two and ten cycles after the end of an AP write's data
     - nothing logged in the first group. With tRP 8 exactly one tRP entry, for the early ACT, and
       the AP write read back

Where the repair leaves an outcome internal, the cases take the interface's word. In
``retry_victim`` the retry can only fire once the first held fill has been written, so the model
counts the fourth row's way as filled from its last beat on. The model lets a write's pin end at the
end of its data, so in ``pinned_access`` the miss of E is judged as waiting, or as not known.

On the revision 03 RTL every case fails and the rest of each run passes. The messages are these:

- ``pending_row``: at RL 19 and 23 ``read beat 0 (bank 14 row ... sector 49 ...): data
  0000000000000000 dmi 00, expected ...``, and the written sector read back without its bytes for
  both writes. ``phy_rd_valid is 1 with no beat due`` four times for the RD16 after the AP. ``host
  traffic not done after 4000 cycles`` and X's sector 20 read back with R's bytes. RL 17 and the
  read before PRE all banks pass.
- ``abort_link_reset``: in all three points ``no ABORT after the padded EVICT of bank 11 ...``,
  ``EVICT bank 11 row ... sector 0: data ..., expected ...`` and ``frame with opcode 1 after a cut
  frame, where ABORT was due``.
- ``read_after_write``: input A, tWTR 0 to 2, and at RL 8 every masked read 0 to 3 cycles after the
  last data beat and every plain read in that beat, each as a read beat with the old bytes (32 reads).
  RL 16 and 23 pass. The MWR16 read behind the RD16 to the closed bank fails the same way. The log
  after the sweep holds ``VIOL_STATUS 0x0100``, a tWTR_L entry although the rule is off.
- ``latency_change``: the RL 22 to 9 pair swaps its data, and both write pairs read back each
  other's bytes. The RL 23 to 8 pair passes.
- ``retry_victim``: ``model: FILL_REQ bank 10 row ...: EVICT of row ..., but the LRU victim is row
  ...``, ``retry of bank 10 row ... evicted row ...`` and the frame check.
- ``pinned_access``: the RD16 of A returns E's sector, the RD16 of E returns A's written bytes, and A
  read back lacks them.
- ``zero_parameters``: one log line for each of the eight checks, for example ``tWR 0, PRE before
  the end of write data: VIOL_STATUS 0x1000, VIOL_COUNT 1, VIOL_FIRST 0x80000c00, expected 0x0000,
  0, 0x00000000``. The tRP 8 check passes.

The cases add 8% to the simulated time of the twelve runs (1,145 us against 1,058 us). On the
repaired RTL the sign-off bench check gave 45 to 52 s for the twelve runs with the machine loaded
(34 s before the repairs on a quiet machine), over the command's 40 s guide, which it notes without
failing. The runs pass on both netlists from three random starts and from all ones (runs 043 and
048), after
the model was made to read a sector's host view only where one exists: a conditional read of a
missing key created it, with a random mask from a random start. Not covered:

- ``retry_victim`` fails on revision 03 when it runs first in its run. Later in the misses run, after
  fresh resets, the same input gave the right victim on revision 03, and moving the host commands by
  two and four cycles or the fill release by a link cycle did not bring the fault back. The cause of
  the difference was not found.
- ``read_after_write`` judges reads at and beyond the interface's boundary. Closer reads have a free
  order and are not judged; with the boundary moved 1 to 3 cycles closer, every read at RL 8 to 11
  returned the old bytes.
- The way pin of the model follows the interface's rule and a margin, not the exact cycle in which
  a repaired core lets a way go.

Repair cases of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 (commit 653a457) still has three faults that legal input shows at the ports: a read that
returns the bytes of another write, and two hangs behind a stalled miss. Each has a case of the same
form as the seven above. ``make repair-cases-3.0``, which ``make repair-cases`` and so CI include,
runs each alone on release 3.0's RTL, where it must fail, and on the present RTL, where it must pass.
``pinned_ways`` can only hang when writes pin every way of a bank, which takes 2 or 3 ways, so the
target also runs it on builds of each RTL with ``WAYS`` set to 3 and to 2 in copies of
``rtl/lmm_pkg.sv`` under ``build/repair_cases``. At 3 ways it must fail on release 3.0's RTL and pass
on the present RTL, and at 2 ways it must fail on release 3.0's RTL and pass on the present RTL
(revision 05, next section). The standard build runs it at 4 ways in the misses run, where it must
pass.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - case (run)
     - what the bench drives
     - checked beyond the checkers
   * - ``read_beside_write`` (dmi)
     - every rule off, rows open in banks 0, 4, 8 and 12. First WR16s of bank 8 whose last data beat falls
       from four cycles before to six after the rise of ``stall_req`` for a read of a held fill in
       bank 6 (as far as WL allows). Then rounds of a write of bank 0, three writes of banks 4 and 12, a write of
       bank 8 and a RD16 of the bank 0 sector, timed so that its macro slot falls one CK before, in
       or one CK after the wait of the bank 8 write between its last beat and its slot. The three
       writes between move the bank 0 write by five descriptor entries a round, so eight rounds put
       it in every entry. RL 8 and WL 4 with WR16s (the bank 8 one with bytes masked), the same with
       MWR16s, and RL 15 and WL 17 with an MWR16 of bank 0 beside a WR16 (72 reads)
     - every read returns its own sector as written, and nothing is logged
   * - ``act_in_stall_window`` (stalls)
     - every rule off, the miss queue held full by four fills, then ACT of row E in bank 14, which
       waits for a way. A RD16 of E at cycle 0 with AP, and in a second pass without, then the
       ACT-1 of row X in bank 14 at cycle 4, so that its ACT-2 follows the freeze. The fills are
       then released
     - ``stall_req`` falls within 6,000 cycles, the frames are FILL_REQ of E and then of X, the read
       returns E's sector, and X and E read back their own data. Without AP the ACT-1 is logged as
       a state violation
   * - ``pinned_ways`` (misses)
     - every rule off, WL 19. Every way of a bank holds a filled row. Each row in turn is opened and
       given an MWR16 with AP, six cycles apart, then ACT of row E and a RD16 of E, which stalls.
       RL 17 to 23, a new bank each
     - ``stall_req`` falls within 6,000 cycles, the read returns E's sector, every write is read
       back from its own row, and nothing is logged

A hang must not end the run, so both hang cases wait for ``stall_req`` to fall for at most 6,000
cycles (the four held fills take about 2,000). A case that times out counts an error, the host drops
the command that the freeze left half sent, and fresh core and link resets follow before the next
pass, so the cases after it start clean.

On release 3.0's RTL the three cases fail with these messages:

- ``read_beside_write``: 24 errors, all four beats of six reads, in every setting. The slot one CK
  before and the slot in the wait fail, each for one entry, and the slot one CK later passes. For
  example ``read beat 0 (bank 0 row 0x3e0f5 sector 1, ...): data 71ff99a1b19aaa9e dmi 00, expected
  71ff998eb19a7afd dmi 00``, where the unmasked bytes of the bank 8 write replace the sector's own.
- ``act_in_stall_window``: with and without AP, ``stall_req still high 6000 cycles after the fills
  were released, 0 FILL_REQs since the ACT of row E``.
- ``pinned_ways`` at 2 and at 3 ways: at every RL from 17 to 23, ``stall_req still high 6000 cycles
  after the RD16 of row E``. At 4 ways it passes, because the first write is done before the freeze.
  On the present RTL it passes at 2, 3 and 4 ways.

The cases add 65 us to the simulated time of the twelve runs (1,294 us against 1,229 us): 13 us in
the dmi run, 17 us in the stalls run and 35 us in the misses run. Of the stalls run's 17 us, 10 us
are the two time-outs, and without the hang the case waits only for the fills. The sign-off bench
check took 56 s and 59 s for the twelve runs in two tries on the loaded machine, and the same twelve runs in three
parallel jobs took 49.5 s of run time against 45.9 s without the cases. Not covered:

- ``read_beside_write`` runs its rounds after three to six writes whose last beat falls around the
  rise of ``stall_req``. Which of them the fault needs is not seen at the ports, and other orders
  of writes and stalls before the rounds are not driven.
- The expected outcome of ``pinned_ways`` at 2 ways is what the interface requires, the stall ending
  and every access done on its own row. Which way E takes, and when, is left to the model's rule for
  unsure victims.
- 5 ways is not built, and at 3 and 2 ways only the pinned cases run: the other directed cases
  assume four rows a bank (``retry_victim`` and ``pinned_entries`` fail at 3 ways on any RTL, and
  ``retry_victim`` and ``pinned_access`` at 2 ways).
- The ready register takes the tag of its write's descriptor as it stands when the last beat is
  captured. If that write's pending row is given its way in that very cycle, the tag holds the old
  way and the write counts as not waiting, so a read of its sector in the next few cycles would miss
  its bytes. This needs a retry in the capture cycle of a write to a pending row with tWTR broken or
  0, and no case drives it.

Repair cases of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 05 mends the hang at 2 ways per bank with held sectors (interface, Row cache). Six cases
drive it, each alone by ``+case`` and all in the misses run. ``make repair-cases-3.1``, part of
``make repair-cases`` and so of CI, builds the RTL of commit 93e7f52 (revision 04) and the present
RTL at 2 and at 3 ways. Each case must fail at 2 ways on revision 04 and pass at 3 ways there, and
pass at both on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - case (run)
     - what the bench drives
     - checked beyond the checkers
   * - ``pinned_ways`` (misses)
     - as in the release 3.0 table: MWR16s with AP pin every way, then a stalled RD16 of a new row,
       RL 17 to 23
     - as there, and at 2 ways the new row's first frame is a FILL_REQ with no EVICT ahead and the
       row takes two FILL_REQs (one at 3 and 4 ways)
   * - ``pinned_reads`` (misses)
     - the same with RD16s with AP pinning the ways, at RL 22 and 23, whose slots come after the
       read line stops
     - the stall ends, every read returns its row's data, frames and counter 9 as above
   * - ``pinned_write_stall`` (misses)
     - the ``pinned_ways`` setup with the stalled access an MWR16 and, in another pass, a WR16 of the
       new row, at RL 17, 20 and 23
     - the stall ends and a later read of the sector returns the write merged into the row's data
   * - ``pinned_drop`` (misses)
     - the stalled MWR16 of ``pinned_write_stall`` done on its held sector, the new row kept from a
       way by a full miss queue and a paused fill, then a PRE of the bank, an ACT of another row, or
       nothing
     - after a PRE or ACT, an ACT of the row and a RD16 of the sector return the write within 4,000
       cycles with the link still paused; without them the row is given a way unopened, a later ACT
       of it is a hit (counter 6) and the read returns the write
   * - ``pinned_two_banks`` (misses)
     - three stalled RD16s in bank 4 and one in bank 11 at RL 23, each bank with both ways pinned, the
       second bank's read while the first bank's held sectors are still taken
     - both stalls end and every read returns its row's data; bank 4 takes two to four FILL_REQs
   * - ``pinned_held_count`` (misses)
     - bank 6 pinned through a freeze with a RD16, WR16 and RD16 of its new row at RL 13, one CK
       apart; then bank 9, whose row opened before them, pinned and stalled with two writes as soon
       as the host resumes
     - both stalls end, every sector reads back, the frames and counter 9; five held sectors are
       taken at once

On revision 04's RTL at 2 ways every case hangs (``stall_req still high 6000 cycles after the ...
of row E``: 7, 2, 6, 3, 2 and 1 errors), and at 3 ways each passes. On the present RTL all six pass
at 2 and 3 ways, and at 2 ways with seeds 1 to 3. ``pinned_held_count`` also passes with four held
sectors (commit ee08bee): bank 6's first pin lands before bank 9 can freeze, so bank 6's row gets its
way and its fill frees the held sectors while bank 9 waits. At 4 ways the held sectors do not exist: the
synthesized netlist of the present RTL at 4 ways was proved equal to revision 04's RTL with only its
ID changed (EQUIVALENT, 9 s), and the twelve runs pass there.

The layout of release 3.1 holds 14 copies of clock gates that the tree and ECO clock steps made
(``clock_gate_split_*``, ``clock_eco_copy_*``), which have no partner in the reference. Before the
proof of the layout netlist, ``scripts/merge_gate_copies.py`` folds each copy into the gate whose
clock, enable and scan enable trace back through buffers and inverters to the same nets, and stops
where no gate matches. Without the fold the proof ended undecided after its 780 s budget (CI at
commit 8618ec7); with it the netlist is proved equal in 23 s. The script was seen to stop on a copy
whose enable was moved to a data net, and with the enable moved to another gate's enable the proof
ended undecided (exit 2), which fails ``make equivalence-layout``.

Not covered at 2 ways: a link reset during a fetch, a read of a held sector at the read-after-write
boundary and a lookup in the last cycle of the fill of a way with held sectors.

``pinned_two_banks`` holds at most three held sectors at once, because two of bank 4's reads fit
before its freeze and the third's held sector is given up when the row gets its way.

Repair cases of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 06 mends the hang at 2 ways in which one bank's rows, each dropped with written held
sectors while the next row waits in that bank, kept all six held sectors. ``pinned_drop_chain``
and ``pinned_drop_chain_long`` drive it, each alone by ``+case``, and neither is in the twelve runs.
``make repair-cases-3.2``, part of ``make repair-cases`` and so of CI, builds the RTL of commit
242518a (revision 05) and the present RTL at 2 and at 3 ways. ``pinned_drop_chain`` must fail at 2
ways on revision 05 and pass at 3 ways there, and pass at both on the present RTL. ``make
known-hangs`` runs both cases on the committed RTL: ``pinned_drop_chain`` must pass at 3 and 2 ways,
and ``pinned_drop_chain_long`` must pass at 3 ways and fail at 2 ways while signoff/pending lists
``drop-chain-long`` (below).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - case
     - what the bench drives
     - checked beyond the checkers
   * - ``pinned_drop_chain``
     - every timing parameter 0, WL 19, RL 17. Bank 3 holds rows A and B, filled. Four phases 64
       cycles apart: PRE of bank 3 (from the second phase on), ACT and MWR16 with AP of A sector 10
       and of B sector 11, ACT of a new row E, RD16 of sector 0 and WR16 of sector 1, then misses in
       banks 12, 14 and 15 and their PREs. E's FILL_DATA frame is held after sector 1 until the next
       phase's ``stall_req`` rises. Phase k's MWR16s write only the bytes whose index is k modulo 4
     - ``stall_req`` rises in cycle 4 of each RD16 of E and falls within 20,000 cycles, with E's frame
       held after sector 1. E's read returns its sector. Sectors 0, 1, 10 and 11 of A, B and every E
       then read back every write in its own row and nowhere else, and nothing is logged
   * - ``pinned_drop_chain_long``
     - the same in six phases, and phase k's MWR16s write only the bytes whose index is k modulo 8.
       Five dropped rows and the last row's two stalled accesses need more than six held sectors,
       so dropped rows must take ways of bank 3 between phases
     - as for ``pinned_drop_chain``, over A, B and the six rows E

At 2 ways each dropped row of bank 3 keeps two written held sectors. On revision 05 the stall of the
fourth phase stays high with every FILL_REQ answered and the link idle (``stall_req still high 20000
cycles after the accesses of row E in bank 3``, 1 error). ``pinned_drop_chain_long`` hangs there in
the same phase with the same message, at seeds 1 to 3. At 3 ways E takes the free way and nothing
is held, and both cases pass on revision 05 and on the present RTL. On the present RTL
``pinned_drop_chain`` passes at 2 and 3 ways, and at 2 ways with seeds 1 to 5.

``pinned_drop_chain_long`` fails at 2 ways on the present RTL with 10 errors and no hang, a listed
miss (signoff/pending, ``drop-chain-long``). In phase 4 the dropped row E0 is given bank 3's least
recently used way, which holds A, as the interface's Row cache now allows. The reference model
learns of a dropped row's way only from its FILL_REQ, about 400 cycles after A's EVICT, so it
expects phase 4's ACT of A to hit where the core misses. A's MWR16 then stalls 12 cycles earlier
than the case's phase check expects, the ACT of B drops the waiting row A, and that MWR16 is dropped
with it, as the interface says for every write to a dropped row. Its bytes are then missing from A's
EVICT and read-back. The case and the model still hold revision 05's rule that A and B hit in every
phase, which six held sectors cannot keep for six such phases. They have not been brought to the
new rule.

At 2 ways the reference model keeps, per bank, every fetch without a way whose frame is still due
and every dropped row whose held sectors wait for a way, with those sectors and whether a write was
done on them, because one bank can hold several of each in a chain like this one.

A dropped row could also wait behind the lowest-numbered dropped row of another bank that has a row
waiting. We found no legal sequence at 2 ways that shows a hang or a lost write through it, and no
case is kept for it. The other bank holds a waiting row through a freeze only if the freeze's own
pins hold its ways, so outside the stalling bank that row gets a way as soon as the miss queue
drains, which every freeze needs for its own fetch. In trial chains of three to five phases over
banks 3 and 9, with two or three stalled accesses in the last phase, revision 05 hung only where the
stalling bank's own dropped rows and stalled accesses needed more than six held sectors.

Conventions the bench assumes
-----------------------------

The interface leaves these open, and the bench follows the core where it shows a choice:

- Burst byte i is bits 8i+7 to 8i of the 256-bit sector that the link carries, low half first.

Not covered
-----------

- A stall of exactly one CK: stall falls at least five cycles after the sector becomes valid, and the
  sweep of sector arrival around the decision gave no stall shorter than two CKs.
- Resets in every beat of a link frame: three points per frame and direction are run.
- The exact cycle in which ``stall_req`` falls; only its lower bound is checked.
- Output values outside valid beats (``phy_rd_data``, ``lnk_tx_data``, ``reg_rdata``), which the
  interface does not give.
- The exact ``lnk_rx_ready`` threshold of 61 beats. The FIFO level is not seen at the ports, so
  the bench checks only that ready falls under back-pressure and that no beat is lost.
- Four stalled accesses at once. The host pauses two cycles after ``stall_req`` rises, so at most
  three column commands, one CK apart, are decided before the freeze, and the stall rises again only
  after the table has emptied. The bench never fills the last of the four stall-table entries.
- A PRE or PRE all banks that drops the pending row of an access in the third stall-table entry.
  That entry is taken only by the third access decided before the freeze, and a PRE after it
  would be a fourth command in the window, so the table is empty again before the host can send
  one. The sign-off draw's mutant that keeps that entry from being dropped by a PRE survives for
  this reason.
- Stale answers 256 or more FILL_REQs behind their request (M2 as the model states it).
- Scan shift, which has its own simulation.

Checks on the layout
--------------------

The sign-off command judges the layout as a whole. These checks cover what it does not measure,
and each runs in ``make signoff`` on the layout after the ECO round. Each was seen to fail once on a
damaged input, named in the last column.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - seen to fail on
   * - scan shift (``make check-scan-shift``)
     - a pattern shifted through all 16 chains of the layout netlist comes out intact
     - a bad input when the check was written (commit 47f2958)
   * - reset X (``make check-reset-x``)
     - no control output unknown after reset, four-state, on the RTL, the synthesized and the
       layout netlist
     - a bad input when the check was written (commit 47f2958)
   * - scan-enable proof (``make check-scan-enable``)
     - every scan flop's and clock gate's SE reaches ``scan_en`` through buffers and inverters only,
       with an even count of inversions, which the shift SDC's cut into D relies on
     - one SE rewired to a functional net, one to ``scan_mode``, and the root buffer made an inverter
   * - route checks (``make check-route``)
     - no router DRC, one piece per supply, legal macros, every supply pin connected, no unrouted
       or open net, no SDC query that matches nothing, no unconstrained endpoint beyond the two
       unread address bits, and no negative slack by mode and corner outside ``signoff/pending``
     - a database copy with one macro turned, moved off its tracks and overlapping, one VDD pin
       cut, one net's wires removed; a DRC report with one stray line; an SDC with an empty query
   * - clock checks (``make clock-checks``)
     - ck_core insertion delay 300 to 380 ps at SS at every flop and SRAM clock pin, with the 5%
       derate; port registers within 60 ps; every ck_core sink in exactly one row of the offset table
     - the current layout (the window, see README.md); for the offset table, an SS table with one
       group taken out
   * - layout figures (``make check-layout-figures``)
     - hold buffers under 7% of cell area, SLVT at most 25% of cells, the outline 1.2:1 and the
       starting utilization 62%. Hold buffers are the cells named ``hold*`` and every delay cell
       off the clock network, whatever its name
     - the layout of run 008 (hold buffers 8.35%), a bad input when it was written, a DEF without
       its NETS section, and a DEF with one ``hold*`` delay cell renamed (still counted)
   * - clock slew (``make clock-slew``, part of the clock checks)
     - every pin of every clock tree within the flow SDC's ``set_max_transition -clock_path`` (50 ps)
       in both modes at SS, TT and FF
     - the layout of run 011 (30 pins at SS)

The offset table (doc/offsets.rst) is written by ``make offset-table`` from the layout after the
ECO round and its SPEF, in functional mode, with one session at SS and one at FF. Each session walks
the ck_core tree down from its port and puts every sink in one group, then times each group with one
path search into its pins and one out of them. The merge fails when the groups do not add up to the
ck_core sinks, when a sink is not reached from the port, or when a group is empty although the layout
has the cells that make it (SRAM clock pins, launch buffers, port registers, padded clock gates or
pads at plain leaves). On the current layout the table holds 17,944 sinks, which are 17,924 registers
and 20 SRAM clock pins. The register search of the layout program does not return the write clocks of
the two tx FIFO macros, so the table takes SRAM clock pins by their clock, and the window check
also takes them by their clock and counts 17,944 as well. The merge was seen to fail on two inputs:

- the SS table without the row of ``u_data_path.u_read_mux``, which printed
  ``offset table: FAIL, SS: the groups hold 17816 pins, but ck_core has 17944 sinks``;
- the SS table without its launch rows and with the sink count lowered by their 567 pins, which
  printed ``offset table: FAIL, SS: the launch group is empty, but the layout has 74 launch buffers
  (clock_launch_delay*)``.

The SRAM rows of the offset table take their clock gate from the layout. A gated SRAM clock pin must
be driven by its gate alone, or through one buffer that the gate alone drives and that drives the pin
alone, which is what the ECO round's clock step builds (``clock_gate_buffer*``). Each session writes
any other path below a clock gate, and any ``clock_gate_buffer`` cell outside such a path, as a
fault, and the merge fails on it. We saw it fail on four copies of the release 2.0 database edited at
data macro 8: a second load on the gate output, a second buffer after the first, a delay cell between
gate and buffer, and the buffer's input moved to the gate's own clock net. The walk before this change
passed all four, three of them with the macro's row quietly missing its gate. On the release layout
it finds no fault, and the table is unchanged.

Every clock-check session runs under ``CHECK_TIMEOUT`` (900 s), and on this layout one takes about
4 s and 1.2 GB. The layout program writes nothing when it is stopped, so after a failed session the
target prints the cause read from the exit status and fails. With ``CHECK_TIMEOUT='timeout 3'`` it
printed ``offset table SS: session ended early, stopped by the time-out after 3 s (exit status
124)``, and with the session killed ``killed by signal SIGKILL (exit status 137)``. The earlier run
that ended silently during its SS session most likely met this time-out while the machine was short
of memory. The kernel log holds no crash of the layout program and one out-of-memory kill of another
process that day, and a kill from outside would have left a line. Its own log was overwritten by the
rerun, so the cause is inferred, not seen.

The route checks time the layout with the flow's own extraction, and the sign-off command with its
own, so their slacks differ by up to 20 ps (run 009). Only the command's figures sign off.

Revision 02
-----------

Release 1.3 built revision 02 as an ECO, with its bench as ``eco/bench.patch`` on the release bench
(commit 566bcb6). From release 2.0 that bench is ``tb/`` itself. The reference model saturates
its counters and expects ID 0x4C4D4D02, and counter 10 is followed from its last load so that it
saturates like the others. The design may have twelve runs, so ``+test=random +seed=3`` became
``+test=saturation +seed=3``. It reads ID, loads all 14 counters near the top and replays the same
seed-3 traffic, whose first 693 commands are unchanged. After a core reset it takes each counter from
0xFFFFFFFC past the top with its own events, loads it while saturated, and loads 0xFFFFFFFE for two
more events. It then loads counter 10 at 0xFFFFFFFF, 0xFFFFFFFE and 0x1000 during a held stall, in
which an event falls in every cycle, walks counter 12 across every count with one bit low, and reads
the unmapped rest of the counters' page. On the release 1.2 RTL the patched bench fails the
registers, resets and saturation runs.

The sign-off mutant draw seldom lands on the new lines, so eleven hand-written mutants of the change
(``tests/cases/mutants/``, run by ``make hand-mutants``: saturation ignored, without bit 0, 17 or 31,
blocking a load, only in counter 0, counter 13 wrapping, the event added to or winning over a load at
the top, either ID bit wrong) and runs the saturation run on each. It fails unless every mutant is
caught and the unmutated copy passes, and it was seen to fail with the release 1.2 bench, which
catches none of them. Not covered:

- A load and an event in one cycle below the top: the register port is asynchronous, so the load's
  cycle is known only within about 196 cycles. At 0xFFFFFFFF the check is exact.
- Counter 10 at 0xFFFFFFFE sees at least two events, since a stall's length cannot be set.
- Counters other than 12 are not walked bit by bit; they are checked as they pass 0xFFFFFFFF.

At release 1.3 the own checks ran on the revision 02 layout with ``make eco-own-checks``, and its
netlist was proved equal to the patched RTL with ``make eco-equivalence``; ``make release-1.3``
rebuilds that release from its commit.

SRAM clock gates
----------------

Release 2.0 gates every SRAM clock pin by the enable that the pin samples (plan, SRAM clock gates).
A gate that is always enabled only wastes power, so it is not a functional mutant, and the sign-off
command's proof sets such mutants aside. Six hand-written mutants in ``tests/cases/mutants/`` change
what a gate sees: a data-macro gate on its write enable or on no enable, and register-file gates on
the other port's enable, on the other port's clock or on no enable. ``make hand-mutants`` runs the
saturation, workload and misses runs on each of the 17 mutants and catches all of them. The gates'
enables are timed like any other path, with no exception, and the sign-off command's gate-level runs
(gatesim) pass on the routed netlist.

The abstract of every later layout is held to release 1.3's size and signal pins by ``make views``
(``scripts/compare_views.py --before-def`` on ``signoff/release_1.3_pins.def``), which was seen to
fail on a LEF with the ``ck_core`` pin moved by 1 um.

Revision 03
-----------

Revision 03 clears VIOL_COUNT and VIOL_FIRST only on a write with bit 31 set, and the bench clears
the log with 0x80000000 in those two registers. Release 2.1 built it as an ECO with the bench as
``eco/bench.patch``, which is now part of ``tb/``. The workload run was unchanged by it (its figures
and log equal the revision 02 bench's). The cases of the change are at the end of
``test=violations``, after a core reset, so that refresh checking starts again from no bank:

- Writes away from log events. With two state violations logged (PRE to closed banks 10 and 11),
  VIOL_COUNT and VIOL_FIRST are written with 0x00000000 and 0x7FFFFFFF and must keep their values,
  and the count goes on from there. A write of 0x80000000 then clears each register alone, and
  0xFFFFFFFF clears both. VIOL_STATUS written with bit 31 alone must not change. ID is read at byte
  addresses 0 and 2.
- The saved window written back. VIOL_STATUS, VIOL_COUNT and VIOL_FIRST are read and written back
  with the values read, and only VIOL_COUNT keeps its value. VIOL_STATUS is RW1C, and a valid
  VIOL_FIRST has bit 31 set, so both clear, as the interface says under Revisions.
- A log event in every cycle. With tREFI 1, bank 5 is logged as overdue in every host cycle once it
  has been refreshed. In this stream both registers are written with bit 31 clear and then set, and
  VIOL_STATUS with bit 31 alone and with the tREFI bit. The model cannot place a register write in
  its core cycle, so the expected values come from the old values that the writes return and from
  counter 11, which counts the same events and is never cleared. After the clear, VIOL_COUNT must
  hold exactly the events from the clearing write's own cycle on. VIOL_FIRST must keep its entry
  through writes with bit 31 clear. The run fails unless the stream gives one log per host cycle,
  within four cycles.
- Clears against a single event. With tREFI 721 the overdue log falls about one cycle later against
  ``ck_reg`` in each interval. A clearing write to VIOL_FIRST, and an RW1C write of the tREFI bit to
  VIOL_STATUS, are moved across the event one cycle per trial, in 144 trials each. The event must be
  either in the old value, and then cleared, or in the register after the write. A write that wins
  over the event of its own cycle leaves neither. The run also fails unless the trials reach both
  sides of the write's cycle without a gap. On the current RTL the write takes effect 35 host cycles
  after the request.

The sign-off mutant draw did not land on the changed lines, so 17 hand-written mutants of the change
are kept in ``tests/cases/mutants/`` with the others, and ``make hand-mutants`` runs them with
``test=violations`` among its runs:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - change
   * - ``count_clear_ignores_bit31``, ``first_clear_ignores_bit31``
     - any write clears the register, as in revision 02
   * - ``count_clear_on_bit30``, ``first_clear_on_bit30``
     - the clear is gated by bit 30
   * - ``count_clear_on_bit31_low``, ``first_clear_on_bit31_low``
     - the clear is gated by bit 31 inverted
   * - ``first_cleared_by_count_write``
     - VIOL_FIRST clears on a VIOL_COUNT write with bit 31 set
   * - ``count_event_lost_in_clear``
     - a clear of VIOL_COUNT drops the event of its cycle
   * - ``count_event_lost_in_any_write``
     - any write to the log window drops the VIOL_COUNT event of its cycle
   * - ``first_entry_lost_in_clear``
     - a clear of VIOL_FIRST drops the entry of its cycle
   * - ``first_taken_in_any_write``
     - a VIOL_FIRST write with bit 31 clear replaces a valid entry with the entry of its cycle
   * - ``status_clear_needs_bit31``
     - VIOL_STATUS clears only on a write with bit 31 set
   * - ``status_cleared_by_bit31``
     - bit 31 clears every VIOL_STATUS bit
   * - ``status_cleared_by_count_clear``
     - a VIOL_COUNT clear also clears VIOL_STATUS
   * - ``status_event_lost_in_clear``
     - an RW1C write drops the VIOL_STATUS bit set in its cycle
   * - ``id_bit_0_wrong``, ``id_bit_1_wrong``
     - ID reads 0x4C4D4D02 or 0x4C4D4D01

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make eco-bench``
     - lock, design and bench pass, 12 of 12 runs ``BENCH PASS``; burst interval 4, read latency 8
   * - ``make eco-function``
     - line coverage 99.70% (1,314 of 1,318), branch coverage 99.09% (547 of 552); sign-off mutants
       30 of 30 in the general draw and 19 of 20 in the control draw, the survivor an inverted
       compare in ``lmm_stall_control.sv`` (line 164) outside the change
   * - ``make eco-mutants``
     - 17 of 17 caught, the unmutated copy passes
   * - revision 02 bench on the revision 03 RTL
     - violations, registers, resets, modelcases and saturation fail on the unmutated copy; the
       other seven runs catch none of the 17 mutants

The new checks were seen to fail on the mutants above. The check that the stream logs once per cycle
failed with tREFI 2 in its place, and the gap check failed while the sweep's blocks did not overlap.

Not covered:

- The interface does not give the core cycle of a register write. The exact VIOL_COUNT check takes
  the returned old value as the register's value in the cycle of the write, and the sweeps find that
  cycle only by moving the event across it.
- The sweeps are ended by a core reset rather than by writing tREFI 0, because the interface leaves
  open whether an interval that is already running still ends in a log after tREFI is written 0. The
  current RTL logs it once.
- Only overdue refresh logs meet the writes in their cycle. Violating commands come at most once per
  CK and are not swept against the writes.
- A clear of VIOL_COUNT at 0xFFFF in the cycle of an event is not run.
- Writes with bit 31 clear use 0x00000000, 0x7FFFFFFF and the values read back, and no other data.

The layout of release 2.1 is checked by ``make release-2.1`` as follows, besides the sign-off
command and the own checks of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail on
   * - ``make eco-layout``
     - release 2.0's DEF digest before the change, no cell added, moved or changed, and the list of
       used spares equal to ``eco/spares_used.txt``
     - a trial whose count clear missed setup by 4.2 ps at SS (the stage stops on a miss at an end
       of the change)
   * - ``make eco-paths``
     - setup and hold through every used spare's output at SS and FF in both modes, one corner a
       session (shift mode leaves these paths untimed, and the report says so)
     - a list naming a spare that is not in the layout
   * - ``make eco-masks``
     - the GDS layers that differ from release 2.0's, shape by shape, with no cell placement changed
       and only metal and via layers changed
     - copies of the release 2.0 GDS with a moved wire, a moved cell and a changed cell definition
   * - ``make eco-equivalence``
     - the release 2.1 netlist equal to revision 03's RTL (15 s)
     - the same netlist against revision 02's RTL (the negative case below)
   * - ``make eco-equivalence-negative``
     - the release 2.1 netlist differs from revision 02's RTL with a trace: from reset with an ID
       read held on the register port, ``reg_rdata[0]`` differs (113 s)
     - the netlist against revision 03's RTL, which it proves equal (exit status 0, target fails)

The negative case of release 1.3 ended undecided, because a search from any power-up state found no
relation between the registers and no port that showed the difference. From reset, with the read
held, the difference reaches a port in 34 frames.

