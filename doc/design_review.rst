Design review
=============

The plan was reviewed twice, and release 2.0's changes once more, against the requirements by
readers who had only the requirements and the plan. Each row is a case they worked through that
broke the plan, the fix now in doc/plan.rst and doc/interface.rst, and the test or run that covers
it. Bench runs are named by their ``+test=`` argument (doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - high
     - RL 10, hits R0 and R1 at tCCD, then R2 to a sector in flight. The freeze caught R1 between its
       macro edge and the read register, and the macro drives X on the next edge without CE, so R1
       returned X or evict data.
     - Only the delay line and address stage freeze. Reads past their macro access finish into a
       two-burst read buffer and only the serializer waits.
     - bench ``stalls`` (every phase of a preceding hit, RL 8 to 15)
   * - O2, L2
     - high
     - Cold start with ACT to five banks at tRRD, or five rows of one bank at tRC: the fifth miss found
       the queue full or every way pinned, and either overwrote a dirty victim or sent no FILL_REQ.
     - A miss allocates only with a free entry and an unpinned way; otherwise it waits in the bank's
       pending register for a retry lookup, and its accesses stall.
     - pipeline model; bench ``coldstart``
   * - O3
     - medium
     - Latency counted from the cycle after the last CA edge was 10 at the ports, over the 8 required.
     - RL counts at the ports from the first CA edge; the pipeline starts on the first edge.
     - bench figure ``read_latency_cycles``
   * - O4
     - medium
     - RD16 to bank 0 then bank 1 four cycles later breaks tCCD_L, while bank 0 then bank 4 is legal.
       One tCCD either misses the first or logs the full-rate stream.
     - Bank = {BG, BA}; tCCD_L and tCCD_S, tWTR_L and tWTR_S by bank group, tCCDMW per bank. The
       throughput workload alternates bank groups.
     - bench ``violations``; bench figure ``burst_interval_cycles``
   * - O5
     - medium
     - DM and write DBI both on: a byte sent as 0x00 with DMI high and a byte sent as 0xFF with DMI
       low are both misread if DMI means only mask or only inversion.
     - DMI decoded in three ways from MR3; with both on, DMI low and five or more ones masks.
     - reference model; bench ``dmi``
   * - L1
     - high
     - stall_req registered at the end of cycle 2 while the core froze from cycle 3; a one-cycle stall
       left the host's and the core's timelines a cycle apart for good.
     - Stall changes only at CK boundaries and lasts at least one CK; the host pauses P = 2 cycles after
       it; the core freezes on stall delayed by P.
     - pipeline model; bench ``stalls``
   * - L3
     - high
     - Core reset after the emulator took an EVICT header and 99 beats; with no frame delimiter the
       emulator took the next FILL_REQ as evict data and never served it.
     - Framers, beat counters and the sequence counter are in the link domain and survive a core reset;
       a cut frame is padded and followed by ABORT; rx drops the rest of a frame in flight.
     - link model; bench ``resets``
   * - L4
     - medium
     - Register write to a core parameter with rst_reg_n falling before reg_ack: the register was
       written although the plan said the access was dropped.
     - The outcome is fixed by the commit point: a request that reached the core is performed; reads
       have no side effects.
     - bench ``resets`` (register reset in each cycle of a write and of a read)
   * - L5
     - medium
     - ASAP7 has no scan flop with a reset, so flops with asynchronous reset could not join the chains,
       and synchronizers on chains reset their domain while shifting.
     - Synchronous resets everywhere; the reset synchronizer flops are the only flops off the chains and
       are forced inactive in scan_mode.
     - scan shift simulation; sign-off crossings and structure
   * - B1
     - high
     - Macros at 300 ps and launch registers at 370 ps fall outside 300 to 380 ps once the 5% derate is
       applied (285 and 388.5 ps).
     - Nominal arrivals between 316 and 362 ps: macros near 320, launch registers near 355, the rest 340.
     - own insertion-window script at SS, early and late
   * - B2
     - high
     - The directory slot over the centre pair was 75% full before clock, hold and repair growth.
     - The region runs to the north edge (about 9,600 um2, 57%); the register port moves to the north
       band over the side pairs.
     - floorplan check in CI: region density at placement
   * - B3
     - medium
     - The stage budget assumed 65 ps for flop and OCV where SDFH clock-to-Q alone is 77 to 94 ps.
     - Stage restated as 660 ps; the lookup and the read's cycle 2 are designed to it.
     - placed timing at SS (runs/)
   * - B4
     - medium
     - The unit table lost 21% of cells at 2 ways where the requirement says a third; at 4 ways the
       design could be 101k cells, for which the 6-4-6 floorplan does not exist.
     - Trial synthesis before the floorplan is frozen; the floorplan script derives the columns from the
       macro count.
     - first synthesis record in runs/
   * - B5
     - low
     - IR drop budgeted as 3% of 0.7 V where the targets are at SS (0.63 V, leakage seven times typical).
     - Drop judged at SS, 18.9 mV per rail.
     - sign-off ir

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - WR16 at WL 12 to a sector in flight: the host paused before sending the data, and stall could
       fall only after the write's macro access, which needed that data. RD at RL 20 behind two hits:
       the stalled read had to access before stall fell, overtaking the frozen hits.
     - Stall falls once the sector is valid. The access keeps its slot in the frozen timeline; only a
       read whose slot passed before the freeze is issued during it, into the read buffer in order.
     - bench ``stalls``; pipeline model
   * - R2
     - high
     - LPDDR5 sends the bank on the second edge, so cycle 1 cannot find the bank or its valid bits,
       and doing all of it in cycle 2 misses 660 ps.
     - Cycle 1 reduces every bank's open row by C0 and C3 to C5 to four bits; cycle 2 selects by bank,
       C1 and C2. The edge order is stated in doc/interface.rst.
     - bench (all runs use the JEDEC edge order); placed timing of cycle 2
   * - R3
     - high
     - A retry lookup between ACT-1 and ACT-2 of the same bank replaced the LRU way that ACT-2 then hit
       in its stale tag copy, returning another row's data.
     - PRE, PRE all banks and an ACT of the bank drop the pending row; retry lookups of a bank wait from its ACT-1 select until its
       ACT-2 lookup.
     - bench ``modelcases``; pipeline model
   * - R4
     - high
     - After a link reset a miss whose FILL_REQ had been accepted had no unsent frame, so it was never
       replayed and its stall never fell.
     - After a link reset every miss with an incomplete fill sends FILL_REQ again with a new sequence
       number, after its EVICT if that had not been accepted.
     - bench ``modelcases``; link model
   * - R5
     - high
     - A link reset in mid-frame cleared the core's framer while the emulator still counted beats, so
       headers were taken as data and data as headers.
     - rst_link_n is the link's reset and resets the emulator's end too, so both ends restart at a
       header. The ports stay as they are.
     - bench ``modelcases``; link model
   * - R6
     - medium
     - The abort after a core reset waits for lnk_tx_ready without bound, so no minimum reset length can
       cover it, and a new FILL_REQ could be discarded with the old frame.
     - The abort is not part of the reset length. The core holds new misses pending until the core and
       link levels report the abort done.
     - bench ``modelcases`` and ``resets``; link model

Release 2.0 review
------------------

The SRAM clock gates, the window guard, the scan order and hold margins and the spare cells of
release 2.0 were reviewed the same way, against the plan as it stood after run 030.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - The clock pin of data macro 8 arrives at 299.8 ps at SS, outside the required window, while the
       plan said no pad could slow its gate by less than too much. A pad of the smallest kind (about
       20 ps late, 17 ps early) would put the pin at about 317 to 376 ps, inside the window.
     - Fixed in commit 924bc05, otherwise than proposed: a pad at the gate's input came out 28 ps
       later at the pin (past the high edge), so the ECO round's clock step drives a gated SRAM pin
       that stays early through a buffer beside its gate. Macro 8's pin is at 307.1 ps early and
       364.6 ps late at SS; its input hold at FF is +24.3 ps and its read-data setup at SS +118.2 ps
       (doc/offsets.rst). The SRAM pins' aim was left at the low edge.
     - make clock-window (runs 032 and 035: 0 outside)
   * - G2
     - low
     - The gate enable table and the power table came from the layout of the gating change alone,
       not from the release 2.0 layout, and run 029 was cited for two layouts.
     - The power table now comes from run 030; the enable slacks of the release 2.0 layout are in
       doc/offsets.rst, and the table says which layout it is from.
     - run 030, make offset-table
   * - G3
     - low
     - The power text gave 65.3 mW taken off the macros and 0.05 mW added by the gates, against its
       own table's 67.3 mW and 0.03 mW.
     - The text was rewritten from run 030's figures.
     - run 030
   * - G4
     - low
     - The whole workload run, in which four data macros are accessed in 3.4% of the cycles, may not
       be the sustained run the requirements name; at one access every four cycles macro power would
       be a few mW higher.
     - No change: the workload run is the bench's sustained run (hits at the full x16 rate, the
       stated throughput), and the sign-off command takes its activity. The four-way figure is given
       beside it.
     - run 030; carmel_lmm-fourways
   * - G5
     - low
     - The scan hold-repair table said global routing pads misses only, while the text said it is not
       given that option.
     - The table now gives -0.1 ps without the option.
     - doc/plan.rst, Scan
   * - G6
     - low
     - Ordering sibling branches by mean arrival and flops by distance does not make every link between
       leaves captured no later than launched (a branch from 340 to 360 ps followed by one from 335
       to 355 ps can join a 340 ps flop to a 355 ps one).
     - The plan states it as a tendency; hold repair pads those links.
     - make check-route, sign-off slack

