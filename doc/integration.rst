Integration notes
=================

``carmel_lmm`` is one flat hard block, the LPDDR5-4800 device model behind one x16 channel. The chip
carries four copies. These notes give what the chip needs to place, power, clock, reset, test and
time a copy. The section Release 3.2 gives the current layout (flow of commit ae7c517, run 051),
Release 3.1 the figures of release 3.1 (flow of commit 8618ec7, run 049), Release 3.0 the figures
of release 3.0 (flow of commit d448c50, run 048), Release 2.1 what its
metal change alters, Release 2.0 the figures of the release 2.0 layout (flow
of commit 21022ea, run 035), and the other sections give release 1.2's (flow of commit c6fdb1a, run
021) unless another run is named.

Release 3.2
-----------

Release 3.2 is revision 06 (ID 0x4C4D4D06, interface, Revisions) as a new layout in the chip's
outline. It is signed off: the sign-off command gives SIGNOFF PASS with 29 checks on the layout of
run 051, and every own check passes. Global routing before detailed routing ends with 2 edges one
track over the reserve (release 3.0: none), which detailed routing settles.

- At 4 ways per bank, as built, revision 06 differs from revision 05 by its ID alone. The change of
  dropped rows' ways, the kept miss-queue entries and the longer stall are built only at 2 ways.
- At 2 ways a stall can wait for fills of any bank, so the emulator must answer every FILL_REQ
  whatever ``stall_req`` does (interface, Link).
- Outline, ports, pins and pin order are release 1.3's (the frozen check, 4 of 4), and the LEF
  abstract keeps that size and every signal pin's shape and layer.
- Every layer of the GDS is new, with the netlist, SPEF and timing views, which must be taken anew.
- Every ``ck_core`` sink lies between 304.4 and 375.4 ps at SS, 32 of them within 5 ps of an edge
  (release 3.0: 80, release 3.1: 736). Clock gates are now also split across gaps in y, so the
  offsets differ from release 3.1's (``doc/offsets.rst``; release 3.1's in ``doc/offsets_3.1.rst``).
  Port-register skew is 7.5 ps at SS and 8.1 ps at FF, and clock-tree slew at most 47.9 ps.
- Setup slack at SS is +26.6 ps and hold slack at FF +6.4 ps in both modes.
- Power at SS on the workload is 89.10 mW (release 3.1: 88.79), with the macros' allowances. The
  static drop is at most 0.91% per rail.
- Hold buffers are 0.82% of the cell area (110.9 of 13,575 um2 by the project's count), SLVT
  cells 4.49%, and the 31 groups of spare cells stay (0.21%, every row point within 43.2 um).
- The link and host items of release 3.0 below stand unchanged.

Release 3.1
-----------

Release 3.1 is revision 05 (ID 0x4C4D4D05, interface, Revisions) as a new layout in the chip's
outline. It is signed off: the sign-off command gives SIGNOFF PASS with 29 checks on the layout of
run 049, and every own check passes.

- At 4 ways per bank, as built, revision 05 differs from revision 04 by its ID alone. The held
  sectors that mend the hang at 2 ways are built only at 2 ways, so nothing changes at the ports of
  this build but the ID register.
- Outline, ports, pins and pin order are release 1.3's (the frozen check, 4 of 4), and the LEF
  abstract keeps that size and every signal pin's shape and layer.
- Every layer of the GDS is new, with the netlist, SPEF and timing views, which must be taken anew.
- Every ``ck_core`` sink lies between 300.0 and 378.7 ps at SS, 736 of them within 5 ps of an edge
  (release 3.0: 80). Clock gates of the wide data registers are split per channel, so the offsets
  differ from release 3.0's (``doc/offsets_3.1.rst``; release 3.0's in ``doc/offsets_3.0.rst``).
  Port-register skew is 11.3 ps at SS and 17.9 ps at FF, and clock-tree slew at most 47.8 ps.
