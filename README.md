# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![routed layout](doc/layout_3.2_routed.png)

Routed layout of release 3.2 (run 051, flow of commit ae7c517). `doc/layout_3.1_routed.png`,
`doc/layout_3.0_routed.png`, `doc/layout_2.1_routed.png` and `doc/layout_routed.png` show releases
3.1, 3.0, 2.1 and 2.0.

## Status

**Release 3.2 (revision 06, new layout): signed off, declared at commit 431b071 (run 051).** The
sign-off command gives SIGNOFF PASS with 29 checks on the layout of run 051, every own check passes
(the window guard and global routing with their pending rows), and the hand-off views are written
and read back. `make signoff` on a clean clone of 431b071 rebuilt the same DEF and passed. One
figure of release 3.0 is still missed: global routing ends with 2 edges one track over the reserve
(release 3.0: none), listed in `signoff/pending` after six attempts.

Revision 06 (ID 0x4C4D4D06) mends a hang at 2 ways per bank that revision 05 left: a bank whose new
rows were each dropped while they waited with written held sectors kept those rows' held sectors
until no other row waited there, so three such rows took all six and the next stalled access found
neither a held sector nor a way. A dropped row with written held sectors is now given a way of its
own bank also while another row waits there, keeps only the held sectors that a write changed, and
miss-queue entries are kept for dropped rows so that they can get their ways (doc/interface.rst, Row
cache and Revisions; doc/plan.rst, Revision 06). The new logic is built only at 2 ways, so this
build, at 4 ways, differs from revision 05 by its ID alone: its synthesized netlist was proved equal
to revision 05's logic with the new ID.

- `make repair-cases-3.2` runs `pinned_drop_chain`, the issue's four phases in one bank, at 2 and 3
  ways: it fails at 2 ways on revision 05's RTL (commit 242518a, `stall_req` still high in the
  fourth phase), passes at 3 ways there, and passes at both on the present RTL. It is part of `make
  repair-cases`, which CI runs with the repair cases of revisions 04 and 05.
- `pinned_drop_chain_long` runs the same pattern for six phases. It fails at 2 ways on the present
  RTL with 10 errors and no hang, because its reference model and phase checks still expect rows A
  and B to hit in every phase, which six held sectors cannot keep over six phases; with the new rule
  a dropped row takes A's way, A's next ACT misses, and A's stalled MWR16 is dropped with the waiting
  row as the interface says. It is a listed miss (`drop-chain-long`), and `make known-hangs`
  requires that failure while the row stands.
- Layout (runs/051): run 049's flow on the new netlist left 633 `ck_core` pins outside the window
  and 1,630 within the 5 ps guard. Two registers of the read serializer's beat gate stood 230 um
  from the rest, which gave that gate a 167 ps tree, and the mux tree, balanced against it, came out
  up to 13 ps later. A gate is now split across a gap in y as well as in x, and a group of any size
  across 100 um; leaf tuning tries the neighbouring gate sizes, which sets the bank tracker's timer
  gates; a leaf early by less than half the smallest pad may take a faster pad; and the ECO round's
  delay-cell step no longer touches held clock pads. The window then has no pin outside and 32
  within the guard (release 3.0: 80; release 3.1: 736).
- The whole sign-off run with `--record` on the layout of run 051 gave SIGNOFF PASS with 29 checks
  passed (goals 5 of 5, frozen 4 of 4, gatesim 24 of 24, electrical 13 of 13, clocks 16 of 16,
  mutants with the one survivor below) in 39 minutes, and renewed the record rows.
- Own checks (`make own-checks` on that layout): scan shift 16 of 16, reset X on each netlist, scan-
  enable proof, route checks 24 passed with global routing pending, window with the guard pending,
  port skew, clock-tree slew in both modes at three corners, offset table (doc/offsets.rst) and
  layout figures all pass. `make views` wrote every view, read each back, and found the abstract's
  size, pins and layers unchanged.
- CI (`.ci/run` with an empty HOME) on a clean clone of dc1b6c3 ended with exit code 0 in 43 min 28
  s (hand-written mutants 37 of 37, `pinned_drop_chain` passing and the listed miss failing as
  required), and its flow gave run 051's DEF byte for byte (md5 009e79b8...).