Findings on the release 2.0 checks and fill, covered with release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G7
     - medium
     - The offset table's walk through a buffer after an SRAM clock gate had not been seen to fail on a
       bad input of its own.
     - The walk accepts a gate that drives the pin alone or through one single-load buffer and writes
       every other path as a fault. It passed four bad database copies before the change and fails
       all four now.
     - doc/verification.rst; make offset-table
   * - G8
     - medium
     - An offset-table session under load ended with no error line and passed when run again.
     - Every clock-check session runs under the check time-out and the target names the cause of an
       early end (time-out, signal or exit status). The cause of the one stop is inferred, not seen.
     - doc/verification.rst; make clock-checks
   * - G9
     - low
     - The fill holds RVT fillers (one DECAPx1, two DECAPx6, one FILLER) although the plan bars RVT
       from the layout, because the fill step takes the flavour of the cell left of each gap.
     - ``FILL_RVT_TO_LVT`` swaps them for LVT twins from the next new layout on. Releases 2.0 and 2.1
       keep them, since fill lies on the base layers.
     - doc/plan.rst, Fill

Revision 04 review
------------------

The plan and interface of revision 04 were reviewed from the requirements and those two documents
alone, with concrete cases worked cycle by cycle. Twelve findings:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - H1
     - high
     - Every parameter 0, miss queue full, row E of bank 0 pending. RD16 with AP to bank 0 stalls,
       and ACT-1 of bank 0 comes in the P window (legal: AP closed the bank, tRP is off). The retry
       of bank 0 is held from that ACT-1 to its ACT-2, which the paused host sends only after
       ``stall_req`` falls, and ``stall_req`` waits for E. The core hangs.
     - Fixed in the row directory. A retry is no longer held between ACT-1 and ACT-2: the ACT-1 copy
       of the bank's tags follows every later allocation in its bank, and a retry in the ACT-1 cycle
       itself is forwarded into it, so the ACT-2 lookup compares current tags. E is allocated and
       filled, ``stall_req`` falls, the read returns E's sector, and the ACT-2 then opens its row.
     - ``act_in_stall_window`` (stalls run, with and without AP); ``make repair-cases-3.0``
   * - H2
     - high (not a fault)
     - A link reset on the edge where the padded EVICT's ABORT passes leaves the emulator unsure of
       it, and the core side might count the reset as finished.
     - The core side clears its reset flag only once it sees the link open again, which the link
       side does after the ABORT has passed and the link reset closes first, so ABORT is sent again.
       The interface now says what finished means.
     - link model (L7, resets in every state); ``abort_link_reset`` does not reset on that edge
   * - H3
     - high
     - RL 17, WL 19, tCCD and tWTR 0: reads and writes alternating every two cycles keep nine or ten
       descriptors live against a table of eight.
     - Read and write bursts then overlap on the device's DQ bus. The interface now forbids
       overlapping bursts (JESD209-5), and the plan shows that eight descriptors suffice without
       them.
     - doc/plan.rst, Revision 04; not simulated
   * - H4
     - medium
     - Two bursts on one data port (RL lowered, MRR beside RD16, WR16 after WL lowered) had no stated
       outcome.
     - As H3: the host must not overlap bursts; the outcome where it does is not defined.
     - doc/interface.rst, Reads
   * - H5
     - high
     - WL 8, RL 8, WR16 at 0, RD16 at 8: the stated boundary of 5 cycles (r + RL >= w + WL + 8) does
       not follow from the stated pipeline cycles.
     - The bench read exactly at the boundary and failed; reads pass from 8 cycles after the last
       write beat (r + RL >= w + WL + 11), at RL 8 every RD16 in or after the write's last data beat.
       Interface and plan give 8 cycles.
     - ``read_after_write`` (36 reads at the boundary)
   * - H6
     - low
     - A retry and a PRE or ACT that drops the same pending row had no stated order.
     - Where requests meet: either may come first, with both outcomes given.
     - doc/interface.rst
   * - H7
     - low
     - An ACT before a waiting auto precharge's precharge point had no stated outcome.
     - The ACT or REF cancels the waiting precharge (bank tracker: the waiting flag clears on an ACT
       or REF of the bank).
     - doc/interface.rst, Row cache; not a bench case
   * - H8
     - low
     - The end of a pin and the LRU order were not stated, so victims near a pin's end were not
       predictable.
     - LRU order and the pin's end are stated; a lookup near the end is free.
     - doc/interface.rst, Row cache; the bench marks such victims as not known
   * - H9
     - low
     - Commands one cycle out of the CK phase make the rule for ``stall_req`` changes ambiguous.
     - First edges fall an even number of cycles apart.
     - doc/interface.rst, Commands
   * - H10
     - low
     - The reset row said mode registers and parameters are cleared, against their reset values.
     - They return to their reset values.
     - doc/interface.rst, Resets
   * - H11
     - low
     - The plan said host slots never collide with commands 4 cycles apart; WR16 at WL 4 and RD16 at
       RL 9 six cycles later share slot 9, and the loser's place was not stated for a masked write.
     - The plan gives when slots collide and that a write that loses its slot waits in the pending
       entry.
     - doc/plan.rst, Writes
   * - H12
     - low
     - Commands in the first two cycles after a core reset, counter 8 for a padded EVICT, and which
       write tWR judges were not stated; "about three ``ck_link`` cycles" for an EVICT completing
       after a core reset is not exact.
     - The first three are stated. The three cycles stay approximate: they follow the phase of the
       reset's synchronizer, and the bench accepts up to four.
     - doc/interface.rst

