Carmel-LMM plan
===============

Carmel-LMM is the LPDDR5-4800 device model behind one x16 channel of the speed-bridge chip. It is
one flat block, ``carmel_lmm``, in ASAP7 at 1.2 GHz, with sixteen 256x256 data macros and four 64x64
two-clock macros. The host sees a device (doc/interface.rst gives everything seen at the ports); the
emulator sees a stream of row fills and evicts. This note is the specification of the inside: units,
pipeline, memories, clocks, floorplan and the budgets they are designed to.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``lmm_cmd_decoder``
     - core
     - CA pin flops, first and second edges, command fields
   * - ``lmm_mode_regs``
     - core
     - MR0 to MR3, RL, WL, DM and DBI enables, MRR data
   * - ``lmm_bank_tracker``
     - core
     - bank state, timers for every rule, violation log
   * - ``lmm_row_directory``
     - core
     - tags, LRU, pinning, pending rows, ACT lookup and retry lookup
   * - ``lmm_sector_state``
     - core
     - 64 valid and 64 dirty bits per resident row
   * - ``lmm_data_path``
     - core
     - host pipeline, stall and freeze, macro slots, read mux, write assembly, serializer, data macros
   * - ``lmm_fill_evict``
     - core, link
     - miss queue, evict read-out, fill write-in, link framers, FIFOs
   * - ``lmm_reg_port``
     - reg, core
     - four-phase handshake, crossing into the core, parameter registers
   * - ``lmm_event_counters``
     - core
     - 32-bit event counters

Wrappers keep the macros, clock gates and synchronizers apart from the logic: ``lmm_sram_1p``
(fakeram7_256x256), ``lmm_sram_2clk`` (two fakeregfile_64x64 side by side), ``lmm_clock_gate``
(ICG with SE on ``scan_en``), ``lmm_clock_mux``, ``lmm_sync`` and ``lmm_reset_sync``.

Sizes
-----

``WAYS`` in ``lmm_pkg`` sets the size. Each way adds four data macros, 16 tags with their LRU state,
and 2,048 sector flops. The macro address is ``{bank[1:0], burst column}`` and the macro index is
``{way, bank[3:2]}``, so each macro holds one way's rows of four banks. The row count per bank and the
sector count are fixed by the device. The first synthesis record in runs/ gives the cells at each
``WAYS`` that was built.

The planned size is about 73,000 cells at four ways, not the 82,000 first stated. Four ways are
fixed by the sixteen data macros and twenty SRAM macros of the specification (four data macros a
way); five ways would need twenty data macros. Two ways remove 32% of the cells (runs/001), which is
the specification's "about a third". The locked cell ceiling is twice the corrected size, 146,000.

Command decode
--------------

The CA pins are registered at the pins with no logic in front. A second set of flops on the
column and bank pins feeds only the sector state and is placed beside its rows, so the wide selects of
cycles 1 and 2 start there. The wire from the west edge is then spent in cycle 0, which has about
500 ps after the 330 ps input delay. A command's first edge is in the pin
flops in cycle 1 and its second edge in cycle 2. The decoder reports the opcode, C0 and C3 to C5 of a
RD16, WR16 or MWR16 in cycle 1 (``early_access``, ``early_col``), and the whole command in cycle 2
(``cmd_valid`` and its fields). ACT-1 and ACT-2 are reported separately, each in its own cycle 2, with
the full row on ACT-2. The bank and C1, C2 come on the second edge, as JESD209-5 orders them, which
shapes the read pipeline below.

Read pipeline
-------------

Each row is registered at the end of its cycle. A read whose RL is above 8 waits in a delay line so
that its macro address is registered in cycle RL-6.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - first edge at the port, into the pin flops
   * - 1
     - second edge into the pin flops; every bank's open row reduced by C0 and C3 to C5 to four valid
       bits, 64 bits registered
   * - 2
     - select by bank, C1 and C2: sector valid; stall decision; at RL 8 macro address, CE and WE
   * - RL-5
     - macro clock edge at the end of the cycle
   * - RL-4
     - ``rd_out`` (240 ps with the 10% derate), channel AND-OR, final 256-bit mux, read register
   * - RL-3
     - two-burst read buffer
   * - RL-2
     - DBI encode and beat select
   * - RL-1
     - output flops
   * - RL
     - first beat at ``phy_rd_data``

The cycle-1 reduction is what lets the lookup finish in cycle 2 although the bank arrives on the
second edge: each bank's four candidate bits are ready before the bank is known, and cycle 2 is a
64-to-1 select.

Row lookup
----------

ACT-1's cycle 2 selects its bank's tags into a register. ACT-2's cycle 2 compares the row with them.
A hit makes the way the bank's open way and updates LRU. A miss allocates a way only if a miss-queue
entry and an unpinned way are free. The victim is the least recently used unpinned way, and its tag,
LRU state and 128 sector bits are written in that same cycle. Otherwise the row waits in the bank's
pending register. Pinned flags are read live, never from the preselected copy.

A retry lookup allocates a pending row once an entry and a way free up. It runs only in a cycle
without an ACT lookup, and it may allocate a bank's row between that bank's ACT-1 tag select and
its ACT-2 lookup, also during a freeze. The selected tags therefore follow every allocation in
their bank, and a retry in the ACT-1 cycle itself is forwarded into them, so the ACT-2 lookup never
compares stale tags. Holding the retry instead hangs the core when an ACT-1 is taken in the P
window of a stall on the bank's pending row, since its ACT-2 comes only after the freeze. PRE, PRE all
banks of an open bank and an ACT of the bank drop its pending row, so an abandoned miss never takes
a way, and the accesses that wait on the dropped row are released (a read returns zeros and a write
is dropped). AP does not drop it, because the access that carries AP is itself stalled on the
pending row and could never complete. AP closes the bank at once, and the row waits on in a flag of
its own (row_waiting), so a later PRE finds the bank closed and leaves it. The row's accesses are
done on the way that it gets, and the bank stays closed.

An access decided while its row waits is held against that row and takes the way when the row is
allocated. Every access is thus done on the way that its own row was given, whatever PRE, ACT or
retry lookup comes before its macro slot.

The lookup cycle is kept short by choosing every bank's victim a cycle ahead: the least recently used
way among those that are not busy with a fill or evict and have no host access under way is
registered for each bank, with a copy for the bank of the latest ACT-1. The head fill's bank gets
its victim both with and without the busy flag of that fill's way, and the fill's completion picks
between the two, so a lookup in the cycle after a fill completes already sees the filled way
unpinned. The lookup cycle itself is the row compare and the allocation decision, and the tag bank
is written one cycle after an
allocation from registers (an ACT-1 in that cycle takes the new tag through a forward). A way offered
to an allocation is held back from the next one until its busy flag rises. The open row of a bank
needs no pin of its own, because the only lookup that could choose its way is the bank's own ACT,
which closes the row first. An access still under way keeps its way out of the choice, because with
rules broken or off a PRE and an ACT can follow it within its latency. Retry lookups take pending
banks round robin.

Stall and freeze
----------------

The stall decision is made in cycle 2 of a RD16, WR16 or MWR16. ``stall_req`` is registered only at
the end of odd cycles relative to the host's commands, so that it changes at CK boundaries. The
sequence for a read at RL 8 whose sector is missing:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - RD16 first edge
   * - 2
     - sector invalid: stall decided, no macro access
   * - 4
     - ``stall_req`` high at the port
   * - 6
     - host paused (P = 2); core timeline frozen from here
   * - 7
     - would have loaded the first beat; frozen, so it does not
   * - f
     - the fill marks the sector valid
   * - f+5 to f+9
     - the stall table sees the sector valid (one entry is queried per cycle, in rotation over four
       entries), the held read is issued into the read buffer, and ``stall_req`` falls at the next CK
       boundary at least 5 cycles after f (6 for a reissued read)
   * - +2
     - host and core resume together; the first beat goes out in the first unfrozen cycle that the
       timeline assigns to it

