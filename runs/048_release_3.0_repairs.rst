Run 048: release 3.0 with the second set of revision 04 repairs
================================================================

Revision 04 takes three more repairs before release 3.0 is signed off, and the design is laid out
again from synthesis. This run records the repairs, their bench cases, and the layout runs until
the clock trees met the flow SDC's 50 ps of slew at every pin.

Repairs and their cases
-----------------------

.. list-table::
   :header-rows: 1

   * - fault at the ports
     - cause
     - repair
     - case
   * - a read given the bytes of a later write to another bank and sector (tWTR 0)
     - the ready register took its tag from the write line's head index, which has no valid bit and
       kept an index left by a write captured in a freeze
     - between writes the index follows the capture line (host pipe)
     - ``read_beside_write`` (dmi run)
   * - an ACT-1 in the P window of a stall on its bank's pending row hangs the core (review item H1)
     - the retry of that bank was held from ACT-1 to ACT-2, which comes after the freeze
     - the retry may run between them; the ACT-1 copy of the tags follows every allocation and a
       retry in the ACT-1 cycle is forwarded into it (row directory)
     - ``act_in_stall_window`` (stalls run)
   * - writes that pin every way of a bank hang a stalled miss in it at 2 or 3 ways
     - a write's macro slot was counted in host time, which the freeze stops
     - a write takes its slot in the core cycle after its last beat is captured (host pipe); mends
       3 ways, 2 ways stay open (signoff/pending, ``ways-2-hang``)
     - ``pinned_ways`` (misses run at 4 ways; 3 and 2 ways in ``make repair-cases-3.0``)

``make repair-cases`` (two compile jobs, beside the layout runs)::

    release_3.0: CASE read_beside_write: FAIL, 24 errors; BENCH FAIL 24 errors in test read_beside_write
    release_3.0: CASE act_in_stall_window: FAIL, 2 errors; BENCH FAIL 2 errors in test act_in_stall_window
    release_3.0_ways3: CASE pinned_ways: FAIL, 7 errors; BENCH FAIL 7 errors in test pinned_ways
    release_3.0_ways2: CASE pinned_ways: FAIL, 7 errors; BENCH FAIL 7 errors in test pinned_ways
    present_3.0: CASE read_beside_write: pass; BENCH PASS
    present_3.0: CASE act_in_stall_window: pass; BENCH PASS
    present_3.0_ways3: CASE pinned_ways: pass; BENCH PASS
    present_3.0_ways2: CASE pinned_ways: FAIL, 7 errors; BENCH FAIL 7 errors in test pinned_ways

The seven cases of the first set fail on revision 03's RTL (4 to 273 errors) and pass on the present
RTL, as before. The twelve bench runs pass (bench 18 of 18 by the sign-off command's bench check).
``make model`` with four threads: link 1,099,464 states in 37 s, pipeline at RL 8 14,393,439 states
in 266 s, at RL 10 8,427,987 states in 148 s, each without error and with the state counts of
revision 04's first set, so the retry between ACT-1 and ACT-2 is not reached by the model's host.

A probe over the twelve bench runs (not committed) measured the end of a way pin for the interface:
5,263 accesses, every lookup saw the way pinned up to two cycles after the access's macro access and
free from the third, and the largest slot-collision delay seen was one cycle, where the arbiter
allows two for a write-back.

Synthesis gives 78,908 cells with 19,157 registers, 13 fewer than before the repairs (the write slot
line of four positions became one register).

Layout
------

The first layout (flow of commit 8d12fe9) routed with 2 global-routing edges one track over, and the
ECO round's clock step could not bring its clock nets under the target. The tree step had left
nets at up to 96 ps on global routes, against 47 ps on run 047's layout::

    clock net clknet_leaf_47__1224_: 75.4 ps on global routes
    clock net clock_pad20803: 96.3 ps on global routes
    clock net clknet_0_u_data_path_u_write_assembly__0579_: 53.1 ps on global routes

Reading those nets on the tree database gave three causes:

- ``clock_pad20803`` is a one-stage delay cell (HB1xp67) that drives data macro 2's ICGx8DC gate
  alone. The ECO clock step now tries a stronger driver before a copy, and a BUFx2 there gives
  36 ps.
- ``clknet_leaf_47`` drives six clock gates within 5 um and two FIFO gates 64 um east of them. The
  copy of its BUFx24 stood halfway to the cell ahead, 74 um from the two gates, and its own net came
  out at 71 ps. Where a copy cannot stand within the group reach of its loads, a repeater near
  them now takes them.
- The write assembly's gated tree has a BUFx24 root that drives six buffers 90 um apart. Copies of
  it fed from its clock gate lengthened the gate's net (56 to 62 ps, no stronger gate exists), and a
  branch rehung from the root net took that net from 48 to 68 ps. A copy fed from a clock gate now
  stands next to the gate, and no branch is hung from a trunk within 8 ps of the target.

A lift could also remove a buffer that repeated a long wire, so a late leaf is now lifted only
within 40 um of the driver above it. Two tree-step trials bounded the sink clusters of the mux trees
(50 um and 60 um); they left nets at 64 to 136 ps and 58 to 80 ps on global routes, and the bound
was taken out again.

.. list-table::
   :header-rows: 1

   * - flow
     - tree step, worst net on global routes
     - first clock step of the ECO round
     - clock step after the rounds
   * - 8d12fe9
     - 96.3 ps
     - 4 nets over 48 ps (66.1), 52 sinks outside
     - taken back; 4 nets over (64.6)
   * - 8f9b370 (lift reach, repeaters)
     - 96.8 ps
     - 1 net over (55.9, the write assembly's gate), 0 outside
     - stopped
   * - 61d5b24 (copies at the gate)
     - 96.8 ps
     - stopped in pass 4, the gated root net at 68 ps after a rehang
     -
   * - 5fced27 (rehang guard)
     - 96.8 ps
     - 1 net over (51.5), 0 outside
     - kept: 0 nets over 48 ps (47.7), 0 outside

The layout of commit 5fced27 (DEF md5 6a89d7a88d1e67e0aee10e4827654476) passed every own check,
with 66 pins in the guard, but sign-off read four signal pins over Liberty's 320 ps (``electrical``,
7 of 13)::

    fail slew/func/SS: 4 pins over; worst rebuffer25701/A 0.391 ns (at most 0.32), rebuffer25700/Y 0.3672 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_data_path.u_write_assembly.u_ready_gate.u_icg/SE 0.3296 ns (at most 0.32)

The flow's extraction read those nets at 405 and 353 ps: they are among the nets over 290 ps that
the round's slew guard has no size to take back for, an INVx1 of a setup repair chain driving 73 um
to an INVxp33, and a repair buffer on a clock gate's SE net. Their drivers now take the next stronger
cell of their function until the net is within 290 ps. Done inside the rounds (commit bc0ca9c), this
took 172 drivers but moved the routing enough that the clock step after the rounds ended at 51 ps
and was taken back, leaving 50.1 ps. Done after the clock steps as its own trial (commit d448c50), it
took 153 drivers of 159 such nets, 101 of them still over 290 ps by the flow's extraction, with the
clock step kept as before and clock slew at most 48.2 ps afterwards::

    clock eco: 1 copies, moves or resized pairs; 0 clock nets over 48 ps (worst 47.7), 0 window pins outside
    eco: 153 drivers of 159 nets over 290 ps made stronger, 101 still over; cells now 13637.7 um2, clock slew up to 48.2 ps

The layout of commit d448c50 is release 3.0's (``make eco``, DEF md5
b6caaf4eb7227f1379c7efa4c927a8bb); it was built in a second checkout of the same commit with the same
base layout and copied into this build, where ``make eco`` then found nothing to redo. Global routing
before detailed routing ends with no edge over capacity::

    Total         10905944       2251396           20.64%             0 /  0 /  0