Revision 05 review
------------------

The plan and interface of revision 05 were reviewed from the requirements and those two documents
alone, with cases worked cycle by cycle at 2 ways per bank. Six findings:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - J1
     - high
     - Both ways of bank 0 pinned through a freeze, a stalled RD16 of waiting row Z served from a
       held sector, the other miss-queue entries taken so that Z gets no way yet. A WR16 of Z merges
       into the held sector, then a PRE of bank 0. The first text freed a dropped row's held
       sectors, so a later ACT of Z and RD16 returned the emulator's bytes and the write was lost.
     - A drop frees only held sectors without data. Those with data keep the writes, put their row
       back into the bank's pending register as soon as no other row waits there, apart from the
       open row, and are written into the way that the retry lookup then gives it. An ACT of the row
       before then makes them live again.
     - ``pinned_drop`` (misses; PRE, ACT of another row, and no reopening); ``make repair-cases-3.1``
   * - J2
     - high
     - Three held sectors taken by bank 0 until its row is filled, then a second bank freezes with
       two stalled accesses: one takes the last held sector, the other finds none and waits for a
       way that its bank's pinned accesses hold, and the core hangs.
     - A stalled access now takes a held sector as soon as one frees, and there are six. A bank's
       held sectors cannot be kept taken by a later freeze: the earlier of its two pinning accesses
       lands at most 4 host cycles after its freeze ends, before another freeze can start, and the
       fill that frees them needs no host time (plan, Revision 05). A bank whose rows are dropped one
       after another with written held sectors could still fill all six and hang; revision 06 gives
       dropped rows their ways early (Revision 06 review).
     - ``pinned_two_banks`` and ``pinned_held_count`` (misses); ``pinned_drop_chain``
       (``make repair-cases-3.2``)
   * - J3
     - high (not a fault)
     - An ACT-2 lookup in the cycle in which the held row's way completes its fill could take that
       way as a victim before the held sectors are written in.
     - Held sectors bound to a way are in the registered ways-in-use set until they are written in,
       and the victim choice of a fill's last cycle leaves ways in use out. The plan now says the
       way stays pinned until the write-in, and that a write-in never meets a host write at the
       port.
     - doc/plan.rst, Revision 05; no case drives a lookup in that cycle
   * - J4
     - medium
     - The fetch condition read as a level, so a freeze would send a FILL_REQ in every cycle. A
       sector that stalls after the fetch, a link reset during a fetch and counter 9 for later
       frames were not stated.
     - A fetch marks the held sectors that it asks for, and only sectors not yet asked for start
       another. A fetch is replayed like any miss. Every FILL_DATA frame counts in counter 9.
     - every pinned case checks the FILL_REQ count of the row and counter 9; a link reset during a
       fetch is not simulated
   * - J5
     - medium
     - Whether an access of a held sector of a waiting row stalls, and the order of a read and a
       write of a held sector at the read-after-write boundary, were not stated.
     - Such an access still raises ``stall_req``, for the shortest stall. A read takes the held data
       three cycles after its macro slot and a write merges in its slot, which keeps the interface's
       boundary.
     - doc/interface.rst, Row cache; ``pinned_drop`` reads a held sector after the drop; the
       boundary is not simulated
   * - J6
     - low
     - Where requests meet said a dropped pending row sends no FILL_REQ, and had no rows for held
       sectors. The WAYS register gave 4 without saying it is the build's value.
     - Both rows added, the retry row notes the fetch, and WAYS reads the build's value.
     - doc/interface.rst

