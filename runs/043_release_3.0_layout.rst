Run 043: release 3.0 layout, window met, whole sign-off with the record
=======================================================================

``make eco`` with the flow of commit 95b528d (tree settings of run 042, the ECO round's sizing for
area) laid out revision 04. The tree step gave the mux tree 274.9 to 308.8 ps and 57 leaves past
their target after the first padding, as in the trial. The ECO round's clock step ended with every
``ck_core`` register between 360.1 and 378.1 ps late at SS by the flow's extraction. Its sizing for
area was taken back at 20 and 30 ps of setup kept and kept at 40 ps::

    eco round 1: sizing for area with 20 ps of setup kept, cells 14210.5 to 14210.5 um2
    eco round 1: sizing for area with 30 ps of setup kept, cells 14210.5 to 14210.5 um2
    eco round 1: sizing for area with 40 ps of setup kept, cells 14210.5 to 14055.8 um2
    eco round 1: 7158 new or resized cells, 13621 nets routed again

The layout before the sizing (flow of commit 86d546f, whose sizing for area was taken back) had passed the window with 128
pins in the guard, setup +49.7 ps and hold +7.9 ps by the sign-off command (``--only slack``), and a
cell area of 14,216 um2.

Own checks (``make own-checks CHECK_LAYOUT=eco``, 2 min 15 s): all pass. Window 301.4 to 377.6 ps
at SS, 0 outside, 170 within the 5 ps guard (pending); port skew 8.8 / 16.3 ps (SS / FF); clock
slew at most 49.2 / 47.1 / 47.7 ps (SS / TT / FF, both modes); offset table 41 groups, 0 faults;
scan shift 16 of 16; reset X 6 of 6 on RTL, synthesized and layout netlists; scan-enable proof;
route checks with setup +37.0 ps func SS and hold +8.2 ps FF by the flow's extraction, 0 router
violations; hold buffers 1.19% (2,215 cells, 167.8 of 14,062 um2); SLVT 5.67%; spares 0.20% and
43.2 um. The floorplan check passes 22 of 22: the placed ``scan_en`` tree's widest net now has 64
loads, so its pending row is removed. Global routing ends with 8 edges one track over (release
2.0: 6), settled by detailed routing. The ECO netlist is proved equal to the RTL (26 s), and the
early sign-off on the placed DEF passes. DEF md5 05c1a47a26eaf70e39fca7129e0f7bde.

The first whole sign-off run on this layout failed gatesim: 0 of 24 runs passed on the netlists,
each from random and all-ones starts, with MWR16 reads expecting bytes that were never written. The
cause was in the bench's model, not the design: it read a sector's host view under a condition, and
the simulator created the missing key with a random mask. The same bench failed the same way on
revision 03's RTL with random starts, and passed with the key read only where it exists (commit
8daf5a3). The run was stopped and made again.

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, 51 min 19 s::

    PASS  bench        18 of 18 items passed
    PASS  frozen       4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  goals        4 of 5 items passed
            fail cell_area_um2: 14062 (at most 13800) [open: ...]
    SIGNOFF OPEN carmel_lmm (not signed off): 28 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults, record

Setup +30.3 ps func SS, hold +7.9 ps FF, IR drop 0.77% (VSS) and 0.68% (VDD), power 90.73 mW, cell
area 14,062 um2, 78,746 synthesized cells. The exception audit of the timing check took about 40 of
the 51 minutes. The record rows in runs/signoff.csv were renewed. Power by part
(``scripts/power_breakdown.py``, mW), against release 2.0 (run 035):

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0
     - release 3.0
   * - data macros
     - 66.57
     - 66.57
   * - register files
     - 5.77
     - 5.77
   * - clock network
     - 7.19
     - 7.80
   * - clock gates
     - 0.87
     - 0.90
   * - flops
     - 4.49
     - 4.93
   * - hold buffers
     - 0.10
     - 0.10
   * - logic
     - 4.31
     - 4.65
   * - total
     - 89.30
     - 90.73

Views (``make views``): every view read back, the abstract equal to release 1.3's in size, pins and
layers. The offset table is regenerated as doc/offsets.rst (release 2.0's is kept as
doc/offsets_2.0.rst).

Not run on this layout: the command's release run, whose bars allow nothing open, so it would fail on
the area goal.
