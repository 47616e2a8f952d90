Run 045: release 3.0 rebuilt from a clean clone, and CI
=======================================================

``make signoff`` ran from a clean clone of commit e852230 in /var/cache, with CI (``.ci/run`` with an
empty HOME) on a second clean clone of the same commit beside it. The flow at e852230 equals that of
a21aa2f and of run 043 (commit 95b528d) in every file that the layout reads.

make signoff
------------

Exit code 0 in 62 min 41 s, and the last line read::

    make signoff: sign-off command, own checks and views passed

- The flow rebuilt run 043's DEF byte for byte (md5 05c1a47a26eaf70e39fca7129e0f7bde).
- The sign-off command gave::

      OPEN  goals        4 of 5 items passed, 0 s
              fail cell_area_um2: 14062 (at most 13800) [open: ...]
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF OPEN carmel_lmm (not signed off): 28 passed; open: goals; not applicable: lock,
      antenna, rebuilt, levels, faults

  with gatesim 24 of 24, frozen 4 of 4 and the same figures as run 043 (setup +30.3 ps, hold
  +7.9 ps, power 90.73 mW, cell area 14,062 um2). The mutants check passed with five survivors in
  the host pipe's descriptor tables and the stall table (listed in the README). The command took
  35 min 23 s, against 51 min 19 s for run 043 on the machine of that day.
- Own checks: all pass. Window 0 pins outside and 170 within the guard, port skew 8.8 / 16.3 ps,
  offset table 41 groups with no fault, flow timing setup +37.0 ps and hold +8.2 ps at FF.
- Views read back, the abstract equal to release 1.3's in size, pins and layers.

The target reported a SIGNOFF OPEN as passed, because the command ends with exit code 0 when every
failing check is listed in signoff/pending, and the target took only the exit code. It now passes the
command's part only on a SIGNOFF PASS line (commit 313db0d). With a stand-in command that prints
the verdict, the part failed on SIGNOFF OPEN and passed on SIGNOFF PASS. The whole target was not run
again after that change.

CI
--

Exit code 0 in 44 min 18 s (2,658 s). Design, bench 18 of 18, coverage, mutants (the same five
survivors), hand-written mutants 32 of 32, the repair cases (all seven fail on revision 03's RTL with
4 to 273 errors and pass on the present RTL), floorplan check 22 of 22, early sign-off on the placed
DEF, scan shift 16 of 16, route checks 24 of 24 and the ECO netlist proved equal to the RTL. Its flow
gave the same DEF as run 043.
