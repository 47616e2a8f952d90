# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![routed layout](doc/layout_3.0_routed.png)

Routed layout of release 3.0 (run 048, flow of commit d448c50). `doc/layout_2.1_routed.png` and
`doc/layout_routed.png` show releases 2.1 and 2.0.

## Status

**Release 3.0 (revision 04, new layout): signed off, declared at commit d448c50 (run 048).** The
sign-off command gives SIGNOFF PASS with 29 checks on its layout, every own check passes, and the
hand-off views are written and read back. The layout of run 048 (flow of commit d448c50) is
revision 04 with both sets of its repairs, laid out again from synthesis.

Revision 04 (ID 0x4C4D4D04) repairs ten faults of revision 03 and of its own first repairs that a
legal host or emulator could see at the ports: accesses stay on the way that their own row was
given, a padded EVICT is followed by ABORT whatever resets come between, reads see earlier writes of
their sector from 8 cycles after the write's last data beat and never another write's bytes, a
lowered RL or WL leaves each access in flight its own descriptor, a retry after a fill takes the
filled way, a way is pinned while an access to it is under way, a parameter of 0 turns tWR, tWTR and
the tRP of a waiting auto precharge off, an ACT-1 in the P window of a stall on its bank's pending
row no longer hangs the core, and a write whose data have come reaches its macro during a freeze
(doc/interface.rst, Revisions; doc/plan.rst, Revision 04).

- Each repair has a directed case in the bench. `make repair-cases` runs each case alone on the RTL
  before its repair, where it fails (revision 03 for the first seven, commit 653a457 for the last
  three), and on the present RTL, where it passes; CI runs it. The twelve bench runs pass on the RTL
  and on both netlists from random and all-ones starts (gatesim 24 of 24).
- At 2 ways per bank, which the requirements accept but this build does not use, writes whose data
  are still to come can pin both ways of a bank behind a stalled miss in it, and the core hangs
  (`pinned_ways` fails there; signoff/pending, `ways-2-hang`). 3 to 5 ways cannot hang that way.
- The layout flow changed where the repaired netlist's tree showed it (runs/048): a late leaf is
  lifted only within 40 um of the driver above, the ECO round's clock step tries a stronger driver
  before a copy, puts a repeater near far loads where a copy could not stand near them, keeps copies
  fed from a clock gate next to the gate and hangs no branch from a trunk near the slew target, and
  after the clock steps the drivers of signal nets over 290 ps take stronger cells.
- The whole sign-off run with `--record` on the layout of run 048 gave SIGNOFF PASS with 29 checks
  passed (goals 5 of 5, frozen 4 of 4, gatesim 24 of 24, electrical 13 of 13, clocks 16 of 16,
  mutants with the one survivor below) and renewed the record rows.
- Own checks (`make own-checks` on the layout of run 048): scan shift 16 of 16, reset X on each
  netlist, scan-enable proof, route checks 24 of 24, window, port skew, clock-tree slew in both modes
  at three corners, offset table (doc/offsets.rst) and layout figures all pass. `make views` wrote
  every view, read each back, and found the abstract's size, pins and layers unchanged.
- CI (`.ci/run` with an empty HOME) on a clean clone of d448c50 passed with exit code 0 in 34 min
  15 s, and its flow gave run 048's DEF byte for byte (md5 b6caaf4e...).
- The command's release run (`signoff run signoff/carmel_lmm.toml --release`) on the same layout
  gave SIGNOFF PASS with 30 checks, the record 17 of 17 (run 048).
- `make signoff` from a clean clone was not run on this layout; its parts (the rebuild, which CI
  made, the command, the own checks and the views) were each run.

| target | specification | release 2.0 (run 035) | release 3.0 (run 048) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| revision, ID | | 02, 0x4C4D4D02 | 04, 0x4C4D4D04 |
| read latency / burst interval (bench) | 8 / 4 core cycles | 8 / 4.00 | 8 / 4.00 |
| ck_core setup at SS / hold at FF, every mode | 0 or better | +59.2 / +7.0 ps | +19.8 / +7.6 ps |
| power at SS, workload | at most 110 mW (release 2.0) | 89.30 mW | 89.87 mW |
| cell area | at most 13,800 um2 (release 2.0) | 13,164.5 um2 | 13,637.7 um2 |
| hold buffers | under 7% | 1.05% | 0.94% (1,688 cells, 128.7 um2) |
| SLVT share | at most 25% of cells | 6.61% | 4.16% |
| ck_core insertion delay at SS, derate in | 300 to 380 ps at every flop and macro pin | 303.8 to 378.8 ps, 0 outside | 302.9 to 375.8 ps, 0 outside |
| guard inside the window's edges | 5 ps (release 2.0) | **257 pins within 5 ps** | **80 pins within 5 ps** |
| port-register skew, own check at SS / FF | at most 60 ps | 10.1 / 10.3 ps | 9.4 / 11.6 ps |
| clock-tree slew at SS / TT / FF | flow SDC 50 ps | 47.8 / 43.9 / 42.7 ps | 48.2 / 46.3 / 46.8 ps |
| static IR drop | 3% per rail | 1.10% | 0.83% |
| global routing before detailed routing | no overflow | **6 edges** | 0 edges |
| router and sign-off DRC | none | 0 | 0 |
| spare cells | at most 1% of cell area, a group within about 50 um | 31 groups, 0.21%, 43.3 um | 31 groups, 0.21%, 43.0 um |
| outline, pins, pin order | release 1.3's | frozen check 4 of 4 | frozen check 4 of 4 |
| synthesized cells | | 72,387 | 78,888 |

