Run 049: release 3.1, revision 05 laid out from synthesis
=========================================================

Revision 05 mends the hang at 2 ways per bank with held sectors (plan, Revision 05). The held
sectors are built only at 2 ways, so the 4-way design that this build lays out differs from
revision 04 by its ID alone. This run records the repair cases, the netlist, the layout runs until
the clock window and the clock slew target were met again, and the sign-off of the result.

Repair cases
------------

At 2 ways two accesses whose macro access comes after a freeze can pin both ways of a bank, and a
miss in that bank then finds no way for the whole freeze. With held sectors a stalled access of a
waiting row takes a sector store of its own, a fetch without a way brings the row's sectors, and
the accesses are done on the held sector until it is written into the way that the row gets.

``make repair-cases-3.1`` runs each case alone at 2 and 3 ways, on commit 93e7f52's RTL (revision
04) and on the present RTL:

.. list-table::
   :header-rows: 1

   * - case
     - revision 04, 2 ways
     - revision 04, 3 ways
     - revision 05, 2 and 3 ways
   * - ``pinned_ways`` (writes pin both ways)
     - fails (stall_req stuck)
     - passes
     - passes
   * - ``pinned_reads`` (reads pin both ways)
     - fails
     - passes
     - passes
   * - ``pinned_write_stall``, ``pinned_drop``, ``pinned_two_banks``, ``pinned_held_count``
     - fail
     - pass
     - pass

From ``make repair-cases`` in CI on a clean clone of commit 5cd9262, whose RTL and bench are this
release's::

    rev04_3.1_ways3: CASE pinned_ways: pass; BENCH PASS
    rev04_3.1_ways2: CASE pinned_ways: FAIL, 7 errors; BENCH FAIL 7 errors in test pinned_ways
    rev04_3.1_ways2: CASE pinned_reads: FAIL, 2 errors; BENCH FAIL 2 errors in test pinned_reads
    rev04_3.1_ways2: CASE pinned_write_stall: FAIL, 6 errors; BENCH FAIL 6 errors in test pinned_write_stall
    rev04_3.1_ways2: CASE pinned_drop: FAIL, 3 errors; BENCH FAIL 3 errors in test pinned_drop
    rev04_3.1_ways2: CASE pinned_two_banks: FAIL, 2 errors; BENCH FAIL 2 errors in test pinned_two_banks
    rev04_3.1_ways2: CASE pinned_held_count: FAIL, 1 errors; BENCH FAIL 1 errors in test pinned_held_count
    present_3.1_ways2: CASE pinned_ways: pass; BENCH PASS
    present_3.1_ways2: CASE pinned_held_count: pass; BENCH PASS
    known_hangs_ways3: CASE pinned_drop_chain: pass; BENCH PASS
    known_hangs_ways2: CASE pinned_drop_chain: FAIL, 1 errors; BENCH FAIL 1 errors in test pinned_drop_chain

Every case of revision 05 passed at 3 ways on both RTLs and at 2 ways on the present RTL, and the
cases of revision 04 and release 3.0 ended as before. ``make known-hangs`` with a pending list that
lacks ``held-sectors-drop-chain`` (``KNOWN_HANGS_PENDING``) failed, as it must while the case still
hangs.

``pinned_drop_chain`` hangs at 2 ways on revision 05 too, in its fourth phase, where a stalled
access finds all six held sectors taken by rows that were dropped while they waited (signoff/pending,
``held-sectors-drop-chain``). It stays in the bench as a listed miss, and ``make known-hangs``
requires it to hang at 2 ways while the pending row stands and to pass at 3 ways.

The twelve bench runs pass at 4 ways (bench 18 of 18 in the sign-off runs below), and the 36
hand-written mutants are each killed (36 of 36 in the same CI run), with the two mutants of the ID
moved to revision 05's value. ``make model`` with four threads passed with held sectors on (RL 8
14,393,439 states, RL 10 8,427,987, WL 23 21,924,598), and its run with them off reports the hang
(1,352,132 states; model/findings.rst, P8). The model has not changed since commit eb88750, where it
was run.

Netlist
-------