The stall table looks up one entry per cycle, and each lookup takes two cycles. Every row registers
the valid bit of the queried sector, masked by the row match, and the table updates the entry from
the OR of these flops in the next cycle.

Each stage of the core's timeline stops on the copy of ``stall_req`` that matches the pin cycle it
serves. The read delay line and the beat select stop on ``stall_req`` itself, two cycles before the
pins freeze, and the write capture stops on ``stall_req`` delayed by three. A write takes its macro
slot in the core cycle after its last beat is captured, frozen or not, so a write whose data came
before the freeze reaches its macro during it and no longer pins its way there.
Had the read line stopped with the pins, a read at RL 15 whose slot fell one cycle before the freeze
would have needed a third burst in the read buffer. At the pins every latency still counts unfrozen
cycles only.

With this timing only reads at RL 8 and 9 pass their slot before the line stops. A read at a larger RL
that stalls is still in its delay line when the freeze starts, so it keeps its
slot and is issued in it after the freeze. A write that stalls needs no re-issue, because its data
arrive after the freeze at WL, by which time the sector is valid. Stall therefore falls as soon as
every stalled sector is valid, and never waits for an access that itself waits for the host.

The freeze must begin before the stalled read's first beat is due. With stall high at cycle 4 and the
output flops loaded at the end of cycle RL-1, P may be at most RL-5 = 3 at RL 8, and P is 2.

Writes
------