- `make signoff` on a clean clone of 431b071 ended with exit code 0 in 66 min 40 s: the rebuild gave
  run 051's DEF (md5 009e79b8...), the command gave SIGNOFF PASS with 29 checks and the record 17 of
  17 (lock not applicable in a clone outside the project folder), and every own check and the views
  passed. The command's release run (`--release`) was started and stopped unfinished to leave time
  for this run, and was not run.

| target | specification | release 3.1 (run 049) | release 3.2 (run 051) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| revision, ID | | 05, 0x4C4D4D05 | 06, 0x4C4D4D06 |
| ways per bank | planned 4, accepted 2 to 5 | 4 built; 2 hangs in a drop chain | 4 built; 2 and 3 pass the repair cases |
| read latency / burst interval (bench) | 8 / 4 core cycles | 8 / 4.00 | 8 / 4.00 |
| ck_core setup at SS / hold at FF, every mode | 0 or better | +5.5 / +8.4 ps | +26.6 / +6.4 ps |
| power at SS, workload | at most 110 mW (release 2.0) | 88.79 mW | 89.10 mW |
| cell area | at most 13,800 um2 (release 2.0) | 13,514.8 um2 | 13,575.3 um2 |
| hold buffers | under 7% | 0.85% (1,554 cells, 114.2 um2) | 0.82% (1,470 cells, 110.9 um2) |
| SLVT share | at most 25% of cells | 4.38% | 4.49% |
| ck_core insertion delay at SS, derate in | 300 to 380 ps at every flop and macro pin | 300.0 to 378.7 ps, 0 outside | 304.4 to 375.4 ps, 0 outside |
| guard inside the window's edges | 5 ps (release 2.0); at most 80 pins (release 3.0) | 736 pins within 5 ps | 32 pins within 5 ps |
| port-register skew, own check at SS / FF | at most 60 ps | 11.3 / 17.9 ps | 7.5 / 8.1 ps |
| clock-tree slew at SS / TT / FF | flow SDC 50 ps | 47.8 / 44.3 / 45.0 ps | 47.9 / 42.2 / 41.8 ps |
| static IR drop | 3% per rail | 0.77% | 0.91% |
| global routing before detailed routing | no overflow | **7 edges, one track each** | **2 edges, one track each** |
| router and sign-off DRC | none | 0 | 0 |
| spare cells | at most 1% of cell area, a group within about 50 um | 31 groups, 0.21%, 43.0 um | 31 groups, 0.21%, 43.2 um |
| outline, pins, pin order | release 1.3's | frozen check 4 of 4 | frozen check 4 of 4 |
| synthesized cells (sign-off count) | | 77,433 | 77,498 |

The own figures come from `make own-checks` on the layout of run 051 (hold buffers and SLVT from
`make check-layout-figures`, skew, slew and window from `make clock-checks`, overflow from the last
global route of the routing stage, which `make check-route` now reads). The read latency and burst
interval are the bench's, from its workload run at 4 ways. Setup and power paths through the SRAMs
rest on their typical timing views and are estimates, and the kit's extraction rules hold one corner.

What stands open is in `signoff/pending`, each with its cause and attempts:

- global routing before detailed routing: 2 edges one track over the reserved capacity, in the gcell
  columns beside the pin edge of macros 8 and 9 and the east edge of macros 10 to 12, where nets of
  the crowded centre channel run north (release 3.0: none; release 3.1: 7). Detailed routing settles
  them with no violation;
- the 5 ps guard inside the insertion window's edges: 32 pins within it, none outside the window
  (release 3.0: 80);
- at 2 ways, `pinned_drop_chain_long` fails as above (`drop-chain-long`). This build uses 4 ways.

Known limits and weaknesses, besides the open items:

- The host must keep bursts apart on the DQ bus; the core does not check it, and the descriptor
  tables of eight entries rest on it (doc/plan.rst, Revision 04).
- The ready register takes its write's tag as the descriptor stands when the last beat is captured,
  so a write whose pending row gets its way in that very cycle would not be seen by a read of its
  sector in the next few cycles (tWTR broken or 0); no case drives it (doc/verification.rst).
