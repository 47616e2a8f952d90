Run 047: release 3.0's cell area taken back in the ECO round
============================================================

Run 043 left release 3.0 at 14,062 um2 of cells against release 2.0's goal of 13,800 um2, and run
044 showed that the cells under x1 drive, used from synthesis on, move the clock gates of the wide
data registers past the window. This run keeps synthesis, placement, tree and routing exactly as in
run 043 and takes the area back in the ECO round on the routed layout. Every trial started from run
043's routed database, rebuilt byte for byte on this machine, and ran the ECO stage alone with 8
threads (16 to 30 minutes each).

Where the area is
-----------------

Cell area of run 043 by kind, as the sign-off command counts it (macros, taps, fill and decap
excluded), from its DEF:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - um2
   * - scan flops and other sequential cells
     - 19,201
     - 7,008
   * - logic gates
     - 38,662
     - 4,625
   * - inverters and buffers from synthesis
     - 18,562
     - 879
   * - setup repair buffers
     - 8,280
     - 550
   * - clock buffers and pads
     - 1,861
     - 464
   * - clock gates
     - 387
     - 271
   * - hold buffers
     - 2,024
     - 155

The platform bars every cell under x1 drive, so the sizing for area of the ECO round (155 um2 in run
043) could not use NAND2xp33 for NAND2x1 or XNOR2xp5 for XNOR2x2. Of the 387 clock gates, 376 had
been sized up by the tree step to cells of 0.70 um2 (ICGx8DC, ICGx6p67DC), where ICGx5 takes 0.32.

Trials
------

.. list-table::
   :header-rows: 1

   * - ECO round
     - sizing for area
     - cell area (um2)
     - result
   * - run 043's round
     - 14,210 to 14,056 at 40 ps of setup kept
     - 14,062
     - window and slew met
   * - cells under x1 drive free in the sizing
     - taken back at 20, 30 and 40 ps (ends 0.1 to 0.4 ps under the margin); 14,210 to 13,877 at 45
     - not read
     - 4 sinks past 380 ps after the last clock step
   * - the same, registers held in the sizing
     - 14,210 to 13,862 at 40 ps
     - 13,872
     - window met, one clock net at 49.1 ps
   * - and clock gates made smaller at the first clock step, 2 ps of room
     - 14,175 to 13,814 at 20 ps
     - 13,823
     - 97 of 363 gates smaller (38 um2)
   * - and hold buffers with room to spare taken out
     - as above
     - 13,791
     - 529 hold buffers out; flow hold at FF +3.1 ps
   * - registers held, gates and leaf buffers made smaller, hold buffers taken out
     - 14,168 to 13,813 at 40 ps
     - 13,787
     - window met; sign-off read 16 pins over Liberty's 320 ps slew and the route check found a
       ring on a clock net

The held registers mattered for the window: with them free, the last clock step ended with 4 sinks
past the high edge, and with them held it ended with none. The sizing may change a flop's threshold
voltage and so the load on its leaf, which we take to be the cause; it was not measured. The gates were also tried at the last clock step instead of the first, where
the leaves are already set near the high edge: 38 of 363 kept a smaller cell (323 too late).

Sign-off's slew misses were small inverters on long nets (INVxp33 for INVx1, at the same area)::

    rebuffer3040/Y                          0.320000    0.633842   -0.313842 (VIOLATED)
    rebuffer1596/Y                          0.320000    0.521644   -0.201644 (VIOLATED)

Taken back right after the sizing, they were small again at the end of the round, so the check
now follows all of a round's edits and takes back the sizes of the cells on any net over 290 ps
(77 cells in the first round). That changed the first round's routing, which then ended with 36 M1
shorts and spacing faults at five crowded pin groups, and the next round's extraction stopped on
16 faults of the layout and kept no parasitics.

Routing the named nets again gave the same 36 faults three times. Spreading the 51 cells within half
a micron of the faults by one site and placing them again cleared them in one try.