Write data are registered at the pins and assembled over four cycles. The DMI decode of
doc/interface.rst turns each byte into data and a mask. The macros have no byte mask, so a write with
any masked byte reads the sector, merges and writes it back, which takes two slots. tCCDMW (four
times tCCD) gives MWR16 the room for this. A plain write registers its macro address at the end of
cycle WL+5. A masked write reads at the end of WL+5 and writes back three cycles later. Host slots
collide only where a read's slot (RL - 6 after its command) falls on a write's (WL + 5 after its
command, and three cycles later for a masked write's write-back), which tWTR at its JEDEC value rules
out but a parameter of 0 allows. The read then wins the slot, a write that loses it (plain, or the
read of a masked write) waits in the one pending entry, and a write-back keeps its merged data in
the write-data register until the next free cycle.

A read can thus reach the macro before an earlier write of its sector. The read buffer then takes
the write's bytes: in the read's first stage after the macro access its address is compared with
the pending entry and with a masked write between its read and its write-back, and in the second
stage with the burst in the ready register that had not had its slot when the read had its own. A
read sees every earlier write whose last data beat comes at least 8 cycles before its own first beat
(r + RL >= w + WL + 11). That boundary is the bench's: ``read_after_write`` reads at it for RL 8 to
11, and every read 1 to 3 cycles closer to the write returned the old bytes. The compares start from
registers and the byte selects at the read buffer are registered, so the macro read path keeps its
single AND-OR. A RD16 to a closed bank claims no slot.

Macro slots
-----------

Macro m is ``way * 4 + bank[3:2]``. The column pairs hold macros 0 to 5, 6 to 9 and 10 to 15 at
WAYS 4, and the first mux stage of each pair sits in its channel. Each pair's AND-OR is an
instance of its own (``lmm_read_channel``), so that synthesis keeps one 256-bit partial a pair. With
the three AND-ORs in one block, synthesis built each bit's 16-input OR across all pairs, six side
macros' raw read data crossed the centre pair on M6, and detailed routing could not finish.

Every data macro is clocked only in the cycles in which it is accessed (SRAM clock gates, below),
and is accessed through one shared address bus and one shared write-data bus. Host reads and writes
own the slots that RL and WL fix. Fill writes and evict reads take the free slots, and a host access
always wins. At most one slot in four is taken by a sustained hit stream, and a row fill needs one
slot every six core cycles at the link's full rate, so fills keep up.

Fill and evict
--------------

The miss queue has four entries. An entry with a dirty victim first reads the victim's 64 sectors
into the tx FIFO and sends the EVICT frame, then the FILL_REQ. Fill data are written two beats (one
sector) at a time, and each write sets the sector's valid bit. The fill writer keeps its own record
of the sectors that it has written for the head miss, and drops the beats of a sector that the record
holds. Only these writes make a sector of a busy way valid, so the record always equals the row's
valid bits. It is kept across a link reset, so that the replayed frame skips sectors that the host
may have written since, and it is cleared when the fill completes and at a core reset. The FIFOs are
a pair of fakeregfile_64x64 per direction, 64 beats of 128 bits, with Gray pointers crossing between
``ck_core`` and ``ck_link``. Frame headers are built and parsed in the link domain, which also keeps
the sequence counter, so that a core reset can neither cut a frame nor reuse a number.

The core and the link side each drive a level (``core_up``, ``link_up``) that the other synchronizes.
A side that sees the other's level low flushes its own FIFO side and drops its own level. After a
core reset the link side first finishes the abort of a cut frame. The core sends no new miss until
both levels are high, which separates the aborted traffic from the new one.

Resets
------

No functional flop has an asynchronous reset. Each raw reset enters ``lmm_reset_sync`` (two
DFFASRHQNx1, asynchronous assert, release after two edges of its own clock), whose output is forced
inactive in ``scan_mode``. The minimum lengths in doc/interface.rst cover:

- ``rst_core_n`` 100 ns: two ``ck_core`` edges for the synchronizer and one cycle of synchronous
  clear (3 ns), the link side seeing ``core_up`` low (three ``ck_link`` edges, 7.5 ns), and the
  register side seeing the core's done level low (three ``ck_reg`` edges, 60 ns).
- ``rst_link_n`` 40 ns: three ``ck_link`` edges for the synchronizer and clear (7.5 ns), the core
  seeing ``link_up`` low (3 ns), and margin for one further ``ck_link`` edge.
- ``rst_reg_n`` 160 ns: three ``ck_reg`` edges for the synchronizer and clear (60 ns), the core seeing
  the request fall (3 ns), and the register side seeing done fall (60 ns).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``ck_core``
     - 833.3 ps
     - all core logic and the 16 data macros; the write side of the tx FIFO and read side of the rx FIFO
   * - ``ck_link``
     - 2.5 ns
     - link framers and the other FIFO sides
   * - ``ck_reg``
     - 20 ns
     - register-port front end
   * - ``ck_scan``
     - 10 ns
     - every tree in shift mode, through the three clock muxes

``ck_core`` must reach every flop and macro pin between 300 and 380 ps at SS, with the 5% derate on
early and late arrivals. With the derate alone, nominal arrivals would lie between 316 ps
(300 / 0.95) and 362 ps (380 / 1.05). On the built tree the early arrival at SS is 0.84 of the late
one, not 0.905, because the OA222 clock mux's late arc is about 10 ps slower than its early arc and
slews add the rest. The window is therefore about 23 ps wide in late arrival (357 to 380 ps), and the
first plan of 20 to 35 ps offsets does not fit. The tree places SRAM clock pins at the window's low
edge, plain registers in its middle and the registers that launch macro inputs at its high edge,
which gives offsets of about -5 ps for the macros and +7 ps for the launch registers against the
registers' median. The macros' 50 ps hold is met by the bus fanout buffers and a few hold buffers
(smallest FF hold at a macro input 14.8 ps). The port registers (phy_* pins and ``stall_req``) must
stay within 60 ps of each other, and within 41.7 ps (5% of the period) for the sign-off check.

Release 2.0 also aims to keep every pin 5 ps inside both edges (305 to 375 ps). In late arrival that
window is only about 12 ps wide (363 to 375 ps), and the offsets shrink with it. Aimed there, the
tree, routing and ECO steps met it on the gated layout alone except for 294 pins, but on the layout
with the scan order and spare cells they left gated branches 15 ps late and clock nets at 68 ps of
slew (run 029). The steps therefore aim at the specification's window again, and the guard stands
in signoff/pending. On the layout of run 030 one pin was outside: the clock pin of data macro 8,
0.2 ps early at 299.8 ps. Its gate drives the pin alone, so a pad could stand only at the gate's
input, where the smallest (a BUFx2) put the pin 28 ps later, past the high edge. The ECO round's
clock step now drives a gated SRAM pin that is still early through a buffer beside its gate, chosen
from CLOCK_ECO_GATE_BUFFERS for the early arrival nearest the SRAM target with both nets under the
slew target. On the release 2.0 layout of run 032 it kept a BUFx16f at macro 8, whose pin then
arrived at 307.1 ps early and 364.6 ps late at SS, with 1,128 pins within the guard. The clock step
now also sets every leaf with a sink within 6 ps of an edge (CLOCK_ECO_WINDOW_MARGIN, 1 ps before),
with the tree and routing steps unchanged. On the release 2.0 layout (run 035) it put buffers after
seven SRAM gates; every ``ck_core`` sink lies between 303.8 and 378.8 ps, every clock net is under
48 ps, and 257 pins lie within the guard (48 at the early edge, 195 at the late one, 158 of them on
the event counters' gated branches, whose gates have no trunk within 20 um that reaches them early
enough).

The trees are built from the clock gates up, then from the clock muxes, with a buffer at least every
100 um of trunk, and each leaf net is then padded at its driver (one or two small buffers or delay
cells, or a resized leaf buffer) to its place in the window, with estimates from the extraction
rules. The routing stage's repair loads the trunks again, so the leaves are measured and padded once
more on its global routes. Each clock port has its own buffer, locked beside the pin. Clock nets are
built to 45 ps of slew on global routes, 5 ps inside the flow SDC's 50 ps, judged at every pin of
the net. ``doc/offsets.rst`` lists the offsets and the slack of the paths they serve.

Once routed, a few long clock nets still came out over 50 ps of slew at SS on extracted wires (on
the layout of 5f703a2, nine pins on nets of 120 to 180 um whose far loads stood 60 to 115 um from a
driver that was already the largest), and every earlier fix of them on global routes moved arrivals
out of the window (run 013). The ECO round therefore runs a clock step on extracted wires, before its
timing rounds and again after them. A net over 48 ps hands its far loads to a copy of its driver, a
pad over it is set together with its leaf, and leaves that these edits or the routing moved out of the
window are set again as in the tree step. Each pass routes the changed nets and extracts again, until
nothing is left or the passes run out.

Clock gates cover the sector-state rows, the tag banks, the wide data registers, the counters and
every SRAM clock pin.
The crossings are the Gray FIFO pointers, the core and link levels, the register handshake with its
held data, and the three resets. Each is bounded by a maximum delay of 800 ps.

SRAM clock gates
----------------

The macros draw most of their Liberty power at the clock pin, on every edge that reaches it, while
only four data macros are accessed at all in the sign-off workload, and those in 3.4% of the cycles.
Every SRAM clock pin therefore has a clock gate of its own (``lmm_clock_gate`` in ``lmm_sram_1p`` and
``lmm_sram_2clk``), 16 on the data macros and 8 on the register-file ports. Each gate is enabled by
exactly the enable that the macro pin itself samples: chip enable of a data macro, write enable at
``wclk`` and read enable at ``rclk``. An edge is thus removed only where the macro would have done
nothing, and the function is unchanged. The one visible difference is in the behavioral model, where
an idle data macro keeps its read data instead of driving X. In shift mode ``scan_en`` opens every
gate, so the macros see ``ck_scan`` as before.

The gate is placed beside its macro pin and drives it alone (ICGx8DC, about 35 ps of slew at SS into
the pin's 25 fF). The tree step hangs the gate on the register tree where the macro buffer used to
stand, and pads it as the pin's leaf. Where the pin still comes out early on the routed layout, the
ECO round's clock step puts a buffer between the gate and the pin (seven pins in release 2.0,
above).

The gate's latch closes at the rising edge of its own clock, so an enable must settle before that
edge at the gate, about 30 ps ahead of the edge at the macro pin. Each enable is formed in the cycle
before the access from registers of the same clock, as the macro's own enable pin already required,
and no exception is needed. The table gives the worst setup slack at SS (func mode) and hold slack at
FF at the gate's enable pin, timed on the routed layout of the gating change alone (commit d91bc23,
run 029) with its extracted parasitics. On the release 2.0 layout ``doc/offsets_2.0.rst`` gives each SRAM
pin's row with the enable paths into its gate.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - enable and its registers
     - setup SS (ps)
     - hold FF (ps)
   * - ``clk`` of the 16 data macros
     - ``ck_core``
     - ``macro_enable[m]`` of ``lmm_macro_port``, registered at the end of the issue cycle, so the
       gate passes the next edge. At SS it arrives 471 to 734 ps after the launching edge at the clock
       port, and the gate needs it by 1,008 to 1,052 ps.
     - 275.7 to 561.4
     - 65.8 to 184.1
   * - ``wclk`` of the tx FIFO macros
     - ``ck_core``
     - ``fifo_write`` of ``lmm_evict_reader``: ``core_run`` and the registered evict read valid or
       ``high_pending``
     - 285.7, 304.1
     - 141.9, 146.4
   * - ``rclk`` of the rx FIFO macros
     - ``ck_core``
     - ``fifo_read`` of ``lmm_fill_writer``: its own state, ``core_run`` and the FIFO's
       ``read_available`` (read pointer against the synchronized write pointer)
     - 234.1, 237.0
     - 152.5, 155.1
   * - ``wclk`` of the rx FIFO macros
     - ``ck_link``
     - ``fifo_write`` of ``lmm_link_rx``: frame beat, ``accepting`` and ``link_run``
     - 1,911.9, 2,017.3
     - 98.6, 143.4
   * - ``rclk`` of the tx FIFO macros
     - ``ck_link``
     - ``beat_read`` of ``lmm_link_tx``: framer state, the FIFO's ``read_available`` and the output
       register's hand-off, which follows ``lnk_tx_ready``
     - 924.2, 924.9
     - 109.5, 113.3

The rows of ``doc/offsets.rst`` for the SRAM pins include the enable paths into their gates.

Budgets
-------

- Stage at SS: 833 ps less 25 ps uncertainty, about 90 ps SDFH clock-to-Q, 20 ps setup and about
  40 ps of OCV leaves about 660 ps of logic and wire. The lookup and cycle 2 of a read are designed to
  it.
- PHY inputs arrive 330 ps into the cycle and keep about 500 ps, so their first flop sits at the pin.
  Read data leave 375 ps before the edge and ``stall_req`` 450 ps before it, so they leave flops at
  their pins.
- Macro read: 240 ps access with the derate, then about 420 ps for the channel mux, the wire to the
  centre channel, the final mux and setup.

Floorplan
---------

The outline is a 1.2:1 rectangle at 62% starting utilization. PHY signals are on the west edge, the
link on the east, and the register port, ``stall_req`` and scan on the north. Routing goes to M7.

- The core is sized from the synthesized area: 56,300 um2 of cells and macros at 62% gives 90,800
  um2, so 330 x 275 um at 1.2:1. A data macro snaps to 33.26 x 84.24 um, and a column of three with
  1.08 um between stacked macros is 254.9 um tall. It stands on a 5.4 um strip above the core's
  lower edge, which leaves a north band of about 14 um over the side pairs. A pair is 2 x 33.26 + 24 = 90.5 um wide, three pairs with
  gaps of 1.08 um take 273.7 um, and the 56 um left is split 34 um west and 22 um east.
