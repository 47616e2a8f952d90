Run 021: a strip under the macro columns, gaps at their joints, and delay cells for every hold repair
===================================================================================================

The layout of ed7f573 (run 017) passed sign-off and every own check but left 29 global-route edges
over the reserved capacity before detailed routing, with the hold-buffer share at 6.94% against the
7% target. Run 020 took the overflow to 4 edges with a cell-free strip under the lowest macros but
raised the hold-buffer share to 7.02%. This run reads where the hold cells go, fixes the repair that
put most of the area there, and tries the strip again with gaps at the macros' joints. Trials ran
the flow from the floorplan or the tree step through the ECO round (``make eco``; 8 threads, trials B
and B2 at 6), then ``make check-layout-figures CHECK_LAYOUT=eco`` and ``make clock-checks``.

Where the hold cells stand
--------------------------

A probe of the layout of ed7f573 (not committed) followed each ``hold*`` cell's output through any
further hold or delay cells to the pin it serves: 11,731 of 13,090 end at a scan flop's ``SI`` pin,
536 at a ``D`` pin, 441 at SRAM inputs, 196 at ports and 186 elsewhere. By stage, the tree
step's repair left 7,710 hold cells, all but two of them delay cells (``HB*xp67``), and the global-route stage's
repair added 5,078 ``BUFx2``, 168 ``BUFx4`` and 18 SLVT ``BUFx2``. Two causes follow from the flow:

- The global-route stage's repair sets the platform's list of barred cells again, which bars every
  fractional-drive cell and so the delay cells, and its hold repair padded with ``BUFx2``
  (0.073 um2, against 0.058 for ``HB1xp67``, which delays more).
- The tree step freed the delay cells around setup and hold repair together, so setup repair
  buffered long wires with them: 741 ``rebuffer*`` delay cells, which the layout-figures check
  counts as hold buffers (delay cells off the clock network), and which slow their paths.

Changes
-------

