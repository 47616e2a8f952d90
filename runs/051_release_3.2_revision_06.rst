Run 051: release 3.2, revision 06
=================================

Revision 06 mends the hang at 2 ways per bank that revision 05 left in a chain of dropped rows, and
release 3.2 lays it out again with a flow whose clock tree and ECO clock step were mended where the
new netlist broke them. This run records the repair case, the layout trials, the global-routing
attempts and the sign-off of the result.

Repair
------

At 2 ways revision 05 gave a dropped row with written held sectors a way only once no other row
waited in its bank, and offered only the lowest-numbered such row. A host that drops each new row of
one bank while the miss queue is full and the emulator holds a frame back leaves three such rows on
all six held sectors, and the next stalled access in that bank has neither a held sector nor a way.
Revision 06 gives a dropped row a way of its own bank also while another row waits there, keeps only
the held sectors that a write changed, keeps miss-queue entries for dropped rows once they hold more
than three held sectors, and holds ``stall_req`` until those entries are free (plan, Revision 06).

``make repair-cases`` at commit 53ec650 (every group ended as required, exit 0)::

    rev05_3.2_ways3: CASE pinned_drop_chain: pass; BENCH PASS
    rev05_3.2_ways2: CASE pinned_drop_chain: FAIL, 1 errors; BENCH FAIL 1 errors in test pinned_drop_chain
    present_3.2_ways3: CASE pinned_drop_chain: pass; BENCH PASS
    present_3.2_ways2: CASE pinned_drop_chain: pass; BENCH PASS
    known_hangs_ways3: CASE pinned_drop_chain_long: pass; BENCH PASS
    known_hangs_ways2: CASE pinned_drop_chain_long: FAIL, 10 errors; BENCH FAIL 10 errors in test pinned_drop_chain_long

Revision 05's failure is ``stall_req still high 20000 cycles after the accesses of row E in bank 3``
in phase 3. The six revision 05 cases and the seven revision 04 and three release 3.0 cases ended as
before. ``pinned_drop_chain_long`` runs the same pattern for six phases. It hangs on revision 05 and
fails on revision 06 with 10 errors and no hang: a dropped row takes A's way, A's next ACT misses
where the reference model expects a hit, and A's stalled MWR16 is dropped with the waiting row when
the ACT of B drops it, as the interface says for writes to a dropped row. The case and model still
expect A and B to hit in every phase, which six held sectors cannot keep over six phases. It is
listed (signoff/pending, ``drop-chain-long``) and ``make known-hangs`` requires the failure.

The 4-way synthesized netlist of the mended RTL was proved equal to the RTL before the mend (ID
already 06) by the equivalence checker (exit 0, 15 s), with the same cells and registers. Not run:
the Murphi pipeline model, which still keeps two held sectors (design review K2).

Layout
------

At 4 ways revision 06 differs from revision 05 by its ID alone. Synthesis gives 77,518 cells with
19,157 registers (77,498 by the sign-off command's count; run 049: 77,453 and 77,433), and the
netlist's order changed with the ID, so placement moved. The 4-way netlist of the RTL without the
2-way changes and that of the final RTL place identically (same placement database).
Trials ran in build folders of their own from the same placement and are named T1 to T4 below.
Run 049's flow on the ID 06 netlist (``make eco`` at commit 9d321ae) gave a tree that the window
could not hold::

    clock window at SS: FAIL, 633 pins outside the window, 1630 more within 5 ps of its edges
    latest 398.0 ps at u_data_path.u_macro_port.macro_write_data[199]$_DFFE_PP_/CLK

The tree from the ``ck_core`` mux had a latency of 297.0 to 327.0 ps at the tree step (run 049:
291.9 to 313.7), and 130 of its leaf buffers came out past their target with no trunk in reach.
Their clock paths ran through ten buffer levels that the builder had added to balance them against
the deepest gated tree, that of the read serializer's beat gate at 167 ps (run 049: none over
142.5 ps). The split step had taken 46 of that gate's 65 registers across the channel, and two of
the 19 left stood 230 um north of the rest, where placement put them beside their read data; the
split looked at gaps in x only and at groups of 16 registers or more.