- The data macros stand in column pairs three macros high. The two columns of a pair face a 24 um
  channel (west column MY, east column R0), so both columns' pins open into it. The pairs hold 6, 4
  and 6 macros at WAYS 4, and the floorplan script derives the pairs from the macro count.
- The channels were first 20 um wide. Global routing then overflowed at the foot of the centre
  channel on M2 to M4 (81 edges, against 8 at 24 um), so they were widened. Neighbouring pairs
  stand 1.08 um apart, because abutting macros broke the spacing rules on their M1 to M4
  obstructions along the common edge.
- With the columns on the core's edge, global routing still ended 29 edges over capacity, most at
  the east channel's foot, where wires leaving sideways had only M6 over the lowest macros. The
  columns now stand on a 5.4 um strip with no rows under them (the bands keep theirs), and stacked
  macros stand 1.08 um apart, so that M2 and M4 pass under the columns and across their joints.
  6 edges remained, one track over each, at the pin edges of the double column between the centre
  and east channels (runs 020 and 021).
- Each channel holds the first mux stage of its macros and the address and write-data buffers. The
  final mux and read register sit in the centre channel, where the address bus starts.
- The row directory and sector state sit in a region from the top of the centre pair to the north
  edge, near ``stall_req``'s pin. Their cells came to about 6,700 um2 after the scan swap, more than
  the 5,400 um2 first estimated, so the region widens into the north band by about 51 um on each side
  (T-shaped, about 10,200 um2, 65% at placement).
- The west band holds the PHY flops, decoder, bank tracker, write assembly and serializer. The east
  band holds the four link macros and the link logic. The register port and counters sit in the
  north band over the side pairs.
- M1 to M4 are blocked over the macros. Partial results cross them on M5 and M6.

Power grid
----------

M1 rails, M5 and M6 straps, and M7 straps that are the block's supply pins. M5 straps cross every
macro to reach its M4 supply stripes. The macros draw 4 mW each (1 mW each for the link macros) on top
of their Liberty power. The static drop is judged at SS, so it must stay under 3% of 0.63 V (18.9 mV)
on each rail.

Power
-----

Power is the sign-off command's figure at SS on the bench's whole workload run at the signed-off
period. Release 2.0 aims at 110 mW or less. The parts below come from ``scripts/power_breakdown.py``
on that check's ``power/instances.tsv``, which fails where they do not add up to the command's figure.
Dynamic power is internal and switching power, leakage is each part's own, and the macros carry the
specification's allowance of 4 mW a data macro and 1 mW a register file. The clock network is every
cell the tree steps named (buffers, pads, muxes), clock gates are every ICG. Release 1.3 is run 028
(its rebuild, equal to run 024), release 2.0 is run 030 (runs 032 and 035 give the same parts to 0.03 mW: clock network 7.19 mW in run
035).

.. list-table::
   :header-rows: 1

   * - part
     - release 1.3 (mW)
     - release 2.0 (mW)
   * - data macros: Liberty dynamic, leakage, allowance
     - 51.79, 2.06, 64.00
     - 0.51, 2.06, 64.00
   * - register files: Liberty dynamic, leakage, allowance
     - 17.29, 0.52, 4.00
     - 1.26, 0.52, 4.00
   * - clock network
     - 7.23
     - 7.22
   * - clock gates
     - 0.83
     - 0.87
   * - flops
     - 4.54
     - 4.49
   * - hold buffers
     - 0.18
     - 0.10
   * - other logic
     - 4.63
     - 4.31
   * - total (``power_mw``)
     - 157.07
     - 89.33

The gates took 67.3 mW off the macros' Liberty power, and the ICGs of the 24 SRAM gates added about
0.04 mW. What remains is the allowance, leakage and the logic. The workload touches only way 0; on
the misses run, which fills all four ways of four banks, release 2.0 draws 89.0 mW and release 1.3
156.1 mW (``signoff/carmel_lmm-fourways.toml``, an own figure, not a target). The macro views are
typical only, so these figures are estimates.

Scan
----

Full scan, 16 chains: 14 in ``ck_core``, one in ``ck_link`` and one in ``ck_reg``, so shift needs no
lockup latch. Flops are swapped to SDFH after the floorplan and stitched by location after global
placement, each domain cut into vertical stripes of equal flop count. The reset synchronizer flops and
the spare flops are the only ones off the chains, and no chain ends on the first stage of a synchronizer. In func,
``scan_mode`` and ``scan_en`` are 0 by case analysis; in shift both are 1 and every tree runs
``ck_scan``.

A scan link meets hold at FF when the launching flop's clock-to-QN (about 30 ps for the LVT SDFH)
covers the SI hold time (about 5 ps), the 8 ps hold uncertainty and the lead of the capture clock
over the launch clock. That lead counts the 5% derate on the clock paths below the point that the two
flops share. Two flops of one leaf share all but the leaf wire, so their link keeps 8.5 ps or more
(median 18 ps) with no pad on the extracted layout. Between two leaves the derate alone takes about a
tenth of the unshared delay. We therefore order every chain again once the tree is built, keeping its
flops and its last flop:

- the flops of one leaf follow each other, nearest first;
- the leaves under one buffer follow each other, and so on up the tree;
- sibling branches go from the latest mean arrival at SS to the earliest, so that a link between leaves
  tends to be captured no later than it is launched, and the branch of the last flop comes last.
  Flops within a branch are ordered by distance, not arrival, so a link at a branch boundary can
  still be captured later; hold repair pads those (63 links on the layout of commit 0ca6c42).

Ordered by arrival in 10 ps steps, 7,803 of the 18,548 links joined two leaves, with the capture clock
a median 9 ps later after reconvergence. Ordered by the tree, 1,912 do, with a median of 4 ps.

Hold repair keeps these margins at FF:

.. list-table::
   :header-rows: 1

   * - Ends
     - Tree step
     - Global routing
     - ECO round (extracted)
   * - Scan links (SI)
     - 8 ps, misses only
     - -0.1 ps
     - 8 ps, misses only
   * - Every other end
     - 10 ps
     - -0.1 ps
     - 15 ps, misses only

Sign-off read scan links with under 20 ps of slack at most 5.4 ps worse than the flow's own
extraction, so 8 ps leaves them about 2.6 ps at sign-off. The 15 ps of the other ends covers the
11 ps by which sign-off read functional hold worse (runs 008 and 009). Note that the repair also pads
ends that meet their margin narrowly unless it is told to pad misses only. At 10 ps in the tree step
and at global routing, that padded about 12,000 links that met hold with no pad. Global routing is
not given that option, and at a margin just under 0 its repair leaves ends that meet hold alone. The
ECO round then restores both margins on the extracted layout.

Spare cells
-----------

From release 2.0 the layout carries spare gates, so that a later logic change can be made in the
metal layers alone. They stand in small groups spread over the rows, each group behind a tie cell of
its own.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - width (um)
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.162
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 0.162
   * - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 0.324
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 0.324
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 0.432
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.432
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 0.270
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 1.080

A group takes 3.35 um of one row, 0.904 um2.

- Every input of a group, the flop's D and CLK included, is tied low by the group's TIELO, and every
  output is open. The cells are LVT, since RVT is barred from the layout and SLVT counts against its
  share. The flop is a plain one with no SE pin, so it stays off the chains and is never clocked
  until a change uses it.
- ``flow/spare_cells.tcl`` adds the groups once global placement has spread the logic and the chains
  are stitched, before repair (``PRE_RESIZE_TCL``). It samples the rows every 4 um and puts each new
  group where it brings the most samples within 40 um of a group, until every sample is. A group
  whose samples are all within reach of others is then dropped. Detailed placement legalizes the
  groups with the rest, and a group that falls in the directory region joins its placement group,
  because the legalizer keeps other cells out of the region.
