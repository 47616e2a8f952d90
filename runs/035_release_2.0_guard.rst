Run 035: the ECO round's clock step aims inside the 5 ps guard, whole sign-off again
=====================================================================================

On the layout of run 032, 1,128 ``ck_core`` pins lay within 5 ps of the insertion window's edges
(437 early, 656 late by the window report). The ECO round's clock step re-set only leaves with a
sink within 1 ps of an edge (CLOCK_ECO_WINDOW_MARGIN). With the tree and routing steps unchanged,
two trials of the ECO round alone, on the same routed database:

- margin 6 ps: 257 pins within the guard, 0 outside, clock slew at most 47.8 ps, port skew 10.1 /
  10.3 ps (SS / FF);
- margin 6 ps and clock gates also tried in other sizes (ICGx3 to ICGx8DC) where a gate is a leaf:
  251 pins, the event counters' branches unchanged (their leaves are buffers below the gate). Not
  kept.

Commit 21022ea sets the margin to 6 ps. ``make eco`` rebuilt the first trial's layout (DEF md5
429d97d354ae6b342c6bc939516767ca). The clock step put buffers after seven SRAM gates (data macros
1, 8, 10, 11 and 13, and the rx FIFO's two read ports). Of the 257 pins left, 48 are at the early
edge and 195 at the late one; 158 are on the event counters' gated branches, whose gates have no
trunk within 20 um that reaches them early enough.

Own checks (``make own-checks CHECK_LAYOUT=eco``, 58 s): all pass. Window 303.8 to 378.8 ps at SS,
0 outside, 257 within the guard (pending); scan shift 16 of 16; reset X 6 of 6 on each netlist;
scan-enable proof; route checks 24 of 24 (setup +53.8 ps func SS, hold +8.2 ps FF by the flow's
extraction); port skew 10.1 / 10.3 ps; clock slew at most 47.8 / 43.9 / 42.7 ps (SS / TT / FF);
offset table 41 groups; layout figures 6 of 6 (hold buffers 1.05%, 1,878 cells, 138.3 of 13,165
um2; SLVT 6.61%; spares 0.21% and 43.3 um).

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, 25 min 28 s::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +59.2 ps func SS, hold +7.0 ps FF in both modes (run 032: +8.0; the worst end moved to a
scan link into the write assembly), shift setup +667.7 ps SS, IR drop 1.10% (VSS) and 1.00% (VDD),
power 89.30 mW, cell area 13,164.5 um2. Power by part (``scripts/power_breakdown.py``): data
macros 66.57, register files 5.77, clock network 7.19, clock gates 0.87, flops 4.49, hold buffers
0.10, logic 4.31 mW. The record row in runs/signoff.csv was renewed.

CI (``env HOME= .ci/run``) on a clean clone of 21022ea, beside the sign-off run: exit 0 in
21 min 36 s (hand-written mutants 17 of 17, floorplan check 21 passed and 1 pending, scan shift 16
of 16, route checks 24 of 24, equivalence of the ECO netlist), and its rebuild gave the same DEF.
