Run 032: the clock window closed on the release 2.0 layout, whole sign-off again
=================================================================================

The layout of run 030 had one ``ck_core`` pin outside the insertion window: the clock pin of data
macro 8, 0.2 ps early at 299.8 ps at SS. Read on that layout (``build/flow/results/.../eco``, own
scripts in a scratch folder, not committed):

- The pin's gate (ICGx8DC, already the LVT copy) drives the pin alone; its clock input arrives at
  318.2 ps late, from a trunk net of 12 loads.
- A pad at the gate's clock input, the smallest being a BUFx2, put the pin at 320.8 ps early and
  384.0 ps late (by estimate): 28 ps later, past the high edge. This is why the ECO round's pad step
  chose no pad: its target needs about 10 ps.
- Smaller gates slow the pin but break the slew target: ICGx6p67DC at 302.3 ps with 50.9 ps on the
  gate's output, ICGx5p33DC at 306.2 ps with 62.3 ps.
- A buffer between the gate and the pin: BUFx12f at 306.1 / 363.4 ps, BUFx8 at 315.2 / 373.1 ps,
  nets at 7 to 42 ps of slew. Hold at the macro's inputs at SS was 84.5 ps, read-data setup 127.0 ps.

The ECO round's clock step now tries that buffer for a gated SRAM pin still early after pads and
leaves are set (commit 924bc05, ``flow/clock_eco.tcl``, ``CLOCK_ECO_GATE_BUFFERS`` in
``flow/finish.mk``); the offset table finds the gate through it. ``make eco`` (2 min 20 s, the
flow's earlier stages unchanged) kept a BUFx16f at macro 8 in the first pass, estimated at 306.9 /
364.4 ps, and ended with 0 window pins outside. On the extracted layout the pin arrives at 307.1 ps
early and 364.6 ps late at SS (203.6 / 240.1 ps at FF); macro 8's input hold at FF is +24.3 ps
(run 030: +32.8) and its read-data setup at SS +118.2 ps (``doc/offsets.rst``).

Own checks (``make own-checks CHECK_LAYOUT=eco``, 1 min 5 s): all pass. Clock window 0 of 17,944
pins outside 300 to 380 ps, earliest 301.2 ps (a register), latest 379.0 ps, 1,128 pins within the
5 ps guard (pending). Scan shift 16 of 16, reset X 6 of 6 (three netlists), scan-enable proof,
route checks 24 of 24 (flow extraction: setup +53.6 ps func SS, hold +8.2 ps FF), port skew 15.1 /
11.1 ps, clock slew at most 47.8 ps, offset table 41 groups, layout figures 6 of 6 (hold buffers
1.04%, SLVT 6.68%, spares 0.21% and 43.3 um).

Whole sign-off, ``signoff run signoff/carmel_lmm.toml --record``, 27 min 12 s::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures equal run 030's to the digits shown: setup +59.0 ps func SS, hold +8.0 ps FF (both modes),
shift setup +667.8 ps SS, IR drop 1.10% (VSS) and 1.00% (VDD), power 89.33 mW, cell area 13,159.1
um2 (run 030: 13,158.8). Power by part (``scripts/power_breakdown.py``): data macros 66.57,
register files 5.77, clock network 7.22, clock gates 0.87, flops 4.49, hold buffers 0.10, logic
4.31 mW. The record row in runs/signoff.csv was renewed.

CI (``env HOME= .ci/run``) on a clean clone of 924bc05, beside the sign-off run: exit 0 in
21 min 12 s.

With every way filled (``signoff run signoff/carmel_lmm-fourways.toml --only power --out
build/signoff/fourways_032``, the misses run, an own figure and not a target) this layout draws
89.02 mW, as in run 030.