- The combinational spares, the tie cells and the tie nets are dont_touch, so no repair resizes,
  buffers or removes them. The flop is left free, because a dont_touch flop stops the tree builder.
  Its clock is constant, so no timing repair reaches it.
- The scan order step of the tree stage removes every buffer and inverter that drives nothing. It
  runs with the spares held out and puts them back in their places (``flow/spare_scan_order.tcl``).

Budget and reach:

- The spares may take 1% of the cell area. Against this release's target of 13,800 um2 that is
  138 um2, or 152 groups.
- Every point of the rows must lie within 50 um of a group's centre. The floorplan cuts the rows
  around each macro and its halo, so the rows are the standard-cell area. A circle of 40 um covers
  about 5,000 um2, but the channels between the macro columns are 24 um wide and most circles reach
  over macros, so the cover takes 31 groups (28.0 um2, 0.20% of the target).
- Placement aims at 40 um, which leaves 10 um for the 4 um sampling and for legalization.

The checks know a spare by this rule: its name is ``spare_<group>_<role>``, and the cell
``spare_<group>_tie`` of its group drives one net that holds every input of the group's other cells
and nothing else, while no output of those cells is connected. ``make check-layout-figures`` fails
on a cell so named that breaks the rule, and when the spares take more than 1% of the cell area or a
point of the rows lies more than 50 um from every group. It was seen to fail on the layout without
spares, on one spare input taken off its tie net, on one spare output joined to a net, on the layout
with every second group renamed (152.7 um), and on a copy cut down to 1,528 um2 of cells (1.83%).

The own checks treat the spares as follows.

.. list-table::
   :header-rows: 1

   * - check
     - spares
   * - layout figures
     - counted in cell area and in the SLVT share like any cell, never as hold buffers, and measured
       by the rule above
   * - floorplan and scan targets
     - counted in the utilization, the keep-outs and the region density. The scan items take only
       SDFH flops, so the spare flops are outside them
   * - scan shift, scan-enable proof
     - not seen, since neither reaches a cell without SI or SE
   * - reset X
     - no control output depends on a spare
   * - route checks
     - tie nets are routed and checked like other nets. The spare flops are no timing endpoint,
       because their clock is constant
   * - equivalence of the layout netlist
     - the spare flops drive nothing, so no output or register of the design rests on them
   * - hand-off views
     - the netlist and SPEF carry the spares. Their open outputs have no parasitics, which the
       read-back allows as it does for unloaded adder outputs

Spares used by a metal change:

A metal change such as release 2.1 uses some spares. A used spare keeps its name and place, its
inputs leave the tie net for logic, and its output drives logic. The change writes the names of the
spares it used to ``eco/spares_used.txt``, one instance name a line, with ``#`` starting a comment.
``make check-layout-figures SPARES_USED=eco/spares_used.txt`` then holds the layout to the following
rule:

- Every listed name must be a placed spare that is really used, with an input on a net other than
  its group's tie net or a connected output. A tie cell is used when its net reaches any pin beyond
  the inputs of its group's unused cells, which includes an input that a used cell leaves tied low.
- Every spare that is not listed keeps the rule above. A used spare missing from the list therefore
  fails, and the tie net of a group with unused cells must hold exactly their inputs.
- The unused spares may take 1% of the cell area.
- The reach is measured for each cell over the groups that still hold an unused one of it, because
  a later change needs a given gate, and a group whose NAND2 is used still offers its inverters. The
  worst figure and the figure of each cell are reported, and a reach over 50 um is recorded rather
  than failed, since release 2.1 records the reach and does not mend it.

Without ``SPARES_USED`` the check is the release 2.0 check, and it gives the same report on the
release 2.0 layout. We saw the new rule fail on edited copies of the release 2.0 DEF, in which the
NAND2 of group 4 and the first inverter of group 28 were joined to logic.

.. list-table::
   :header-rows: 1

   * - layout copy and list
     - result
   * - both spares used, no list
     - fails on five pins, as in release 2.0
   * - both used, only the NAND2 listed
     - fails, ``spare_28_inv_0`` used but not listed
   * - both used and listed, with an unused NOR2 added
     - fails, ``spare_9_nor2`` listed but not used
   * - both used and listed, with ``spare_4_nand3``
     - fails, not in the layout
   * - both used and listed, with a logic buffer
     - fails, not a spare cell
   * - both used and listed, with ``spare_4_tie``
     - fails, the tie net holds only unused inputs
   * - NAND2 input B left on the tie net, tie not listed
     - fails, ``spare_4_tie`` used but not listed
   * - an unused NOR2 input of group 4 taken off the tie net
     - fails, the input is on no net
   * - the release 2.0 layout with the two names listed
     - fails, neither spare is used
   * - both used and listed
     - passes, NAND2 reach 76.9 um recorded, every other cell 43.3 um

The NAND2 reach rises to 76.9 um because no other group lies within 50 um of the rows around group 4
at the north edge. The next groups (16, 28 and 10) are about 77 um from the worst point (292.6,
276.6 um).

Protocol models
---------------

The link protocol and the lookup pipeline were model-checked with Rumur (``make model``, outside
CI). model/findings.rst gives the models, their sizes, what they leave out and every counterexample,
and tests/cases/model_cases.rst gives each counterexample as a directed case. The rules they forced,
and how the RTL stands against them:

- The sequence counter advances only on FILL_REQ, and a core reset marks the outstanding requests
  stale rather than forgetting them. A late answer is recognised while fewer than 256 FILL_REQs lie
  between it and its request, which the RTL holds.
- A core reset that falls wholly inside a link reset is never seen by the link side. Each FIFO reader
  therefore empties its FIFO as the link comes up, which the core and link levels give in the RTL.
- Each reset must last until the other domain has sampled its level low. The minimum lengths above
  cover this.
- An EVICT may be applied by the emulator only once the next header is not ABORT, and the core may
  resend an EVICT only until a FILL_DATA header of that miss has arrived. The RTL resends it unless the
  FILL_REQ behind it was accepted, which is earlier, so it never sends the new row's data as an evict.
- While frozen, the beat select reloads from the read buffer, and a stalled access keeps its own way,
  with its AP taking effect after the access.
- The model freezes the read line on the delayed stall copy, as first planned, so in the model every
  read up to RL 11 can pass its slot before the freeze and must be reissued. The RTL stops the read
  line two cycles earlier, so only RL 8 and 9 are reissued there; the model does not cover this timing.
- The latched stall decision was never needed in the model and is kept. The model's host never
  sends an ACT to a bank whose row still waits after an AP, so the retry between a bank's ACT-1 and
  ACT-2, which the RTL allows, is not reached in it; its lookup asserts that the selected tags equal
  the live ones.


Revision 02
-----------

Revision 02 makes COUNT 0 to COUNT 13 saturate and ID read 0x4C4D4D02 (interface, Revisions). Release
1.2 was already placed in the chip, so the change is made as an ECO on its routed database (the
layout after the ECO round) and the chip's copy of the outline, pins, placement and clock tree stays
valid. The RTL, bench and scripts of release 1.2 are not touched, and ``make signoff`` still rebuilds
it.

- ``eco/rtl.patch`` and ``eco/bench.patch`` are applied by make to a copy of ``rtl/`` and ``tb/`` in the
  build folder, which ``eco/design.json`` names. The copy is synthesized with the release's script as
  the reference for equivalence. It is not laid out.
- In the RTL, a counter's clock-gate enable takes the event only while the count is below
  0xFFFFFFFF: ``enable = (event_seen[n] & ~saturated) | load | ~rst_n``. Loads and the reset still open
  the gate, so a load in the cycle of an event still wins.