Revision 06 review
------------------

The plan and interface of revision 06 were reviewed from the requirements and those two documents
alone, with cases worked at 2 ways per bank. Simulation of longer drop chains gave two more findings,
listed last.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - K1
     - high under one reading, else medium
     - Bank 0 holds A and B. Each round reads A and B, opens a new row R that waits, stalls a WR16 of
       R and lets the next round's ACT of A drop R. Every cycle in which a way of bank 0 is free
       carries a CA edge of an ACT or of a bank 0 RD16. If "a cycle with no ACT" meant both CA
       cycles of a command, no dropped row would ever get a way, and the seventh round would hang.
     - The core blocks the give only in the core cycle in which a command is decoded, one per
       command, and the cycle after a lookup of the bank. The interface and plan now say so.
     - doc/interface.rst, Row cache; no case drives this round pattern
   * - K2
     - medium
     - The six-entry bound is argued by hand, as revision 05's was before ``pinned_drop_chain``
       broke it, and the pipeline model has no held sectors, drops, gives or kept entries.
     - None in this release. The model keeps two held sectors (model/findings.rst, P8).
     - not covered
   * - K3
     - medium
     - The documents do not give the cycle in which a kept miss entry counts as free for the stall
       to fall, whether a write counts as stalled from its second cycle, whether a dropped row that
       has a way still counts, the order of two dropped rows with equal counts, or whether an ACT
       drops a waiting row at ACT-1 or ACT-2 against a write merging on its held sector.
     - Not stated yet; the bench does not depend on them in its cases.
     - not covered
   * - K4
     - low
     - The plan and interface worded the blocked cycles of a give differently.
     - One wording, with K1.
     - doc/plan.rst, doc/interface.rst
   * - K5
     - high (data), by the interface's rule
     - Six phases of the drop chain in one bank: a dropped row is given row A's way, A's next ACT
       misses, A's MWR16 stalls, and the ACT of B that the host may still send after ``stall_req``
       rises drops the waiting row A and its write, as the interface says for writes to a dropped
       row.
     - None: the write is to a row that waits for a way when it is dropped, as at every way count.
       The bench's case and model still expect A to hit and fail (signoff/pending,
       ``drop-chain-long``).
     - ``pinned_drop_chain_long`` (listed miss, ``make known-hangs``)
   * - K6
     - medium
     - A stall held until the kept miss entries are free waits for fills of any bank. An emulator
       that held a FILL_DATA frame until ``stall_req`` falls would never release it.
     - The Link section now says that the emulator answers every FILL_REQ whatever ``stall_req``
       does. An emulator that pauses a frame until the host moves is not covered by the six-entry
       argument.
     - doc/interface.rst, Link; not simulated