The clock step after the rounds had set the leaves again on every earlier layout. On the layout
with the slew check right after the sizing, its lifts and rehangs loaded a trunk net to 143 ps, and
after six passes 1,255 sinks were outside the window (max 408.2 ps); a second try without lifts and
rehangs still left 24 outside. The step now runs as a trial and is taken back whole unless every
sink ends inside the window with clock slew within 50 ps. On the final layout it ended with 778
sinks outside and was taken back.

Final layout
------------

``make eco`` at commit e3245d1 (24 min 12 s, DEF md5 b13e17b6df09df1aed7a4ecf8e324f34)::

    clock eco: 500 of 1183 clock cells made smaller, 476.0 to 423.1 um2 (2 tries over the slew target, 1223 too late)
    eco round 1: sizing for area with 40 ps of setup kept, cells 14168.0 to 13813.3 um2
    eco round 1: 545 hold buffers taken out, cells 13813.3 to 13775.2 um2
    eco round 1: 77 sizes taken back for slew, cells now 13788.1 um2; 78 nets over 290 ps with no size to take back
    eco: 36 router violations, 51 cells spread by 1 sites and 17 nets routed again (try 1)
    eco: clock step after the rounds taken back (778 sinks outside the window, clock slew up to 71.0 ps)
    eco: wiring faults on clknet_leaf_48__1231_, routed again

Own checks (``make own-checks CHECK_LAYOUT=eco``):

.. list-table::
   :header-rows: 1

   * - check
     - run 043
     - run 047
   * - cell area (um2)
     - 14,062
     - 13,789
   * - hold buffers
     - 1.19% (2,215 cells)
     - 0.96% (1,707 cells, 131.9 um2)
   * - SLVT share
     - 5.67%
     - 4.91%
   * - window at SS
     - 301.4 to 377.6 ps, 170 in the guard
     - 304.5 to 379.1 ps, 0 outside, 348 in the guard
   * - port-register skew SS / FF
     - 8.8 / 16.3 ps
     - 9.7 / 16.7 ps
   * - clock-tree slew SS / TT / FF
     - 49.2 / 47.1 / 47.7 ps
     - **50.6** / 47.2 / 47.6 ps
   * - route checks, setup SS / hold FF (flow extraction)
     - +37.0 / +8.2 ps
     - +38.7 / +8.3 ps

Every other own check passes: scan shift 16 of 16, reset X 6 of 6 on the three netlists, route
checks 24 of 24 with no wiring fault, offset table 41 groups with no fault (doc/offsets.rst), layout
figures 6 of 6. The clock slew check fails on one pin, ``clock_launch_delay22761/A`` at 50.6 ps at
SS in both modes, against the flow SDC's 50 ps: the clock step that would have set it was taken back
(signoff/pending, ``clock-slew``).

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, 49 min 59 s, beside CI::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  frozen       4 of 4 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 365 s
    PASS  electrical   13 of 13 items passed, 375 s
    PASS  slack        42 of 42 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  power        5 of 5 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  clocks       16 of 16 items passed, 2986 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +30.3 ps func SS, hold +7.8 ps FF, power 90.03 mW (run 043: 90.73), IR drop 0.77%,
cell area 13,788.8 um2. The mutants check keeps survivor 100 of run 046.

CI (``.ci/run`` with an empty HOME) on a clean clone of e3245d1, 59 min 23 s: no target failed
(design, bench 18 of 18, mutants, hand-written mutants 36 of 36, repair cases, floorplan check 22 of
22, early sign-off, scan shift 16 of 16, route checks 24 of 24, the ECO netlist proved equal to the
RTL), and its DEF equals the checkout's (md5 b13e17b6df09df1aed7a4ecf8e324f34). Its exit code was
not kept, because an earlier CI run, stopped at its start, wrote to the same log.

A trial of the step that would size up the driver of a clock net left over the limit after a
taken-back clock step was written and started on a copy of this build, and stopped unfinished to
leave the cores to the sign-off run.

Not run on this layout: ``make signoff`` from a clean clone (it would fail on the clock slew check),
the views (``make views``), and the command's release run.