The own figures come from `make own-checks` on the layout of run 048 (hold buffers and SLVT from
`make check-layout-figures`, skew, slew and window from `make clock-checks`, overflow from the flow's
last global route). The SRAM macros have typical timing views only, so power and the paths through
them are estimates, and the kit's extraction rules hold one corner. Release 3.0's earlier layouts
(runs 043 and 047, flows of commits 3274506 and e3245d1) were of revision 04 before its second set
of repairs and are not built any more.

What stands open is in `signoff/pending`, each with its cause and attempts:

- the 5 ps guard inside the insertion window's edges: 80 pins within it, none outside the window
  (release 2.0: 257);
- the hang at 2 ways per bank described above.

Known limits and weaknesses, besides the open items:

- The host must keep bursts apart on the DQ bus; the core does not check it, and the descriptor
  tables of eight entries rest on it (doc/plan.rst, Revision 04).
- The ready register takes its write's tag as the descriptor stands when the last beat is captured,
  so a write whose pending row gets its way in that very cycle would not be seen by a read of its
  sector in the next few cycles (tWTR broken or 0); no case drives it (doc/verification.rst).
- The bench's twelve runs have taken 45 to 58 s on a loaded machine against the sign-off command's
  guide of 40 s, which it notes without failing; run 048's whole sign-off gave no such note.
  `retry_victim` shows revision 03's fault only as the first case of its run, for a reason not
  found. The model's way pin uses a margin, not the core's exact cycle. At 3 and 2 ways only
  `pinned_ways` runs, since the other directed cases assume four rows a bank.
- The RL 10 run of the pipeline model was cut down to stay under five minutes (no AP, no PRE with
  accesses in flight); the RL 8 run keeps both (model/findings.rst). The model's host sends no ACT
  while a row waits after an AP, so the retry between a bank's ACT-1 and ACT-2 is not reached in it.
- The hold-buffer share counts cells named `hold*` and delay cells off the clock network; a plain
  buffer added for hold under another name would be missed.
- One control mutant of the sign-off command's draw survives: a PRE that fails to drop the pending row
  of an access in the third stall-table entry. That entry holds the third command of a stall window,
  so such a PRE would be a fourth, which a host that pauses two cycles after `stall_req` cannot send
  (doc/verification.rst, Not covered). The fourth stall-table entry is never filled, for the same
  reason (runs/003).

## Earlier releases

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
| `scripts/`, `checks/`, `tests/` | own checks: floorplan and scan targets, scan shift, reset-X, scan-enable proof, route checks, clock window, port skew and clock slew, layout figures and spare cells, power by part; hand-written mutants in `tests/cases/mutants/`; the repair cases before and after (`checks/repair_cases.mk`); the rebuilds of releases 1.3 and 2.1 (`checks/releases.mk`) |
| `eco/` | revision 03's metal change (release 2.1), outside this build and CI: it runs at commit 749ad73 (`make release-2.1`) |
| `signoff/` | sign-off configuration of release 3.0 (`carmel_lmm.toml`) and the four-way power variant, their shared settings, the locked limits, release 1.3's outline and pins (`release_1.3_pins.def`, cut by `scripts/cut_pins_def.py`), the pending list, and release 2.1's configuration, which runs at its commit |
| `doc/` | plan (the specification), interface, design review, verification, integration notes, offset table (generated) |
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
    make signoff   # clean rebuild of release 3.0 to GDS, the sign-off command, every own check
                   # and the views (62 minutes on run 043's flow, run 045); it fails unless
                   # the command gives SIGNOFF PASS and every own check passes
    make repair-cases  # each repair case of revision 04 alone, on the RTL before its repair and
                   # on the present RTL (a few minutes)
    make release-2.1 # release 2.1 and its base 2.0 from a clean clone of 749ad73 in
                   # build/release_2.1, signed off there (about 50 minutes, outside CI)
    make release-1.3 # release 1.3 and its base 1.2 rebuilt and signed off from a clean clone of
                   # 566bcb6 in build/release_1.3 (about 50 minutes, outside CI)

    signoff run signoff/carmel_lmm-fourways.toml --only power --out build/signoff/fourways
                   # power with every way filled, an own figure (not a target)

`make views` and `make own-checks` read the layout after the ECO round, so `make eco` comes first on
an empty build.

`make ci` (through `.ci/run`) ran on a clean clone of commit d448c50 with an empty HOME and ended
with exit code 0 in 34 min 15 s beside the whole sign-off run (run 048): design, bench 18 of 18,
coverage and mutants (one survivor, listed above), hand-written mutants 36 of 36, the repair cases
before and after, floorplan check 22 of 22, early sign-off on the placed DEF, scan shift 16 of 16,
route checks 24 of 24 and the ECO netlist proved equal to the RTL. The commits after d448c50 change
documents and records only.

`build/` is where every result goes; it can be a link to a cache folder.