Synthesis of the 4-way design gives 77,453 cells with 19,157 registers (revision 04: 78,908), and
77,433 by the sign-off command's count, which leaves out the 20 macros. The netlist was proved equal
to revision 04's RTL with only the ID changed (exit 0 in 9 s), so every difference in the cell count
is synthesis's own order and choice. The 2-way netlist, which this build does not lay out, had
63,143 cells with the four held sectors of commit ee08bee (revision 04 at 2 ways: 53,777). The
six-entry 2-way netlist was not synthesized.

Layout
------

Release 3.0's flow (commit d448c50) on the new netlist placed and routed cleanly but left 662
``ck_core`` pins outside the 300 to 380 ps window and clock nets at up to 102.1 ps of slew at SS.
The placement had moved the clock gates of the wide data registers, and the trees below them showed
four causes:

- The wide data registers behind one gate stand in the two channels beside the middle macro
  columns, about 70 um apart. A gate in one channel fed the other through a gated trunk that routed
  at 60 to 100 ps of slew and put those registers up to 15 ps past the high edge. A gate whose
  registers fall into two groups 40 um or more apart now gets a copy with the same enable and scan
  enable for the far group (at least 16 registers a group), and each gate stands at its own
  registers' centre.
- The bank tracker's timer groups of 17 registers hung two cells below a shared leaf, gate and
  buffer, and came out up to 13 ps past the high edge with nothing to lift. A leaf buffer alone
  behind its gate with at most 24 registers now hands them to the gate and is removed.
- The ECO round's clock step put three repeaters in a row on one spot in front of a gated branch,
  which then came out 55 ps late. A repeater is no longer put in front of a cell that the step made,
  and a single far load gets its repeater halfway along its wire.
- A read serializer gate stood in one channel with 9 of its registers in the other, 90 um away,
  behind a trunk out and back. A late leaf far below its gate now takes a copy of the gate beside
  it, fed from a trunk within reach that comes in time or up to 40 ps early.

Two later trials showed interactions. Raising the lift margin alone took the copies' predicted
arrivals out of their band (9 pins outside), so the copy's latest arrival is now set from the high
edge less the window margin, apart from the lift margin. The last trial copy then put data macro 8's
clock pin at 390.7 ps, because the final trials judged flop pins only: they now judge the SRAM clock
pins too, and where no stronger cell brings a net within the target they take the strongest cell
within the limit before a copy.

.. list-table::
   :header-rows: 1

   * - flow
     - pins outside the window
     - worst clock slew at SS
   * - release 3.0's (d448c50)
     - 662
     - 102.1 ps
   * - single far load's repeater
     - 547
     - 101 ps
   * - gates split per channel (gap 40 um, 16 registers)
     - 179
     - 53.8 ps
   * - the same with 8 registers a group
     - 6,189 (taken back)
     -
   * - lone leaf buffers handed to their gate (24 registers)
     - 10
     - 50.7 ps
   * - gate copies for late leaves
     - 5
     - 49.4 ps
   * - lift margin of 2 ps alone
     - 9
     - 52.7 ps
   * - copy band set apart from the lift margin
     - 1 (macro 8, 390.7 ps)
     - 
   * - SRAM pins in the final trials (commit 5cd9262)
     - 0
     - 47.7 ps

The layout of commit 5cd9262 (``make eco``, DEF md5 57c337d05e8b5cf90e6b60c9aa13c364, rebuilt byte
for byte from synthesis in a new build folder) passed the own clock checks: 0 pins outside the
window (300.0 to 378.9 ps), 723 in the guard, port skew 11.3 and 17.9 ps, clock slew 47.7, 44.3 and
45.0 ps. The ECO round made 151 signal drivers stronger after the clock steps, and the cells came
to 13,514.8 um2.

Slew at one signal net
----------------------

The whole sign-off run with ``--record`` on that layout failed ``electrical`` on one net and passed
every other check (28 passed)::

    FAIL  electrical   11 of 13 items passed, 336 s
            fail slew/func/SS: 6 pins over; worst rebuffer8837/A 0.3202 ns (at most 0.32), rebuffer3067/A 0.3202 ns (at most 0.32)
            fail slew/shift/SS: 6 pins over; worst rebuffer8837/A 0.3202 ns (at most 0.32), rebuffer3067/A 0.3202 ns (at most 0.32)
    SIGNOFF FAIL carmel_lmm (not signed off): 28 passed; failed: electrical