The ECO round's sizing for area was kept at 20 ps of setup and took the cells from 13,916 to
13,613 um2, and 285 hold buffers came out; the stronger drivers then brought the cells to 13,638 um2.

A trial of the same flow with the clock cells' smaller sizes kept 5 ps inside the ECO window margin
instead of 2 gave 13,653 um2, slew 48.0 ps and 85 pins in the guard, so the setting stays at 2. On
run 047's layout the same setting had given 166 pins in the guard against 348 and 13,806 um2.

Own checks
----------

``make own-checks CHECK_LAYOUT=eco OFFSET_RUN=048``: all pass.

.. list-table::
   :header-rows: 1

   * - check
     - run 047
     - run 048
   * - window at SS
     - 304.5 to 379.1 ps, 0 outside, 348 in the guard
     - 302.9 to 375.8 ps, 0 outside, 80 in the guard
   * - clock-tree slew SS / TT / FF (both modes)
     - **50.6** / 47.2 / 47.6 ps
     - 48.2 / 46.3 / 46.8 ps
   * - port-register skew SS / FF
     - 9.7 / 16.7 ps
     - 9.4 / 11.6 ps
   * - hold buffers
     - 0.96% (1,707 cells)
     - 0.94% (1,688 cells, 128.7 um2)
   * - SLVT share
     - 4.91%
     - 4.16%
   * - route checks, setup SS / hold FF (flow extraction)
     - +38.7 / +8.3 ps
     - +23.2 / +8.2 ps

Scan shift 16 of 16, reset X 6 of 6 on each netlist, scan-enable proof, route checks 24 of 24 with no
router fault and no wiring fault, offset table 41 groups with no fault (doc/offsets.rst), layout
figures 6 of 6 (spares 0.21%, 43.0 um).

Sign-off
--------

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, on the layout of d448c50, beside
CI::

    PASS  electrical   13 of 13 items passed, 386 s
    PASS  slack        42 of 42 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 453 s
    PASS  power        5 of 5 items passed, 737 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  mutants      2 of 2 items passed, 1308 s
            note: survivor 100 (control): rtl/lmm_pkg.sv:118: '~closed' stuck at 0, in the logic of u_data_path.u_stall_control.entry_dropped
    PASS  clocks       16 of 16 items passed, 2324 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +19.8 ps func SS, hold +7.6 ps FF, power 89.87 mW (run 047: 90.03), IR drop 0.83%
VDD and 0.78% VSS, cell area 13,637.7 um2 against the 13,800 um2 goal. A whole run on the layout of
5fced27 failed ``electrical`` (above) and passed every other check that it finished; it was stopped
before clocks, goals and record, once that layout was replaced.

``make views`` wrote every view and read each back; the abstract's size, pins and layers are
unchanged.

CI (``.ci/run`` with an empty HOME) on a clean clone of d448c50 ended with exit code 0 in 34 min
15 s, and its flow gave this run's DEF byte for byte (md5 b6caaf4e...). The first CI start, on a
clean clone of 5fced27, was stopped when that layout was replaced, and a second start was stopped at
once because two runs shared one clone.

The command's release run, ``signoff run signoff/carmel_lmm.toml --release``, on the same layout
after the record was renewed::

    PASS  clocks       16 of 16 items passed, 2102 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmel_lmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run on this layout: ``make signoff`` from a clean clone, which would rebuild the layout that CI
rebuilt and run the same checks in one command.
