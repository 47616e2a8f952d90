Run 022: make signoff from a clean checkout, and CI
===================================================

A fresh clone of commit 1789bd8 (the layout flow of c6fdb1a with the records of run 021) with an
empty build folder, then ``make signoff``: synthesis to GDS and the ECO round with its clock step,
the whole sign-off command, the own checks on the layout after the ECO round, and the hand-off views
with their read-back. It took 50 min 35 s, 8 threads for the flow and 4 for the checks and views,
with the CI run below on the same machine for its first 14 minutes (run 018 took 40 min 19 s beside
CI).

The flow rebuilt the layout of run 021 exactly: the sign-off command's record check compared its
17 figures with runs/signoff.csv and found them equal::

    PASS  record       17 of 17 items passed
    figures: ... die_area_um2=93071 ... cell_area_um2=14177 ... setup_slack_ns=0.063976 hold_slack_ns=0.012302
    SIGNOFF PASS carmel_lmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks passed
    make signoff on 1789bd8: 50 minutes
    make signoff: sign-off command, own checks and views passed

The lock check was not applicable in this clone, which stood in a folder with no locked limits
beside it; it passed on the same layout in the project's own checkout (runs 021 and 023).

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - sign-off command
     - SIGNOFF PASS, 28 checks
   * - scan shift
     - 16 of 16 chains
   * - reset X
     - 6 of 6 on the RTL, synthesized and layout netlists
   * - layout figures
     - 4 of 4 (hold buffers 6.71%, SLVT 5.48%)
   * - scan-enable proof
     - pass
   * - route checks
     - 24 of 24
   * - insertion window
     - pass, 0 of 17,944 pins outside
   * - port-register skew
     - pass, 7.1 ps at SS, 9.7 ps at FF
   * - clock slew
     - pass, worst 48.0 ps at SS, 44.6 at TT, 44.9 at FF, in both modes
   * - offset table
     - pass, 41 groups hold the 17,944 ck_core sinks
   * - hand-off views
     - every view written and read back

Verdict: ``make signoff: sign-off command, own checks and views passed``. The block is signed off
by the project's rule on this layout. Global routing before detailed routing ends with 6 edges over
the reserved capacity; that target of the closure work is not part of make signoff and stays in
signoff/pending.

CI
--

``.ci/run`` on another fresh clone of 1789bd8 with an empty HOME (``env HOME= .ci/run``): ``make -k
ci`` ran lock (not applicable in the clone), design, bench, coverage and mutants, the flow through
the ECO round, the floorplan check, early sign-off, scan shift (16 of 16), route checks (24 of 24)
and the ECO netlist's equivalence with the RTL (EQUIVALENT), with no failed target, exit code 0, in
13 min 55 s beside the make signoff run above. A first start with ``env -i`` and PATH alone stopped
at synthesis, which needs the machine's FLOW_HOME; that was the start command's fault, and the run
was started again as above.