The six pins are the driver and the five loads of ``net10877``, an INVxp33 (sized down for area in
the ECO rounds) that drives three AO32 inputs and two buffers, which the flow's extraction read at
333 ps. In the second round's parasitics the two buffers were a BUFx8 and a BUFx6f. They drive slow
nets of their own, so the stronger-driver step after the clock steps made them BUFx24s, and their
larger inputs pushed ``net10877`` over the limit after the step had judged it. The step now runs
in passes (at most four), and each pass judges again the nets into the cells that the one before
made stronger (commit 8618ec7). On the same base layout it made 152 drivers of 156 nets stronger,
the INVxp33 became an INVx1, and the flow's extraction reads no slew or capacitance violation at SS
or TT::

    eco: 152 drivers of 156 nets over 290 ps made stronger, 115 still over; cells now 13514.8 um2, clock slew up to 48.8 ps

The layout of commit 8618ec7 (``make eco``, DEF md5 8519694765f50d7ea9e51f2416364751) is release
3.1's. Its tree and clock steps are those of 5cd9262, and only the last step's sizes and routing
differ.

Own checks
----------

``make own-checks`` on the layout of commit 8618ec7: all pass (3 min 38 s).

.. list-table::
   :header-rows: 1

   * - check
     - release 3.0 (run 048)
     - layout of 5cd9262
     - layout of 8618ec7
   * - window at SS
     - 302.9 to 375.8 ps, 0 outside, 80 in the guard
     - 300.0 to 378.9 ps, 0 outside, 723 in the guard
     - 300.0 to 378.7 ps, 0 outside, 736 in the guard
   * - clock-tree slew SS / TT / FF (both modes)
     - 48.2 / 46.3 / 46.8 ps
     - 47.7 / 44.3 / 45.0 ps
     - 47.8 / 44.3 / 45.0 ps
   * - port-register skew SS / FF
     - 9.4 / 11.6 ps
     - 11.3 / 17.9 ps
     - 11.3 / 17.9 ps
   * - hold buffers
     - 0.94% (1,688 cells, 128.7 um2)
     - not run
     - 0.85% (1,554 cells, 114.2 of 13,515 um2)
   * - SLVT share
     - 4.16%
     - not run
     - 4.38% (3,825 of 87,337 cells)
   * - route checks, setup SS / hold FF (flow extraction)
     - +23.2 / +8.2 ps
     - not run
     - +9.2 / +8.6 ps

Scan shift 16 of 16, reset X 6 of 6 on each netlist, scan-enable proof, route checks 24 of 24 with no
router fault and no wiring fault, offset table 41 groups and 18,527 sinks with no fault
(doc/offsets.rst), layout figures 6 of 6 (spares 0.21%, 43.0 um). Of the window's 736 guard pins,
551 stand near the early edge (376 of them bank-tracker timer flops, which the flow now hangs on
their clock gate) and 185 near the late edge. ``make views`` wrote every view and read each back,
and the abstract's size, pins and layers are unchanged.

Global routing before detailed routing ends with 7 edges one track over the reserved capacity, where
release 3.0's layout had none (the final congestion table of the global routing stage)::

    Total         10902911       2348908           21.54%             1 /  1 /  7

Six are horizontal edges at x 251.4 um between y 60 and 113 um, in the data path's channel where
run 043 had seven of its eight, and one is vertical near (270.5, 80.7) um. Detailed routing settles
them with no violation. The item goes back into signoff/pending (``route-overflow``); no attempt
was made on this layout.