- Setup and hold repair are split in the tree step (``flow/cts_schedule.tcl``) and in the
  global-route stage (``flow/global_route_setup.tcl``, the stage's new hook, which sources
  ``route_layers.tcl`` and wraps the stage's repair): setup repair keeps the platform's list, and
  hold repair then may use the LVT delay cells. The ECO round's hold repair may use them too
  (commit 02dbaa0).
- The macro columns stand 5.4 um (20 rows) above the core's lower edge, and the rows under the
  columns, from the west band's edge to the east band's, are cut below them; the bands keep their
  rows down to the core's edge. Stacked macros stand 1.08 um (4 rows) apart, so that M2 and M4
  cross each column at its joints (``MACRO_FOOT_STRIP``, ``MACRO_JOINT_GAP``, commit c6fdb1a).
- The ECO round's clock step locked every cell whose master was unchanged, so a driver moved towards
  its loads stayed locked where the move put it. In trial B one stood off the site grid and the final
  placement check stopped the round (DPL-0033). Only cells whose master and place are unchanged are
  locked now (commit 7e50448).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges over capacity, first / last global route of the routing stage
     - hold buffers
     - window pins outside, clock pins over 50 ps at SS
     - outcome
   * - (run 017)
     - layout of ed7f573
     - 13 / 29
     - 6.94% (rebuffer* delay cells 741)
     - 0, 0
     -
   * - A
     - strip cut across the whole core width, joint gaps; delay cells freed for setup and hold
       repair together in the global-route stage
     - 0 / 1
     - 7.49% (rebuffer* delay cells 2,978)
     - 2 (a FIFO macro's ``wclk`` early at 282.5 ps), 0
     - rejected: the core read from the rows shrank to 329.7 x 269.2 um (1.225:1) and the starting
       utilization rose to 63.3%, and setup repair filled paths with delay cells
   * - B
     - layout of ed7f573's floorplan; delay cells as in trial A
     - 13 / 17
     - 6.91%
     - 0, 2 (58.2 ps)
     - the first ECO round stopped on the off-grid clock cell above; after the fix, two clock pins
       stayed over 50 ps
   * - B2
     - ed7f573's floorplan; setup and hold repair split in both stages
     - 6 / 14
     - 6.46%
     - 0, 2 (56.9 ps)
     - rejected on the clock slew
   * - **A2**
     - strip under the columns only, joint gaps of 1.08 um, repair split in both stages
     - **6 / 6**
     - **6.71%** (rebuffer* delay cells 12)
     - **0, 0** (48.0 ps)
     - **landed** (commits 7e50448, 02dbaa0, c6fdb1a)
   * - A3
     - as A2 with joint gaps of 2.16 um
     - 1 / 4
     - 6.45%
     - 143, 4 (67.1 ps)
     - rejected on the insertion window and the clock slew

The split repair takes the setup-repair delay cells away (741 and 2,978 to 12 and 5) and lowers the
hold-buffer share on the same floorplan by 0.48 points (trial B2). Trials A and A2 differ in the bands'
strip rows and in the tree step's repair; their legalized placements differ by 6.5% in wire length
(1,095,958 and 1,167,638 um), so the gap between their overflow counts (0 / 1 and 6 / 6) cannot be
laid to the band rows alone, and trial A is not reproduced. The flow is repeatable: ``make eco`` in the
project's build folder from the committed files (commit c6fdb1a) gave the same global-route counts,
ECO slacks and hold cells as trial A2.

What remains of the overflow
----------------------------

On A2 every edge over the reserved capacity lies one track over, at the pin edges of the double
column between the centre and east channels (x = 184.1 and 251.4 um, macros 8 to 11) and at their
lowest joint, y = 69 to 93 um: the upper write-data, address and control pins of the lowest macros.
The wires crossing there run east and west between the channels on M6, the one horizontal layer over
the macros, and the joint corridor at y = 91.6 um is the only other way across at that height.
Wider joints (trial A3) left 4 edges but broke the clock window. Detailed routing ends with 0
violations.

Sign-off
--------

``signoff run signoff/carmel_lmm.toml --record`` on the layout of c6fdb1a (36 min 6 s, beside trial
A3 and the own checks) passes and wrote runs/signoff.csv::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed   (95,032 markers in the 15 rules stock blocks break too)
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 017 (ed7f573)
     - this run (c6fdb1a)
   * - setup func SS / TT / FF (ps)
     - +30.2 / +124.6 / +147.6
     - +64.0 / +197.2 / +240.7
   * - hold func SS / TT / FF (ps), the same in shift mode
     - +31.8 / +21.3 / +11.1
     - +31.8 / +21.6 / +12.3
   * - setup shift SS / TT / FF (ps)
     - +5,468.5 / +5,611.2 / +5,687.8
     - +5,472.5 / +5,611.7 / +5,688.7
   * - ck_core port skew SS / TT / FF (ps), limit 41.7
     - 7.7 / not read / 10.2
     - 5.8 / 6.3 / 7.5
   * - ck_scan port skew in shift mode at SS (ps), limit 500
     - 30.3
     - 36.1
   * - mean arrival at SS that port budgets count from: ck_core / ck_link / ck_reg (ps)
     - 338.7 / 177.0 / 154.5
     - 337.2 / 179.5 / 158.4
   * - clock slew at TT, sign-off's 60 ps (ps)
     - 32.2
     - 35.1
   * - static IR drop, VDD / VSS
     - 1.45% / 2.51%
     - 1.45% / 2.51%
   * - power at SS
     - 157.4 mW
     - 157.1 mW
   * - cell area / die area (um2)
     - 14,148 / 93,071
     - 14,177 / 93,071
   * - router / sign-off DRC
     - 0 / 0
     - 0 / 0

Own checks on the same layout
-----------------------------

``make own-checks CHECK_LAYOUT=eco`` (1 min 22 s) passes: scan shift 16 of 16 chains, reset X on the
RTL, synthesized and layout netlists, layout figures 4 of 4 (hold buffers 6.71%: 14,872 cells, 14,600
named ``hold*`` and 272 other delay cells off the clock network, 951.9 of 14,177 um2; SLVT 5.48%;
outline 1.201:1; starting utilization 62.1%), scan-enable proof, route checks 24 of 24 (the flow's
own timing: setup func SS +49.5 ps, hold func FF +15.1 ps), insertion window (0 of 17,944 pins
outside, 300.0 to 378.8 ps), port skew (7.1 ps at SS, 9.7 at FF), clock slew (0 pins over 50 ps:
worst 48.0 at SS, 44.6 at TT, 44.9 at FF, both modes) and offset table (41 groups, 17,944 pins;
``make offset-table OFFSET_RUN=021 OFFSET_COMMIT=c6fdb1a`` wrote doc/offsets.rst). The ECO round's
clock step left 9 ``clock_eco_copy`` cells. ``make final-image`` drew doc/layout.png and
doc/layout_routed.png.