- ``eco/layout.tcl`` edits the release database. It finds the registers by name (synthesis keeps
  them) and the logic between them by structure: for each counter the one pin of the clock gate's
  enable logic that reads ``event_seen[n]``, and the D pins of ``held_rdata[1:0]``. The flops give QN
  only, so the event pin moves to ``QN | saturated``, with ``saturated`` a NOR of two OR4 of eight OR4
  over the 32 value QN pins. A strobe of ``bus_valid`` and ``bus_addr[15:2]`` all zero clears bit 0 and
  sets bit 1 at the read-data D pins.
- Every new cell starts at the mean place of its input drivers, fill gives way, and the new cells are
  legalized with every other cell locked. The stage stops if any cell of the release moved. Only the
  nets at new cells are routed again. Setup and hold are judged at the ends of the change (the 14
  clock-gate enables and two D pins), where new cells may be sized up or a delay cell added, and the
  stage stops on a miss there after routing and extraction.

The budget comes from the gates of the change. Each counter takes 8 OR4 for its nibbles, 2 OR4, a
NOR2 and the OR2 at the event pin, 12 cells or 168 in all. ID takes three AND4 and an AND2 over the
address, an inverter for ``bus_valid``, the AND5 strobe, its inverter and the AND2 and OR2 at the two
D pins, 9 cells. With one delay cell for each of the 16 ends, at most 193 cells are added. The change
creates 177 nets and adds a load to 479 (448 value bits, 14 events, 14 address bits, ``bus_valid`` and
the two old D nets), 656 in all, and half as many again is allowed for neighbours that the router
moves, 1,000 nets. The sign-off configuration ``signoff/carmel_lmm-rev02.toml`` holds these as goals,
with nothing moved or removed.


Revision 03
-----------

Revision 03 clears VIOL_COUNT and VIOL_FIRST only on a write with bit 31 set and reads ID
0x4C4D4D03 (interface, Revisions). Release 2.1 makes it as a metal-only change of release 2.0. The
chip keeps release 2.0's base layers, every cell in its place with the fill, and takes new masks only
for the metal and via layers that change. As for revision 02, ``eco/rtl.patch`` and
``eco/bench.patch`` were applied to a copy in the build folder. Main has since taken both patches
and then revision 04. The scripts of the metal change stay in ``eco/`` and run at release 2.1's
commit, which ``make release-2.1`` checks out into the build folder.

The change in the RTL is ``& bus_wdata[31]`` on ``count_write`` and ``first_write`` of the bank
tracker and the ID constant. In release 2.0's netlist we found the nets by their logic function
rather than by name. ``eco/find_logic.py`` evaluates the netlist with the kit's cell functions over
4,096 register states, clustered round the addresses of the change, and names the nets that equal
each term of the change or its complement.

.. list-table::
   :header-rows: 1

   * - term
     - net in release 2.0
     - use
   * - ``count_write``
     - ``u_bank_tracker._2425_``, from the AND2 ``_4855_``
     - its input on ``bus_addr[7:2] == 1`` (``_0265_``) moves to that decode AND bit 31
   * - ``first_write`` inverted
     - ``u_bank_tracker._2424_``, from the NAND2 ``_4854_``
     - its input on ``bus_addr[7:2] == 2`` (``_0263_``) moves to that decode AND bit 31
   * - ``bus_wdata[31]``
     - ``_0348_``, the INVx4 after the flop's QN
     - joins both gates of the clears
   * - ``held_rdata[0]`` D
     - ``u_reg_port._1001_``
     - becomes the old D OR (sample AND ID address)
   * - sample inverted, ID address inverted
     - ``net5869``, ``net12161``
     - the OR term of the ID, by De Morgan

``eco/layout.tcl`` then rewires spare cells on the routed database that ``make eco`` rebuilds, held to
the DEF digest of release 2.0's sign-off run (run 035). Each change takes everything it needs from
one group, the nearest to the pin that it drives, because the output wire is on the critical side.
The count clear has 94.8 ps of setup slack at SS before the change and the first clear 285 ps.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs from (distance)
     - drives (distance)
   * - ``spare_14_nand2``
     - NAND of ``_0265_`` and bit 31
     - ``_3140_`` (28.7 um), ``_1295_`` (121.7 um)
     - ``spare_14_inv_0`` (0.7 um)
   * - ``spare_14_inv_0``
     - count clear decode
     - ``spare_14_nand2``
     - ``_4855_`` A (31.2 um)
   * - ``spare_14_oai21``
     - NAND of ``_0263_`` and bit 31 (A1 and A2 both on ``_0263_``)
     - ``_3138_`` (31.2 um), ``_1295_`` (121.6 um)
     - ``spare_14_inv_1`` (0.9 um)
   * - ``spare_14_inv_1``
     - first clear decode
     - ``spare_14_oai21``
     - ``_4854_`` A (30.7 um)
   * - ``spare_20_inv_0``
     - old D inverted
     - ``_2068_`` (35.4 um)
     - ``spare_20_oai21`` (1.5 um)
   * - ``spare_20_oai21``
     - new D of ``held_rdata[0]``
     - ``rebuffer5869`` (24.9 um), ``rebuffer12161`` (21.0 um)
     - ``held_rdata[0]`` D (35.1 um)

Distances are between cell centres, in x plus y. Group 14 is 31 um from the bank tracker's clear
gates and group 20 is 35 um from ``held_rdata[0]``. Both are the nearest groups. Bit 31 comes from
the INVx4 after its flop rather than from the flop's QN, because the QN alone across the 122 um left
the count clear 4.2 ps short at SS in a trial.

The stage adds, removes, moves and resizes no cell, and it stops if any cell's master, place or
orientation changed. The dont_touch mark of the used spares and of the tie nets they leave is lifted
for the rewiring and set again. A net that lost a pin loses its wires, and a net that only gains a
pin (``_0348_``, ``net5869``, ``net12161``) keeps them, so 14 nets are routed again. The global route
of these nets keeps to M2 to M4, but the router does not keep to a guide's layers. In trials the new
wires still reached M7 when routed without timing with the changed nets first, and when the wire of
``_0348_`` was routed anew as well. A top layer of M4 for the router reroutes the 14,507 nets that
have wire above it, and marking every other net dont_touch did not stop that. The masks from V4 up
therefore change too (the README lists them).

Revision 04
-----------

Revision 04 (ID 0x4C4D4D04) repairs seven faults of revision 03 that a legal host or emulator could
see at the ports (interface, Revisions). The repairs touch too many units for a change in spare
cells, so release 3.0 is a new layout in the chip's outline, with the same ports, pins and pin
order, and with release 2.0's power and area goals. What changed in the design:

- The host pipe keeps every read and write descriptor in a table of eight entries, allocated in
  command order, and each slot of the read and capture lines and the write slot register carries
  its descriptor's index. An access whose slot comes first can no longer take an earlier access's
  descriptor when RL or WL is lowered. A descriptor lives from cycle 2 of its command to its slot (a masked write to its
  write-back). With bursts that never overlap on the DQ bus (interface, Reads), the bursts of the
  descriptors live in any cycle t start between t - 8 and t + 21, so at most eight are live.
- The row directory reports each allocation, PRE, PRE all banks, ACT-2 and AP as a row event one
  cycle after the lookup. Descriptors and stall-table entries that wait on a bank's pending row are
  bound to the way that it gets, or marked dropped. The macro port takes the way from the
  descriptor and no longer from the bank's open way at the slot. A row that waits through an AP is
  held in ``row_waiting`` apart from the open state.
- The ways that a decided access has yet to reach (read and write queues, the pending write, a
  masked write between its read and its write-back, and stall-table reissues) are ORed into the
  registered ``way_in_use``, which the victim choice treats as pinned. A bank is looked up no sooner
  than four cycles after an access to it is decided, so the register's one cycle of lag is safe.