Sign-off
--------

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, on the layout of 8618ec7, beside
CI (47 min 16 s)::

    PASS  electrical   13 of 13 items passed, 651 s
    PASS  slack        42 of 42 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 779 s
    PASS  power        5 of 5 items passed, 1076 s
    PASS  gatesim      24 of 24 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 1817 s
    PASS  mutants      2 of 2 items passed, 1830 s
            note: survivor 100 (control): rtl/lmm_pkg.sv:118: '~closed' stuck at 0, in the logic of u_data_path.u_stall_control.entry_dropped
    PASS  clocks       16 of 16 items passed, 2818 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 3.0 (run 048)
     - release 3.1 (run 049)
   * - setup at SS, functional
     - +19.8 ps
     - +5.5 ps, data macro 5's read output to the read mux (typical SRAM view, an estimate)
   * - hold at FF
     - +7.6 ps
     - +8.4 ps (shift setup at SS +642.2 ps)
   * - power at SS, workload
     - 89.87 mW
     - 88.79 mW
   * - static drop VDD / VSS
     - 0.83% / 0.78%
     - 0.76% / 0.77%
   * - cell area (goal 13,800 um2)
     - 13,637.7 um2
     - 13,514.8 um2
   * - synthesized cells
     - 78,888
     - 77,433
   * - read latency / burst interval (bench)
     - 8 / 4
     - 8 / 4

The bench's figures come from its runs at 4 ways, where revision 05 differs from revision 04 by its
ID alone. The first whole run, on the layout of 5cd9262, is above (electrical failed); its other 28
checks passed, clocks and goals among them.

Equivalence of the layout netlist
---------------------------------

CI on a clean clone of 8618ec7 rebuilt the layout byte for byte (DEF md5 85196947...) and passed
every part but the last: the proof of the netlist after the ECO round against the RTL ended
undecided when its 780 s budget ran out, and CI ended with exit code 2 after 69 min 41 s beside the
whole sign-off run. The diagnosis named 14 clock gates of the netlist without a partner in the
RTL, ``clock_gate_split_1`` to ``_13`` and ``clock_eco_copy_8``, the copies that the new tree and
ECO clock steps make. Release 3.0's layout had none, and the sign-off command's own equivalence
check passed on this layout.

A copy has the clock, enable and scan enable of its gate, each through buffers of its own, so it
gates exactly as its gate does. ``scripts/merge_gate_copies.py`` now folds each copy into the gate
with the same three roots (traced back through buffers and inverters) before the proof, drives the
copy's output net from that gate, and fails where a copy has no such gate. On this layout it folds
14 copies into 13 gates (``clock_eco_copy_8`` is a copy of ``clock_gate_split_6``), and the netlist
is proved equal to the RTL in 23 s. Seen on bad input: with a copy's enable moved to a data net the
script stops (no gate with that enable), and with it moved to another gate's enable the proof
found no relation between the registers and ended undecided (exit 2 in 365 s), which fails the target,
since only exit 0 passes.

Release run and CI
------------------

The command's release run, ``signoff run signoff/carmel_lmm.toml --release``, on the same layout
after the record rows were committed (84d87a6), beside CI and a clean-clone ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 314 s
    PASS  electrical   13 of 13 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 2486 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmel_lmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) on a clean clone of 242518a ended with exit code 0 in 53 min
32 s, and its flow gave the DEF of 8618ec7 byte for byte (md5 85196947...)::

    36 of 36 mutants caught
    known_hangs_ways2: CASE pinned_drop_chain: FAIL, 1 errors; BENCH FAIL 1 errors in test pinned_drop_chain
    scan shift: 16 passed, 0 failed
    route checks: 24 passed, 0 pending, 0 failed
    merge gate copies: 14 copies folded into 13 gates
    equivalence: 22.15 s wall, 1559412 kB peak

The known hang is the expected end of ``make known-hangs`` while its pending row stands.

``make signoff`` on a clean clone of 72d04a1, whose code is that of 242518a, beside CI and the release
run, ended with exit code 0 in 62 min 9 s, with the same DEF::

    PASS  frozen       4 of 4 items passed, 306 s
    PASS  clocks       16 of 16 items passed, 2302 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own checks passed
    view comparison: size, pins and layers unchanged
    make signoff: SIGNOFF PASS, own checks and views passed

The lock is not applicable there because the clone lies outside the project folder. It is also the
new-user trial of the README's command that builds release 3.1.

``make release-3.0`` was run once and failed: its commit variable had the name of the repair cases'
release 3.0 RTL (653a457), whose later include won, so it rebuilt commit 653a457 and stopped on
that commit's own clock checks after 83 minutes. The name is mended (commit 6095d96).

Not run: the mended ``make release-3.0``, ``make release-2.1`` and ``make release-1.3`` in this
state of the project, and any attempt on the window guard or the global-routing overflow of this
layout.