- At 2 ways the bound of six held sectors (doc/plan.rst, Revision 06) is argued by hand and assumes
  that the emulator answers every FILL_REQ whatever `stall_req` does; several rules of the kept
  miss-queue entries are not stated (doc/design_review.rst, K2, K3 and K6). The bench does not drive
  a link reset during a fetch without a way, a read at the read-after-write boundary on a held
  sector, a lookup in the last cycle of a fill, two rows dropped after one freeze in different banks,
  or a drop inside a freeze's pause window. The pipeline model keeps two held sectors and has no
  dropped rows' ways (model/findings.rst, P8). At 3 and 2 ways only the pinned cases run, since the
  other directed cases assume four rows a bank. No hand-written mutant covers revision 06's 2-way
  logic, and the sign-off command's mutant draw runs at 4 ways, where that logic is not built.
- The bench starts every variable at zero, so a register that a core reset fails to clear is seen
  only where a case resets the core with that register set (`reset_in_overdue_stream` is one, runs/050).
  The netlist runs from random and all-ones starts (runs 043 and 048) are not in CI.
- `retry_victim` shows revision 03's fault only as the first case of its run, for a reason not
  found. The model's way pin uses a margin, not the core's exact cycle. The RL 10 run of the
  pipeline model was cut down to stay under five minutes (no AP, no PRE with accesses in flight).
- The signal drivers that the ECO round makes stronger after its clock steps are judged against the
  clock window at the flops only, not at the SRAM clock pins; the own window check afterwards covers
  both.
- The hold-buffer share counts cells named `hold*` and delay cells off the clock network; a plain
  buffer added for hold under another name would be missed.
- One control mutant of the sign-off command's draw survives: a PRE that fails to drop the pending row
  of an access in the third stall-table entry. That entry holds the third command of a stall window,
  so such a PRE would be a fourth, which a host that pauses two cycles after `stall_req` cannot send
  (doc/verification.rst, Not covered). The fourth stall-table entry is never filled, for the same
  reason (runs/003).

## Earlier releases

**Release 3.1 (revision 05, new layout): signed off, declared at commit 242518a (run 049).** Its
layout came from the flow of commit 8618ec7 (DEF md5 85196947...), whose clock-tree and ECO clock
steps have changed since. `make signoff` in a clean clone of 242518a rebuilds it; that was run on a
clean clone of 72d04a1, whose code is the same (exit 0 in 62 minutes, run 049), and not in this
state of the project.

**Release 3.0 (revision 04, new layout): signed off, declared at commit d448c50 (run 048).** Its
layout came from the flow of that commit, whose clock-tree and ECO clock steps have changed since.
`make release-3.0` clones d448c50 into the build folder, runs its own `make signoff` (the rebuild
to GDS, the sign-off command, every own check and the views) and holds the DEF to the digest of run
048. It takes about an hour and is not part of CI. Its first run took commit 653a457 instead,
through a variable name that the repair cases also use, and failed there on the clock checks
(83 minutes). The name is mended (commit 6095d96), and the mended target was not run.

**Release 2.1 (revision 03, metal-only change of release 2.0): signed off, declared at commit
749ad73 (runs 038 to 040).** Its scripts and patches stay in `eco/`, outside this build and CI, and
run at that commit: `make release-2.1` clones 749ad73 into the build folder, runs its own `make
release-2.1` (release 2.0's layout held to its DEF digest, the metal change, the sign-off command on
`signoff/carmel_lmm-rev03.toml`, own checks, masks, equivalence and views) and holds the DEF to the
digest of run 038. At that commit it passed in 46 min 29 s (run 039); from here it is not part of
CI and was not run in this state of the project.

**Release 2.0 (revision 02, new layout): signed off, declared at commit a90fe0e (runs 035 to
037).** `make signoff` at any commit from a90fe0e to 9c2affd rebuilds it byte for byte (runs 036 and
041), and `make release-2.1` rebuilds it as its base.

**Release 1.3 (revision 02) and 1.2, signed off.** Release 1.3 is declared at commit 566bcb6 (runs
024 to 026) as an ECO on the routed database of release 1.2 (commit 1789bd8, runs 021 to 023).
`make release-1.3` rebuilds both from a clean clone of 566bcb6 inside the build folder, with that
commit's own `make signoff-rev02`, and holds both DEFs against the release runs' digests: it passed
in 48 minutes, SIGNOFF PASS with the record check 17 of 17 equal (run 028). It is not part of CI.