- A gate is now split across the largest gap in x or in y, and a group under 16 registers is split
  off when it stands 100 um or more from the rest (``CLOCK_GATE_SPLIT_FAR``). On this netlist that
  adds two copies: the beat gate's two far registers, and 18 registers of its channel copy 57 um
  north of the other 28. The mux tree's latency fell to 279.4 to 303.9 ps, and after global routing
  8 registers stood outside the window where 1,305 had (trial T1).
- With that alone the ECO round left 2 pins at 380.0 and 380.1 ps and 106 in the guard; 54 of
  them were bank tracker timer flops at 301.6 to 302.7 ps early, whose gates drive their 17
  registers alone (a lone leaf buffer handed them to the gate) and were already the slowest cell of
  their size. Leaf tuning now also tries the next smaller and larger gate size in both threshold
  voltages (trial T2): 0 outside, 32 in the guard, none of them timer flops.
- The ECO round's step that turns delay cells on a setup miss into buffers walked the clock side of
  one path too and stopped on a held clock pad (``ODB-0368``); it now skips held cells.
- A leaf early by less than half the smallest pad, with no pad of its own, now tries the faster
  pads (BUFx3, BUFx4f) and keeps the nearest, if nearer than none (trial T2b). That set the two
  fill writer leaves that stood at 303.4 to 304.0 ps, while routing moved an evict reader leaf to
  375.0 to 375.4 ps, so the guard stayed at 32.

.. list-table::
   :header-rows: 1

   * - flow on the ID 06 netlist
     - mux tree latency at the tree step
     - outside the window
     - within the 5 ps guard
     - worst clock slew at SS
   * - run 049's (commit 8618ec7)
     - 297.0 to 327.0 ps
     - 633
     - 1,630
     - 69 ps (clock step taken back)
   * - gates split in y and far groups (T1)
     - 279.4 to 303.9 ps
     - 2
     - 106
     - 47.9 ps
   * - and gate sizes in leaf tuning (T2)
     - 279.4 to 303.9 ps
     - 0
     - 32
     - 47.8 ps
   * - and fast pads (T2b, the committed flow)
     - 279.4 to 303.9 ps
     - 0
     - 32
     - 47.9 ps
   * - the same flow with the joint mouths changed (T4, not kept)
     - 
     - 0
     - 40
     - 47.7 ps

Global routing
--------------