- Read forwarding as in Writes above: a 256-bit forward register with its byte mask, and two tag
  compares.
- The victim precompute chooses the head fill's bank's victim with and without that fill's way
  (Row lookup).
- The link handshake keeps ``core_reset_pending``, set by a core reset and cleared when the core
  side runs again after the link side has finished with that reset. It crosses to the link domain
  through a two-flop synchronizer, and after a link reset the link side reads it once the
  synchronizer has settled (a two-bit count) and sends ABORT first when it is set.
- The bank tracker registers whether tWR, tWTR_L and tWTR_S are on at each write, keeps one tWR
  flag a bank, and logs a waiting auto precharge against tRP only while tRP is not 0. The tWR timer
  still runs with tWR 0, so a write's auto precharge stays after its data.
- A write takes its macro slot in the core cycle after its last beat is captured, frozen or not
  (Stall), so the write slot line is one register with its descriptor index. Between writes that
  index follows the capture line, so the ready register takes its tag, fresh flag and late compare
  from the write whose burst it holds. The index has no valid bit, and one left behind by a write
  captured in a freeze had given later reads another write's bytes.
- The retry lookup may run between a bank's ACT-1 and ACT-2, with the selected tags kept current
  (Row lookup).

Synthesis gives 78,908 cells with 19,157 registers, against 72,607 for revision 03: 258 registers
for the descriptors and ways, 318 for the forwarding and 24 for the link and tracker repairs, less
13 for the write slot register and the retry that no longer waits for ACT-2.

A host with every rule off can pin ways of a bank with accesses that still wait for their macro
access behind a stalled miss in that bank. Accesses to different rows of a bank are at least six
cycles apart (ACT-1, ACT-2 and the access), and a write reaches its macro in the cycle after its last
data beat, frozen or not. So only writes whose data are still to come and reads whose slots are still
ahead keep their ways through the freeze: the one before the stalled access at WL 9 or RL 16 and up,
the one before that at WL 15 or RL 22 and up, and no third one at any latency. At 3 to 5 ways a miss
therefore always finds a way that the freeze does not hold. At 2 ways two such accesses can pin
both ways, and the stalled accesses are then served from held sectors (Revision 05).

Release 3.0 is laid out by the same flow with two changes (run 042). On release 2.0's settings the
tree from the ``ck_core`` mux came out 26 ps later than revision 03's, because the gated trees of
the wide data registers, which it is balanced against, took a fifth level, and 4,182 pins were past
the window's high edge. The mux tree now takes a buffer every 150 um and the gated sink clusters span
at most 30 um, which gave every sink between 301.4 and 377.6 ps at SS (run 043).

That layout's cell area of 14,062 um2 was over release 2.0's goal of 13,800 um2. The cells under x1
drive, which the platform's list bars, would take about 1,200 um2 off in synthesis, but on their
layouts the tree fed the clock gates of the wide data registers too late for their 110 to 160 ps
branches (run 044). The area is therefore taken back in the ECO round on the routed layout, where
placement and tree stay as they are (run 047):

- The first clock step tries each clock gate that does not drive an SRAM clock pin, and each leaf
  buffer of ``ck_core`` registers, with a smaller cell (ICGx5 for the 0.70 um2 gates, BUFx8 or BUFx10
  for BUFx12f). A cell keeps the smaller size where its branch stays within the 48 ps slew target
  and 8 ps inside the window's high edge. 500 of 1,183 cells took 53 um2 less.
- The sizing for area may also use the cells under x1 drive (XNOR2xp5 for XNOR2x2, NAND2xp33 for
  NAND2x1), the delay cells aside, with the registers held so that their clock pins stay as the
  leaves were set. It took 14,168 um2 to 13,813 um2 at 40 ps of setup kept.
- Hold buffers whose path keeps 3 ps beyond the round's 15 ps hold margin without them are taken
  out, one at a time with the timing brought up to date: 545 buffers, 38 um2.
- The sizing judges slack and not slew, so a net over 290 ps of slew after a round's edits takes
  back the sizes that its driver or loads had before the round (77 cells in the first round).
- The clock step after the rounds is kept only if every sink ends inside the window with clock slew
  within 50 ps, and is otherwise taken back whole.
- After a round's routing, the cells within half a micron of each fault that the router leaves are
  spread by a padding of one site more a try and placed again, and their nets routed again.

The repaired netlist's tree came out with a few clock nets far over the slew target on global
routes (up to 96 ps, run 048), and the clock steps of the ECO round changed where they showed why:

- A late leaf is lifted past the buffer above it only within 40 um of the driver above that
  buffer, since a lifted clock gate far from it loses the buffer that repeated its wire.
- A clock net over the target first tries a stronger driver (a one-stage delay cell before an
  ICGx8DC gate went from 96 to 36 ps as a BUFx2), then a copy of its driver. A copy that could not
  stand within 40 um of its loads gives way to a repeater near them (BUFx12f), and a copy fed from a
  clock gate stands next to the gate, which has no stronger cell.
- No late branch is hung from a trunk within 8 ps of the target.
- After the clock steps, a clock net still over the target gets a stronger driver or a copy, and
  the driver of a signal net over 290 ps with no size to take back gets the next stronger cell of
  its function, each as a trial kept only with every clock net within 50 ps and every sink inside
  the window. Made inside the rounds, the larger signal drivers moved the routing enough that the
  clock step after the rounds ended at 51 ps and was taken back.

The layout of run 048 has 13,638 um2 of cells, every ``ck_core`` sink between 302.9 and 375.8 ps at
SS with 80 within 5 ps of an edge, clock-tree slew at most 48.2 ps, and hold buffers at 0.94% of the
cell area.

Revision 05
-----------

Revision 05 (ID 0x4C4D4D05) mends the one case in which a legal host could still hang revision 04:
at 2 ways per bank, two accesses whose macro access comes after the freeze (writes whose data are
still to come, reads whose slots are still ahead) pin both ways of a bank while a stalled access in
that bank waits for its row's way. The freeze waits for that row's data, the row waits for a way and
the ways wait for the freeze to end. We break the loop on the row's side, because the data of a
pinning write are not on chip: the stalled accesses get their sectors without a way.

- ``lmm_held_sectors`` has six entries, each with a bank, sector, row, way and 256 data bits. Each
  cycle the stall table's lowest entry on a waiting row whose sector has no live entry takes a free
  one, so an access that found none takes one as soon as one frees.
- While a bank has live entries not yet asked for, its row still waits and ``victim_found`` is low
  (every way pinned or busy), the row directory puts a fetch of that row in the miss queue in a cycle
  with no lookup, and the entries of that bank are marked as asked for. A fetch has no way and no
  victim, so no EVICT goes before its FILL_REQ and no way is marked busy. It is replayed after a link
  reset like any miss.
- The fill writer reads a fetch's frame at the full FIFO rate with no macro writes, and each sector
  that a live entry of that bank and row still waits for is copied into it. The stall table answers
  an entry whose sector is held as found, so the stall falls and the freeze ends.
- Every access of a held sector after that reads it or merges into it: a read takes the data three
  cycles after its issue, in place of the read buffer's input, and a write merges from the ready
  register and its mask in its slot cycle and is kept off the macro. A live entry serves the
  accesses that wait on its row, a bound one those of its way, like the descriptors.
- When the row is allocated, by the retry lookup or an ACT of the row, entries with data are bound
  to its way and entries without data are freed, since their accesses then wait for the way's own
  fill. Bound entries pin the way until they have been written into it. After the fill of that way
  completes, they are written in one at a time through the macro port, last in its order and never
  in a cycle with a host write at the port, and set the dirty bit if a write merged.
- A PRE, PRE all banks or ACT that drops the waiting row keeps the entries that a write changed, so
  those writes stand, and frees the others, whose bytes the emulator still holds. Accesses still
  under way are released as for any dropped row. The kept entries wait for their row to be given a
  way of its bank without being opened (Revision 06). An ACT of that row before then makes the
  entries live again.
