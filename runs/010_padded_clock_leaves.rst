Run 010: padded clock leaves, directory region dissolved, estimates from extraction rules
=========================================================================================

The tree of commit ee72781 on the RTL of commit 3600ddb, routed, with the ECO round. On the
routed layout of run 008, 9,491 of 17,942 ck_core sinks were outside the window (early 251.8 ps,
late 569.5 ps). The tail was the 8,256 sector-state registers behind 129 clock gates, at up to
540 ps.

The directory placement region was the cause. The legalizer keeps cells that are not its members
out of it, and clock buffers join no group, so the tree buffers of the sector-state and directory
branches were pushed out of the region, one leaf buffer 75 um from its registers. 626 of 1,356 leaf
buffers stood more than 30 um from their loads, gated branches took 55 to 150 ps where about 40 is
normal, and slews reached 100 ps. Two more causes:

- With M5's values for clock wires, the tree came out 18 ps earlier once routed. Estimates from the
  extraction rules came within 3 ps for 98% of the pins.
- At SS the early arrival is 0.84 of the late one, not 0.905, about 10 ps of it in the OA222 clock
  mux. The window is therefore about 23 ps wide in late arrival, and the planned offsets (macros
  -20 ps, launch registers +15 ps) cannot fit.

The fix: the tree step dissolves the region once global placement has used it, estimates from the
extraction rules, and moves clock gates more than 20 um from their registers to the registers'
centre. After the trees are built, each leaf gets one or two pads (BUFx2, HB1xp67) at its input, or
a size or Vt swap, so that plain registers sit in the middle of the window, SRAM clock pins at its
low edge and launch registers at its high edge. The leaves are then set again on a trial global
route, and the clock network is held against later repair::

    placement group directory dissolved: 42598 instances
    clock gates moved to their registers: 160
    window in late arrival: SRAM pins 360.8, registers 368.0, launch registers 376.0 ps (early/late 0.842)
    leaf padding, round 1: 1370 leaves, 1486 pads, 1028 resized, 0 past their target

On the main tree (layout of commit ee72781, ``make clock-checks`` and sign-off run 3)::

    clock window at SS: FAIL, 24 of 17942 pins outside (earliest 299.0, latest 387.1 ps)
    port register skew at SS: PASS, 7.6 ps    at FF: PASS, 9.8 ps
    clock slew, func at SS: FAIL, 30 of 24735 pins over, worst 76.2 ps (flow SDC limit 50 ps)
    PASS  clocks       16 of 16 items passed     (sign-off: port skew 24.8 ps, clock slew 39.9 ps at TT)

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 layout
     - this run
   * - pins outside 300 to 380 ps at SS
     - 9,491
     - 24
   * - earliest early / latest late (ps)
     - 251.8 / 569.5
     - 299.0 / 387.1
   * - port-register skew SS / FF, own check (ps)
     - 43.4 / 36.3
     - 7.6 / 9.8
   * - sign-off clocks
     - failed (port skew, slew at TT)
     - 16 of 16
   * - hold buffers, share of cell area
     - 8.35%
     - 6.49%
   * - SLVT share of cells
     - 5.97%
     - 6.42%
   * - sign-off setup / hold, worst (ps)
     - +11.3 / -0.8
     - +37.8 / +13.9

Failed or unchecked:

- 24 pins are outside the window: 23 registers of the write assembly's second beat, late by 5 to
  7 ps, and one FIFO macro clock pin early by 1 ps. Clock trunks that cross a macro column detour
  once routed, and the trial route in the tree step does not see the routing stage's own repair
  cells.
- 30 clock-tree pins exceed the flow SDC's 50 ps clock slew at SS (6 at FF), worst 76.2 ps at a
  leaf pad's input. Sign-off's own 60 ps limit at TT is met.
- The hold-buffer share is from one layout. Earlier trees gave 6.3 to 10.2% on the same RTL.