RTL freeze is declared at commit 3600ddb. Main took revision 02 from `eco/rtl.patch` (commit
6d1aa20), revision 03 from the release 2.1 patches (commit 8c0e714) and then revision 04.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them; `rtl/models/` has the simulation models of the macros and of the two kit cells the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the link protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) and a flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks of each stage |
| `scripts/`, `checks/`, `tests/` | own checks: floorplan and scan targets, scan shift, reset-X, scan-enable proof, route checks, clock window, port skew and clock slew, layout figures and spare cells, power by part; hand-written mutants in `tests/cases/mutants/`; the repair cases before and after and the known hangs (`checks/repair_cases.mk`); the rebuilds of releases 1.3, 2.1 and 3.0 (`checks/releases.mk`) |
| `eco/` | revision 03's metal change (release 2.1), outside this build and CI: it runs at commit 749ad73 (`make release-2.1`) |
| `signoff/` | sign-off configuration of release 3.2 (`carmel_lmm.toml`) and the four-way power variant, their shared settings, the locked limits, release 1.3's outline and pins (`release_1.3_pins.def`, cut by `scripts/cut_pins_def.py`), the pending list, and release 2.1's configuration, which runs at its commit |
| `doc/` | plan (the specification), interface, design review, verification, integration notes, offset tables (generated; `offsets.rst` of release 3.2, the others of earlier releases) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Use

The project needs the machine's EDA installation: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, KLayout, the four programs listed in `tools/README.rst`, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

    make ci        # the test command: lock, design, bench, coverage and mutants, hand-written
                   # mutants, the repair cases before and after, the flow through detailed routing
                   # and the ECO round, early sign-off, floorplan check, route checks, scan shift,
                   # and the ECO netlist proved equal to the RTL
    make eco       # synthesis to GDS and the ECO round (build/flow)
    make own-checks  # the own checks on that layout
    make model     # protocol models, outside CI
    make views     # hand-off views from the layout after the ECO round (build/views), each read
                   # back, and the abstract held to release 1.3's size and pins
    make signoff   # clean rebuild of release 3.2 to GDS, the sign-off command, every own check
                   # and the views (67 minutes, run 051); it fails unless
                   # the command gives SIGNOFF PASS and every own check passes
    make repair-cases  # each repair case of revisions 04 to 06 alone, on the RTL before its
                   # repair and on the present RTL, with make known-hangs (a few minutes)
    make repair-cases-3.1  # the six cases of revision 05 at 2 and 3 ways, on revision 04's RTL
                   # and on the present RTL
    make repair-cases-3.2  # pinned_drop_chain at 2 and 3 ways, on revision 05's RTL and on the
                   # present RTL
    make known-hangs # pinned_drop_chain at 3 and 2 ways must pass; pinned_drop_chain_long must
                   # fail at 2 ways while signoff/pending lists drop-chain-long
    make release-3.0 # release 3.0 rebuilt and signed off from a clean clone of d448c50 in
                   # build/release_3.0 (about an hour, outside CI)
    make release-2.1 # release 2.1 and its base 2.0 from a clean clone of 749ad73 in
                   # build/release_2.1, signed off there (about 50 minutes, outside CI)
    make release-1.3 # release 1.3 and its base 1.2 rebuilt and signed off from a clean clone of
                   # 566bcb6 in build/release_1.3 (about 50 minutes, outside CI)

    signoff run signoff/carmel_lmm-fourways.toml --only power --out build/signoff/fourways
                   # power with every way filled, an own figure (not a target)

`make views` and `make own-checks` read the layout after the ECO round, so `make eco` comes first on
an empty build.

`make ci` (through `.ci/run`) ran on a clean clone of commit dc1b6c3 with an empty HOME and ended
with exit code 0 in 43 min 28 s beside the whole sign-off run (run 051): design, bench 18 of 18,
coverage and mutants (one survivor, listed above), hand-written mutants 37 of 37, the repair cases
before and after with `pinned_drop_chain` passing and the listed miss `pinned_drop_chain_long`,
floorplan check, early sign-off on the placed DEF, scan shift 16 of 16, route checks 24 passed with
global routing pending, and the ECO netlist proved equal to the RTL. The commits after dc1b6c3
change documents and records only.

`build/` is where every result goes; it can be a link to a cache folder.