- Setup slack at SS is +5.5 ps (on a path from an SRAM's read output, an estimate) and hold slack
  at FF +8.4 ps in both modes.
- Power at SS on the workload is 88.79 mW (release 3.0: 89.87), with the macros' allowances. The
  static drop is at most 0.77% per rail.
- Hold buffers are 0.85% of the cell area (114.2 of 13,515 um2 by the project's count), SLVT cells
  4.38%, and the 31 groups of spare cells stay (0.21%, every row point within 43.0 um).
- The link and host items of release 3.0 below stand unchanged.

Release 3.0
-----------

Release 3.0 is revision 04 (ID 0x4C4D4D04, interface, Revisions) as a new layout in the chip's
outline. It is signed off: the sign-off command gives SIGNOFF PASS with 29 checks on the layout of
run 048, and every own check passes.

- Outline, ports, pins and pin order are release 1.3's, as for releases 2.0 and 2.1 (the frozen
  check, 4 of 4). The LEF abstract keeps that size and every signal pin's shape and layer, so the
  chip's floorplan and its routing to the block stand.
- Every layer of the GDS is new, with the netlist, SPEF and timing views, which must be taken anew.
- Every ``ck_core`` sink lies between 302.9 and 375.8 ps at SS, 80 of them within 5 ps of an edge
  (release 2.0: 257). The mux tree takes a buffer every 150 um and the gated clusters span 30 um at
  most (plan, Revision 04), so the offsets differ from release 2.0's (``doc/offsets_3.0.rst``).
  Port-register skew is 9.4 ps at SS and 11.6 ps at FF, and clock-tree slew at most 48.2 ps.
- Setup slack at SS is +19.8 ps and hold slack at FF +7.6 ps in both modes.
- Power at SS on the workload is 89.87 mW (release 2.0: 89.30), with the macros' allowances. The
  static drop is at most 0.83% per rail.
- Hold buffers are 0.94% of the cell area (128.7 of 13,638 um2 by the project's count), SLVT cells
  4.16%, and the 31 groups of spare cells stay (0.21%, every row point within 43.0 um).
- What the chip sees change at the ports is listed under Revisions in the interface. Two items
  reach the emulator's side of the link: after power-up and after a link reset that comes in a core
  reset's window, the first frame is ABORT, which the emulator ignores while it holds no complete
  EVICT; and the emulator must keep a complete EVICT across a link reset and apply it only when the
  next header is not ABORT. The host must not let two bursts meet on the DQ bus.

Release 2.1
-----------

Release 2.1 is revision 03 (ID 0x4C4D4D03, interface, Revisions) made as a metal-only change of
release 2.0. The chip keeps release 2.0's base layers and re-cuts only the metal and via masks below.
``make release-2.1`` builds it from a clean clone of its release commit, where ``make eco-views`` writes its views into
build/views_rev03, read back as for release 2.0.

- Every cell, fill included, keeps its master, place and orientation (the sign-off command's frozen
  check on base layers, clock tree, ports, pins, pin order and outline: 6 of 6, 0 cells added, moved,
  removed or resized). Six spare cells of groups 14 and 20 are joined to logic (plan, Revision 03),
  and 16 nets are routed anew.
- The LEF abstract equals release 2.0's in size, pins (540, every shape and direction) and layers.
- The netlist, SPEF and timing views must be taken anew. Of 2,007 timing tables in each model, none
  moved by more than 0.5 ps at FF and two at SS, the ``ck_core`` minimum period (rise and fall
  constraint), which grew by 34.8 ps as the worst setup slack at SS fell from +59.2 to +17.2 ps (the
  count clear of VIOL_COUNT). No port arc moved.
- Clock tree, window, port skew and slew are unchanged by construction and were checked again. The
  window report is identical (0 pins outside, 257 in the guard), port skew is 10.2 / 10.3 ps at SS /
  FF (release 2.0: 10.1 / 10.3), and the slew reports of both modes at three corners are identical.
  Coupling from the new wires moved 19 entries of the offset table by 0.1 to 0.2 ps, and the setup
  slack of the bank tracker's group from 75.7 to 19.0 ps.
- Power at SS on the workload is 89.30 mW and cell area 13,164.5 um2, as in release 2.0.

The chip re-cuts these masks. They are the layers whose shapes differ from release 2.0's GDS,
compared layer by layer with ``scripts/compare_gds_layers.py`` (``make eco-masks``), which also
finds no cell placement changed.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes in release 2.0
     - shapes in release 2.1
     - shapes changed
   * - M1
     - 1,724,756
     - 1,724,762
     - 50
   * - V1
     - 4,434,460
     - 4,434,466
     - 50
   * - M2
     - 1,130,666
     - 1,130,707
     - 181
   * - V2
     - 425,226
     - 425,248
     - 50
   * - M3
     - 849,465
     - 849,526
     - 113
   * - V3
     - 189,855
     - 189,874
     - 19
   * - M4
     - 423,818
     - 423,883
     - 65
   * - V4
     - 174,007
     - 174,027
     - 20
   * - M5
     - 291,224
     - 291,285
     - 61
   * - V5
     - 58,495
     - 58,507
     - 12
   * - M6
     - 125,292
     - 125,332
     - 40
   * - V6
     - 95,291
     - 95,305
     - 14
   * - M7
     - 47,660
     - 47,681
     - 21

The aim was M1 to M4 and the vias between them. The router took the new wires of nine nets up to M7
(the count and first clears and the ID's new D net, the two index decodes and the old D net that
they leave, ``_0348_`` which carries ``bus_wdata[31]``, and ``net5869`` and ``net12161`` of the ID
term). It does not hold a net to the layers of its
global route, and a lower top layer for the router reroutes every net with wire above it (plan,
Revision 03). V7, M8 and the layers above, and every base layer, are release 2.0's.

Release 2.0
-----------

Release 2.0 is a new layout of revision 02 that the chip places where it placed release 1.3. It is
declared at commit a90fe0e: the whole sign-off run passes on it with every own check (run 035), as
do ``make signoff`` from a clean clone (run 036) and the command's release run (run 037);
signoff/pending lists what stays open (Open items below).

- Outline, ports, pins and pin order are release 1.3's (the sign-off command's frozen check, 4 of
  4). The LEF abstract keeps release 1.3's size and every signal pin's shape (``make views``
  compares it with ``signoff/release_1.3_pins.def``), so the chip's floorplan and routing to the
  block stand.
- Timing views change and must be taken anew: every SRAM clock pin now sits behind a clock gate, the
  clock trees were built again, and the port budgets count from the new insertion delays.
- The offset table (``doc/offsets_2.0.rst``) is new. Every ``ck_core`` sink lies between 303.8 and
  378.8 ps at SS. Seven SRAM clock gates (data macros 1, 8, 10, 11 and 13, and the rx FIFO's two
  read ports) drive their pins through a buffer (BUFx12f, BUFx16f at macro 8) that the ECO round put
  there to bring the pin inside the window and away from its low edge; the other 17 gates drive
  their pins directly. Port-register skew is 10.1 ps at SS and 10.3 ps at FF, and clock-tree slew at
  most 47.8 ps.
- Power at SS on the workload is 89.3 mW (release 1.3: 157.1 mW), with the macros' allowances
  of 4 and 1 mW each. With every way filled (the misses run) it is 88.98 mW, an own figure from the misses run, whose traffic differs from the workload's. The chip's
  grid and bumps take the new figure; the static drop is at most 1.10% per rail with the supplies fed at every M7 pin shape.
- Hold buffers are 1.05% of the cell area (138.3 of 13,165 um2 by the project's count).
- The block carries 31 groups of spare cells (Spare cells below).

Outline
-------

The block is a rectangle of 333.801 x 278.823 um (die) with its core at 329.7 x 274.6 um, origin
at the lower left corner of the die. The LEF abstract (``make views``) has the same size, class
BLOCK, and blocks M1 to M7 over the whole area, so the chip routes over it on M8 and M9 only. The
20 SRAM macros (16 ``fakeram7_256x256`` in four columns, 4 ``fakeregfile_64x64`` along the east
edge) lie inside the outline, and the kit ships no layout for either, so chip-level DRC and LVS see
them as black boxes.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins
     - ports
     - clock
     - budget at the block pins
   * - west
     - M4
     - 155
     - ``ck_core``, ``rst_core_n``, ``phy_cs``, ``phy_ca``, ``phy_wr_data``, ``phy_wr_dmi``
     - ck_core
     - inputs arrive 330 ps after the edge
   * - west
     - M4
     -
     - ``phy_rd_data``, ``phy_rd_dmi``, ``phy_rd_valid``
     - ck_core
     - outputs are needed 375 ps before the edge
   * - north
     - M5
     - 121
     - ``stall_req``
     - ck_core
     - output needed 450 ps before the edge
   * - north
     - M5
     -
     - ``ck_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ck_reg
     - 9 ns each way
   * - north
     - M5
     -
     - ``ck_scan``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ck_scan
     - shift only, 10 ns period
   * - east
     - M4
     - 262
     - ``ck_link``, ``rst_link_n``, ``lnk_rx_*``, ``lnk_tx_*``
     - ck_link
     - 1.1 ns each way

Port budgets count from the mean clock arrival at the block's own registers, so the chip balances
its launch and capture registers to that arrival, not to the clock pin. ``reg_addr[1:0]`` are read
by nothing (the register port takes word addresses). The exact pin order and places are in the LEF.

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps, 31 pin shapes each in the LEF, which the chip's grid
joins from M8. The block's power is judged at SS with 4 mW added for each data macro and 1 mW for
each register-file macro. On the final layout it draws 157.1 mW at SS (139.7 mW of it in
the macros) and its static drop is at most 2.51% of 0.63 V per rail (VSS; VDD 1.45%) with the
supplies fed at every M7 pin shape (run 021). The specification's 3% per rail is for the block and the chip's grid together, so
the chip has about 0.5% left for its own grid and bumps.

Clocks
------

Each functional clock port drives a BUFx16f locked beside its pin, then its scan clock mux. The
insertion delay as built, at SS with the 5% derate:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay
     - reference the chip must match
   * - ``ck_core``
     - every register and SRAM clock pin between 300.0 and 378.8 ps (window 300 to 380 ps,
       0 of 17,944 pins outside); mean 337.2 ps, which the port budgets count from
     - the PHY's own flops and the neighbouring cores, at the same 300 to 380 ps
   * - ``ck_link``
     - mean 179.5 ps, which the port budgets count from
     - the emulator link's flops; the budget counts from the mean
   * - ``ck_reg``
     - mean 158.4 ps, which the port budgets count from
     - the board controller's interface; 9 ns budgets leave wide room

Port-register skew of ``ck_core`` (the flops at the ``phy_*`` pins and ``stall_req``) is 7.1 ps
at SS and 9.7 ps at FF by the project's check, and 5.8 and 7.5 ps by the sign-off command,
against 60 ps. The scheduled offsets of ``ck_core`` (SRAM clock pins early, launch registers of the
SRAM inputs late) are listed with the paths they serve and their slack at SS and FF in
``doc/offsets.rst``.

Clock-tree slew is at most 48.0 ps at SS, 44.6 ps at TT and 44.9 ps at FF in both modes, against the
flow SDC's 50 ps, and 35.1 ps against sign-off's 60 ps at TT. The ECO round's clock step
(``flow/clock_eco.tcl``) handed the far loads of the longest clock nets to 9 copies of their drivers
on the extracted layout (run 021); the copies' names begin with ``clock_eco_copy``.

Hold buffers
------------

The final layout holds 14,872 hold buffers of 951.9 um2, 6.71% of its 14,177 um2 of cells, against
the specification's 7% (run 021). ``make check-layout-figures`` counts them on the final DEF: the
14,600 cells that hold repair names ``hold*``, and the 272 delay cells (``HB*``) off the clock
network that other steps named (``input*`` 148, ``output*`` 111, ``rebuffer*`` 12, scan port
buffer 1). A plain buffer added for hold under another name would be missed; no step of the flow
adds one. Most of them (11,731 of the 13,090 ``hold*`` cells of the run 017 layout, which was read
cell by cell) pad scan links into ``SI`` pins for shift-mode hold at FF. Hold repair pads with the
LVT delay cells in every stage, and setup repair may not use them (run 021).

Resets
------

The three resets are asynchronous, active low, and may be applied alone, in any order. Each is
synchronized inside the block and forced inactive in ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 100 ns
     - directory, sector state, miss queue, timers, log and counters are cleared, mode registers and
       parameters return to their reset values; the row contents are lost
   * - ``rst_link_n``
     - 40 ns
     - both link FIFOs are flushed and the core replays every miss in flight. The emulator's end of
       the link must be reset with it
   * - ``rst_reg_n``
     - 160 ns
     - the register access in flight ends without ``reg_ack``

No port accepts a transfer while the logic behind it is in reset.

Scan
----

Full scan with 16 chains, each in one clock domain, so shift needs no lockup latch. In shift mode
``scan_mode`` and ``scan_en`` are high and every tree runs ``ck_scan`` (10 ns) through the three clock
muxes. ``scan_out`` is held low in functional mode. The reset synchronizers and the spare flops
(Spare cells) are the only flops off the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock in functional mode
     - length
   * - ``scan_in[0]`` to ``scan_in[13]`` into ``scan_out[0]`` to ``scan_out[13]``
     - ck_core
     - 1,280 flops (chains 6 and 13 have 1,281)
   * - ``scan_in[14]`` into ``scan_out[14]``
     - ck_link
     - 555 flops
   * - ``scan_in[15]`` into ``scan_out[15]``
     - ck_reg
     - 87 flops

``make check-scan-shift`` flushes every chain in a netlist simulation of the final layout.

Revision 02
-----------

Revision 02 (release 1.3, ID 0x4C4D4D02) makes the event counters saturate. It is an ECO on the
routed database of release 1.2, so a chip that has placed release 1.2 keeps its copy of the outline,
pins, placement and clock tree. ``make signoff-rev02`` builds it and ``make eco-views`` writes its
views into build/views_rev02, read back as for the release.

- The block adds 177 cells in free sites of the release 1.2 layout and moves or removes none (the
  sign-off command's frozen check: ports, pins, pin order, outline, placement and clock tree
  unchanged, 665 nets rerouted).
- The LEF abstract equals release 1.2's in size, pins (540, every shape and direction) and layers.
- Of 2,007 timing tables in each model, 7 at SS and 4 at FF moved by more than 0.5 ps. ``reg_ack``
  is later by up to 10.8 ps at SS and 5.5 ps at FF, and the ``ck_reg`` minimum period grew by as
  much, because the reset net of the register port that its path crosses gained 0.8 fF and its
  buffered branch 2.0 fF of coupling from the new wires beside them. ``reg_rdata[2]`` and
  ``reg_rdata[5]`` moved by 0.7 ps at SS. Against the 20 ns of ``ck_reg`` these change nothing at the
  top. No ``ck_core`` or ``ck_link`` arc moved.
- Software tells the revisions apart by ID (interface, Revisions).

``build/views_rev02/compare_release_1.2.txt`` holds the comparison, which ``make eco-views`` writes
and which fails if the abstract's size, pins or layers differ.

Spare cells
-----------

From release 2.0 the block carries 31 groups of spare gates for a later metal-only change (plan,
Spare cells). Each group holds a ``TIELOx1``, two ``INVx1``, a ``NAND2x1``, a ``NOR2x1``, an
``AOI21x1``, an ``OAI21x1``, a ``BUFx2`` and a ``DFFHQNx1``, all LVT. Its cells are named
``spare_<group>_<role>`` (roles ``tie``, ``inv_0``, ``inv_1``, ``nand2``, ``nor2``, ``aoi21``,
``oai21``, ``buffer`` and ``flop``), every input is on the net ``spare_<group>_tie_lo`` and every
output is open. The figures below come from the layout of the flow of commit cfceab7 (``make eco``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 31
   * - cells
     - 279
   * - area
     - 28.0 um2, 0.20% of the cells
   * - farthest point of the rows from a group's centre
     - 43.1 um, at the east edge (x 331.8, y 251.2 um)

- The netlist and DEF of the hand-off carry the spares, and the DEF gives each group's place. The
  LEF abstract and the timing views do not change, since no spare reaches a port.
- Chip-level checks of the netlist will see 31 tie nets of 15 loads each, 248 open outputs and 31
  flops whose clock is a constant. None of these is a fault.
- A change takes a spare's inputs off its tie net and wires them to the new logic. The tie cell stays
  while any input of its group still needs it. A spare flop that is put to use must take its clock
  from a ``ck_core`` leaf near its place, and its arrival is then held to the 300 to 380 ps window.

Open items
----------

Releases 1.2, 1.3, 2.0 and 2.1 pass the whole sign-off command and every own check (runs 021 to
028, 035 and 038), and so do release 3.0 (run 048) and release 3.1 (run 049). signoff/pending lists
what stands open:

- 736 pins within the 5 ps guard inside the window's edges (none outside the window);
- 7 global-routing edges one track over the reserved capacity before detailed routing, which
  settles them with no violation;
- at 2 ways per bank, which this build does not use, a bank whose new rows are dropped one after
  another while they wait with written held sectors can use up the held sectors and hang (interface,
  Row cache; plan, Revision 05).

The views also leave out what the kit cannot give: a slow and a fast SPEF (the extraction rules hold
one corner) and the SRAM layouts.

Hand-off views
--------------

``make views`` writes the views into build/views from the database after the ECO round
(build/flow/results/asap7/carmel_lmm/eco). It depends on that database's files alone and never
reruns the flow. Each view is then read back by a tool that uses it. The target fails when a view is
missing or empty, when a session stops on an error, or when a read-back prints an error or an object
that a query did not find. The figures below are from ``make views`` on the final layout (run 021,
commit c6fdb1a), which took 36 s of wall time on four threads.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``carmel_lmm.gds``
     - the flow's merged stream, with the kit's cell layouts (220 cells)
     - KLayout: one top cell, its outline equal to the LEF size, 16 ``fakeram7_256x256`` and 4
       ``fakeregfile_64x64`` instances
   * - ``carmel_lmm.lef``
     - abstract of 333.801 x 278.823 um with 538 signal pins (155 west and 262 east on M4, 121
       north on M5), ``VDD`` and ``VSS`` on M7 (31 straps each), and M1 to M7 blocked over the block
     - the layout program with the kit's technology, cell and SRAM LEFs. Each netlist is linked on
       it, and every port matches a LEF pin in name and direction
   * - ``carmel_lmm.v``
     - netlist without supply pins, 96,672 instances (taps, fill and decap left out)
     - the layout program (``read_verilog``, ``link_design``), instance count equal to the database's
   * - ``carmel_lmm_pg.v``
     - netlist with ``VDD`` and ``VSS``, 258,798 instances including taps, fill and decap, for LVS
     - as above, 540 ports
   * - ``carmel_lmm.spef``
     - parasitics of 101,554 nets from the platform's extraction rules
     - the timer on ``carmel_lmm.v`` at SS and FF, every driver that has a load annotated (28 adder
       outputs without a load have none)
   * - ``carmel_lmm_func.sdc``
     - functional mode in one file: 3 clocks, 520 input and 474 output delays, 5 delay bounds, 3
       false paths, 19 ports under case analysis
     - the timer on ``carmel_lmm.v`` at SS and FF (worst setup 49.5 and 228.1 ps, hold 30.4 and
       15.1 ps, with the flow's extraction rather than sign-off's)
   * - ``carmel_lmm_shift.sdc``
     - shift mode in one file: ``ck_scan``, 552 input and 506 output delays, 5 ports under case
       analysis, the cut into D of the scan flops
     - the timer on ``carmel_lmm.v`` at SS (setup 639.1 ps, hold 30.4 ps)
   * - ``carmel_lmm_SS.lib``
     - functional timing model at SS (0.63 V, 100 C): 261 setup, 258 hold and 474 clock-to-output
       arcs
     - the timer, its 538 pins against the netlist's ports
   * - ``carmel_lmm_FF.lib``
     - the same at FF (0.77 V, 0 C), with the same arc counts
     - as above

The read-back reports are gathered in build/views/read_back.txt, and the logs of every session stay
in build/views/work. ``make views-read-gds``, ``views-read-layout`` and ``views-read-timing`` repeat
one read-back. The target was seen to fail on a SPEF cut in half, a shift SDC with one pin that does
not exist, an empty LEF and a LEF cut short.

We note the following about the views:

- The platform's extraction rules hold a single corner (model 0) and no slow or fast variant, so
  there is one SPEF and no slow or fast SPEF. Both timing models and the read-backs at SS and FF use
  it, and the corners differ in the cell libraries only.
- Each model is written in a session with only its own corner loaded, because with both loaded the
  fast model takes the slow corner's clock-to-output and hides hold misses at the top. On the
  layout of run 011, at the smallest load, clock-to-output was 306 to 594 ps in the SS model and 170
  to 341 ps (early) in the FF model.
- The models are written from the functional SDC without its ``set_driving_cell`` lines, because the
  model writer counts the driver into every arc (about 25 ps). The top adds its own drivers.
- The setup and hold arcs carry the SDC's derates (5%, and 10% on the SRAMs), and the clock-to-output
  arcs do not. Written once without the derates on the layout of run 011, the SS model kept ``phy_rd_valid`` at 486 ps and
  gave ``lnk_rx_valid`` a setup of 49 ps in place of 63 ps.
- The models cover the functional mode. The scan ports, ``scan_mode``, ``scan_en``, ``ck_scan`` and
  ``reg_addr[1:0]`` (which the register port ignores) have no arcs, 37 ports in all.
- The model writer leaves out exceptions given with ``-to``. In the functional SDC these are the
  bounds between clocks, and every port's arcs name only its own clock, so no arc is changed.
- The SRAM views are typical only, so any arc whose path starts or ends at an SRAM is an estimate.
- The mode SDCs are read on the routed database with its parasitics and written out whole. Port
  budgets count from the mean clock arrival, so each names a register clock pin as
  ``-reference_pin``, chosen at SS, and must be read on the block's netlist. Clocks are propagated.
- The kit ships no layout for ``fakeram7_256x256`` and ``fakeregfile_64x64``, so the GDS holds them
  as empty cells, as the flow's merge does. DRC and LVS of the chip cannot see inside them.