- The unit and its paths exist only at ``WAYS`` 2. With 3 to 5 ways at most two accesses of a bank
  keep their ways through a freeze (above), so a way is always left, and the 4-way netlist is that
  of revision 04 with the new ID.

A row with held sectors takes one more FILL_REQ, or one per set of sectors that stalled after its
last fetch. A freeze holds at most three stalled accesses, the column commands one CK apart from the
first one to the end of the P window, whose bursts must then lie at different latencies. Held sectors
of one freeze cannot be kept taken by the next one: the earlier of the two accesses that pin a bank
through a freeze comes at least 18 cycles before the freeze (two ACTs and the later access between),
so its last data beat falls at most 4 host cycles after the freeze ends and its way is free before
another freeze can start, 6 cycles after. The bank's row then gets that way as soon as the miss queue
has an entry, and its held sectors are freed by its fill, which needs no host time. Six entries cover
two such freezes back to back.

Entries kept by dropped rows are freed only once their row is given a way, and revision 06 bounds how
many they hold.

Release 3.1 is revision 05 laid out again from synthesis, in the same outline with the same ports,
pins and pin order. On the new netlist, whose placement moved the clock gates of the wide data
registers, release 3.0's flow left 662 sinks outside the window and clock nets at up to 102 ps. The
flow changed where the trees showed why (run 049):

- A clock gate whose registers fall into two groups 40 um or more apart, with 16 registers or more
  in each, gets a copy with the same enable and scan enable for the far group, and each gate then
  stands at its own registers' centre. The wide data registers behind one gate stand in both
  channels beside the middle macro columns, about 70 um apart.
- A leaf buffer alone behind its gate with 24 registers or fewer hands them to the gate and is
  removed. The bank tracker's timer groups of 17 registers otherwise came out past the high edge
  with nothing above them to lift.
- The ECO clock step puts no repeater in front of a cell that it made and puts the repeater of a
  single far load halfway along its wire. A late leaf far below its gate gets a copy of the gate fed
  from a trunk within reach. Leaves are lifted or rehung only past 2 ps inside the high edge, and the
  final trials judge the SRAM clock pins too and take the strongest driver within the limit before a
  copy.
- The stronger signal drivers after the clock steps run in passes, each judging again the nets into
  the cells that the pass before made stronger, because larger loads pushed one net to 320.2 ps at
  sign-off.
- The proof of the layout netlist folds each gate copy into the gate with the same clock, enable and
  scan enable, since the reference has no partner for it.

The layout of run 049 has 13,515 um2 of cells, every ``ck_core`` sink between 300.0 and 378.7 ps at
SS with 736 within 5 ps of an edge, clock-tree slew at most 47.8 ps, and hold buffers at 0.85% of the
cell area. Global routing ends with 7 edges one track over the reserve, six of them in the channel at
x 251 um where run 043 also overflowed (signoff/pending).

Revision 06
-----------

Revision 06 (ID 0x4C4D4D06) mends the hang that revision 05 left at 2 ways. A dropped row with
written entries waited for a way only while no other row waited in its bank, so a host that dropped
each new row of one bank while the miss queue was full and the emulator held a frame back could leave
three dropped rows on all six entries. The next stalled access in that bank then had neither an
entry nor a way (``pinned_drop_chain``). We give dropped rows ways early enough that they hold at
most three entries whenever a freeze begins.

- A dropped row keeps only the entries that a write changed (Revision 05).
- The row directory gives a dropped row a way of its own bank without opening it, in a cycle with
  no ACT-1 or ACT-2 of any bank and no other command of that bank decoded, and not in the cycle after
  a lookup of that bank. Each command is decoded in one core cycle, so every CK leaves a cycle. The way is
  the least recently used one that is neither pinned nor busy and has not held the bank's open row in
  that cycle or the two before, because an access to the open row may not yet show among the pinned
  ways. Of the dropped rows whose bank has such a way, the one with the most entries goes first. The
  EVICT of a dirty victim and the FILL_REQ follow as for a retry, and the entries are bound to the
  way and written into it as in revision 05.
- Miss entries are kept for dropped rows. The entries of dropped rows and the live entries with a
  write stalled or done are counted, and each one above three keeps a miss entry, up to three. ACT
  misses, retries and fetches leave the kept entries free, and ``stall_req`` stays high until they
  are free, since the host could fill them once it runs again. A dropped row takes a kept entry only
  once dropped rows hold four or more entries, so resident rows are replaced by dropped rows only
  when the entries are needed or a miss entry is plainly free. ``pinned_drop_chain`` keeps its two
  resident rows in every phase.

Six entries then suffice. A freeze needs at most three (Revision 05), and during it the entries of
rows with a way and of rows still waiting from an earlier freeze are freed, because fills go on and
such a row's bank has a free way again. What a freeze can find taken is the entries of dropped rows,
and these are three or fewer when it begins:

- Dropped rows gain entries only at a drop, and only entries that were counted while their row
  waited. A drop that brings them to four or more therefore finds at least one miss entry kept and
  free.
- The pins of the dropped row's bank came from accesses before the row's ACT, which reach their
  macros before the row's own writes, so the bank has a free way from the drop on. Pinning both ways
  again takes the host an ACT and an access, so a dropped row is given a way within the next few
  cycles, before another freeze can begin.
- That row has at least as many entries as the row just dropped, so the count falls back to what it
  was before the drop, three or fewer.

Three entries for dropped rows and three for the freeze make six. The logic is built only at
``WAYS`` 2, and with 3 to 5 ways every new term is a constant, so the 4-way netlist is revision 05's
with the new ID.

Release 3.2 is revision 06 laid out again from synthesis, in the same outline with the same ports,
pins and pin order. The new ID changes the netlist's order, so placement moved, and release 3.1's
flow then left 633 sinks outside the window. The flow changed where the trees showed why (run 051):

- A clock gate is split across the largest gap between its registers in x or in y, and a group of
  fewer than 16 registers is split off when it stands 100 um or more from the rest. Two read
  serializer registers 230 um from the other 17 of their gate had given it a 167 ps tree, and the
  tree from the clock mux, which feeds every gate early enough for its own tree, came out 13 ps later
  at its latest register.
- Leaf tuning also tries the next smaller and the next larger clock gate, in both threshold
  voltages. The bank tracker's timer gates drive their 17 registers alone and had stood 2 to 4 ps
  inside the low edge as the slowest cell of their size.
- The ECO clock step gives a leaf that is early by less than about half the smallest pad, and has
  no pad of its own, the faster pad (BUFx3 or BUFx4f) that brings it nearest its target, when that
  is nearer than none.

The layout of run 051 has every ``ck_core`` sink inside the window with 32 within 5 ps of an edge.
Global routing still ends with 1 or 2 edges one track over the reserve, in the gcell columns beside
the middle double column, where nets of the centre channel run north (signoff/pending).

Fill
----

The fill step gives each gap the threshold-voltage flavour of the cell on its left, so release 2.0
holds four RVT fillers (one DECAPx1, two DECAPx6 and one FILLER) beside the RVT reset-synchronizer
flops that the RTL instantiates. ``FILL_CELLS`` lists the fillers of every flavour that the flow
allows, and the dont-use list does not reach the fill step, which takes its cells by name. Taking RVT
out of ``FILL_CELLS`` stops the step, because it then has no filler for the RVT implant. The fillers
stay in release 2.0 and in release 2.1, since fill lies on the base layers. Release 3.0 is laid out
with ``FILL_RVT_TO_LVT = 1`` (flow/finish.mk), which swaps them for their LVT twins of the same size
and pins, so RVT is kept to the cells that the RTL instantiates.

