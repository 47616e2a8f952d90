Run 046: whole sign-off and CI after the descriptor-entry cases
===============================================================

The bench gained three cases in ``test=stalls`` and four hand-written mutants (commit 72ad898), so
the whole sign-off ran again in the project checkout on the layout of run 043 (rebuilt byte for byte
in run 045), and CI ran on a clean clone of 72ad898 beside it.

Whole sign-off, ``signoff run signoff/carmel_lmm.toml``, 43 min 59 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 1326 s
            note: survivor 100 (control): rtl/lmm_pkg.sv:118: '~closed' stuck at 0, in the logic of
            u_data_path.u_stall_control.entry_dropped
    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 14062 (at most 13800) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN carmel_lmm (not signed off): 29 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults

The figures are those of run 043 (setup +30.3 ps, hold +7.9 ps, power 90.73 mW, cell area 14,062
um2). Of the five survivors of runs 043 and 045, four are caught by the new cases. The fifth needs a
PRE as a fourth command in a stall window, which the interface's host cannot send
(doc/verification.rst, Not covered).

CI (``.ci/run`` with an empty HOME) on a clean clone of 72ad898: exit 0 in 44 min 28 s (2,668 s).
Bench 18 of 18 (the runs took 45 s beside the sign-off run, noted against the command's guide of
40 s), mutants with survivor 100 alone, hand-written mutants 36 of 36, the repair cases as in run
045, floorplan check 22 of 22, early sign-off, scan shift 16 of 16, route checks 24 of 24 and the ECO
netlist proved equal to the RTL. Its flow gave run 043's DEF byte for byte.

Not run at 72ad898: ``make signoff`` from a clean clone (run 045 ran it at e852230, whose flow and
layout are the same).