Run 049 ended global routing with 7 edges one track over the reserve. On the ID 06 netlist run
049's flow gave 7 again, the tree change 1 (T1) and 2 (T2 and T2b). Every edge left stands in the
gcell column beside the pin edge of macros 8 and 9 (x 184.11 to 184.68 um) or beside the east
edge of macros 10 to 12 (x 251.37 to 251.94 um), at capacities of 2 to 31 tracks, and every global
route of the stage ends with 1 to 4 such edges (six routes in T2). The nets there are read mux,
data path and fill evict nets, among them local nets of the centre channel that run north in that
column, so the vertical room of the centre channel binds. The tree's own nets are not the cause:
routing the first global route of T2's stage again with the clock nets' non-default rule taken off,
or with the clocks kept above M4, left 2 edges against 1. Further attempts, each on that route
alone unless said:

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - edges over
   * - none (T2's tree, first route of the stage)
     -
     - 1
   * - 300 congestion rounds in place of 100
     - the count had settled at 1 to 4 before round 100
     - 1
   * - M2 to M4 reserve 10% in place of 15%
     - the edges are one track over
     - 3
   * - reserve taken off M2 to M4 in a strip at each macro pin edge, 15% elsewhere
     - no cell stands in the halo, so the reserve there serves none
     - 219
   * - macros 8 to 12 moved by 0.17 um so their edges meet gcell edges
     - the edge gcells are part macro
     - 11
   * - joint mouths 20 um tall at every joint of each double column (whole flow, T4)
     - the edges stood up to 9 um from the lowest joint's mouths and at the upper joint
     - 2 (1 to 5 over the stage's routes)

None reached release 3.0's figure of no edge, and the item stays in signoff/pending
(``route-overflow``) with the best figure. Detailed routing settles the edges with no violation.
The route checks (``make check-route``, in CI) now read the last congestion table of the routing
stage and fail on any edge over capacity unless signoff/pending lists ``route-overflow``.

Own checks
----------

``make own-checks`` on the layout of commit ae7c517 (``make eco`` at 53ec650, DEF md5
009e79b8932d70126c2237b7e0484a5a, the same as trial T2b's): all pass.

.. list-table::
   :header-rows: 1

   * - check
     - release 3.1 (run 049)
     - release 3.2 (run 051)
   * - window at SS
     - 300.0 to 378.7 ps, 0 outside, 736 in the guard
     - 304.4 to 375.4 ps, 0 outside, 32 in the guard
   * - clock-tree slew SS / TT / FF (both modes)
     - 47.8 / 44.3 / 45.0 ps
     - 47.9 / 42.2 / 41.8 ps
   * - port-register skew SS / FF
     - 11.3 / 17.9 ps
     - 7.5 / 8.1 ps
   * - hold buffers
     - 0.85% (1,554 cells, 114.2 um2)
     - 0.82% (1,470 cells, 110.9 of 13,575 um2)
   * - SLVT share
     - 4.38%
     - 4.49% (3,928 of 87,406 cells)
   * - route checks
     - 24 of 24
     - 24 passed, global routing pending (2 edges)

Scan shift 16 of 16, reset X 6 of 6 on each netlist, scan-enable proof, offset table 41 groups and
18,527 sinks (doc/offsets.rst), layout figures 6 of 6 (spares 0.21%, 43.2 um). Of the 32 guard
pins, 30 are evict reader flops of one leaf at 375.0 to 375.4 ps late and two are bank tracker
command flops at 304.4 ps early.

Sign-off
--------

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, on the layout of run 051 at commit
dc1b6c3, beside CI (39 min)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): rtl/lmm_pkg.sv:118: '~closed' stuck at 0, in the logic of u_data_path.u_stall_control.entry_dropped
    PASS  clocks       16 of 16 items passed, 2319 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 3.1 (run 049)
     - release 3.2 (run 051)
   * - setup at SS, functional
     - +5.5 ps (typical SRAM view, an estimate)
     - +26.6 ps
   * - hold at FF
     - +8.4 ps
     - +6.4 ps
   * - power at SS, workload
     - 88.79 mW
     - 89.10 mW
   * - static drop VDD / VSS
     - 0.76% / 0.77%
     - 0.89% / 0.91%
   * - cell area (goal 13,800 um2)
     - 13,514.8 um2
     - 13,575 um2
   * - synthesized cells
     - 77,433
     - 77,498
   * - wire length
     - 1.324e6 um
     - 1.280e6 um
   * - read latency / burst interval (bench)
     - 8 / 4
     - 8 / 4

A whole run on trial T2's layout (the same netlist and tree, before the fast pads) failed only the
record comparison (setup and wire length differ from run 049's rows), which is what a new layout
gives before ``--record``.

CI (``.ci/run`` with an empty HOME) on a clean clone of dc1b6c3 ended with exit code 0 in 43 min
28 s, and its flow gave the DEF of run 051 byte for byte (md5 009e79b8...)::

    37 of 37 mutants caught
    known_hangs_ways2: CASE pinned_drop_chain: pass; BENCH PASS
    known_hangs_ways2: CASE pinned_drop_chain_long: FAIL, 10 errors; BENCH FAIL 10 errors in test pinned_drop_chain_long
    scan shift: 16 passed, 0 failed
    route checks: 24 passed, 1 pending, 0 failed
    merge gate copies: 15 copies folded into 13 gates

``make views`` wrote every view and read each back, and the abstract's size, pins and layers are
unchanged.

``make signoff`` on a clean clone of 431b071 ended with exit code 0 in 66 min 40 s with the same
DEF::

    PASS  clocks       16 of 16 items passed, 2755 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own checks passed
    view comparison: size, pins and layers unchanged
    make signoff: SIGNOFF PASS, own checks and views passed

The command's release run (``--release``) was started and stopped unfinished so that this run could
go alone. Not run: the release run, ``make release-3.0``, ``make
release-2.1``, ``make release-1.3`` and ``make model``.
