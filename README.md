# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![routed layout](doc/layout_3.1_routed.png)

Routed layout of release 3.1 (run 049, flow of commit 8618ec7). `doc/layout_3.0_routed.png`,
`doc/layout_2.1_routed.png` and `doc/layout_routed.png` show releases 3.0, 2.1 and 2.0.

## Status

**Release 3.1 (revision 05, new layout): signed off, declared at commit 242518a (run 049).** The
sign-off command gives SIGNOFF PASS with 29 checks on its layout, every own check passes, and the
hand-off views are written and read back. The layout of run 049 (flow of commit 8618ec7) is
revision 05 laid out again from synthesis.

Revision 05 (ID 0x4C4D4D05) mends the hang at 2 ways per bank. There two host accesses whose macro
access comes after a freeze can pin both ways of a bank, and a miss in that bank found no way until
the freeze ended, which waited for the miss. At 2 ways the core now keeps six held sectors: a
stalled access of a waiting row takes one, a fetch without a way brings the row's sectors, and
accesses are done on the held sector until it is written into the way that the row gets
(doc/interface.rst, Row cache and Revisions; doc/plan.rst, Revision 05). The held sectors are built
only at 2 ways, so this build, at 4 ways, differs from revision 04 by its ID alone: its synthesized
netlist was proved equal to revision 04's RTL with the new ID. Revision 04's ten repairs stand
(doc/plan.rst, Revision 04).

- `make repair-cases-3.1` runs six directed cases alone at 2 and 3 ways (`pinned_ways`,
  `pinned_reads`, `pinned_write_stall`, `pinned_drop`, `pinned_two_banks`, `pinned_held_count`).
  Each fails at 2 ways on revision 04's RTL (commit 93e7f52), passes at 3 ways there, and passes at
  both on the present RTL. It is part of `make repair-cases`, which CI runs with the repair cases of
  revision 04. The twelve bench runs pass on the RTL at 4 ways.
- The layout flow changed where the new netlist's clock trees showed it (runs/049): clock gates of
  the wide data registers are split per channel, a lone leaf buffer with at most 24 registers hands
  them to its gate, and the ECO round's clock step places repeaters and gate copies nearer the late
  loads and judges the SRAM clock pins in its final trials. Release 3.0's flow on the new netlist
  left 662 pins outside the window and clock slew at 102.1 ps. The first layout that met them
  (commit 5cd9262) failed the sign-off command's electrical check on one net, 0.2 ps over Liberty's
  320 ps of slew, whose loads the ECO round had made stronger after judging it. That step now
  judges again the nets into the cells that it makes stronger (commit 8618ec7). The proof of the
  layout netlist against the RTL now folds the 14 clock gate copies into their gates first, since
  CI on commit 8618ec7 ended undecided there (commit 242518a).
- The whole sign-off run with `--record` on the layout of run 049 gave SIGNOFF PASS with 29 checks
  passed (goals 5 of 5, frozen 4 of 4, gatesim 24 of 24, electrical 13 of 13, clocks 16 of 16,
  mutants with the one survivor below) and renewed the record rows.
- Own checks (`make own-checks` on the layout of run 049): scan shift 16 of 16, reset X on each
  netlist, scan-enable proof, route checks 24 of 24, window, port skew, clock-tree slew in both
  modes at three corners, offset table (doc/offsets.rst) and layout figures all pass. `make views`
  wrote every view, read each back, and found the abstract's size, pins and layers unchanged. The
  layout netlist was proved equal to the RTL (`make equivalence-layout`, 23 s).
- CI (`.ci/run` with an empty HOME) on a clean clone of 242518a passed with exit code 0 in 53 min
  32 s, and its flow gave run 049's DEF byte for byte (md5 85196947...). On 8618ec7 it had failed
  only at the proof of the layout netlist (above).
- The command's release run (`signoff run signoff/carmel_lmm.toml --release`) on the same layout
  gave SIGNOFF PASS with 30 checks, lock 2 of 2 and the record 17 of 17, in 41 min 39 s (run 049).
- `make signoff` from a clean clone of 72d04a1 (code as at 242518a) ended with exit code 0 in 62
  min 9 s: the rebuild gave the same DEF, the command gave SIGNOFF PASS with 29 checks (the record
  17 of 17; lock not applicable in a clone outside the project folder), and every own check and
  the views passed.

| target | specification | release 3.0 (run 048) | release 3.1 (run 049) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| revision, ID | | 04, 0x4C4D4D04 | 05, 0x4C4D4D05 |
| ways per bank | planned 4, accepted 2 to 5 | 4 built; 2 hangs | 4 built; 2 and 3 pass the repair cases |
| read latency / burst interval (bench) | 8 / 4 core cycles | 8 / 4.00 | 8 / 4.00 |
| ck_core setup at SS / hold at FF, every mode | 0 or better | +19.8 / +7.6 ps | +5.5 / +8.4 ps |
| power at SS, workload | at most 110 mW (release 2.0) | 89.87 mW | 88.79 mW |
| cell area | at most 13,800 um2 (release 2.0) | 13,637.7 um2 | 13,514.8 um2 |
| hold buffers | under 7% | 0.94% (1,688 cells, 128.7 um2) | 0.85% (1,554 cells, 114.2 um2) |
| SLVT share | at most 25% of cells | 4.16% | 4.38% |
| ck_core insertion delay at SS, derate in | 300 to 380 ps at every flop and macro pin | 302.9 to 375.8 ps, 0 outside | 300.0 to 378.7 ps, 0 outside |
| guard inside the window's edges | 5 ps (release 2.0) | **80 pins within 5 ps** | **736 pins within 5 ps** |
| port-register skew, own check at SS / FF | at most 60 ps | 9.4 / 11.6 ps | 11.3 / 17.9 ps |
| clock-tree slew at SS / TT / FF | flow SDC 50 ps | 48.2 / 46.3 / 46.8 ps | 47.8 / 44.3 / 45.0 ps |
| static IR drop | 3% per rail | 0.83% | 0.77% |
| global routing before detailed routing | no overflow | 0 edges | **7 edges, one track each** |
| router and sign-off DRC | none | 0 | 0 |
| spare cells | at most 1% of cell area, a group within about 50 um | 31 groups, 0.21%, 43.0 um | 31 groups, 0.21%, 43.0 um |
| outline, pins, pin order | release 1.3's | frozen check 4 of 4 | frozen check 4 of 4 |
| synthesized cells (sign-off count) | | 78,888 | 77,433 |

The own figures come from `make own-checks` on the layout of run 049 (hold buffers and SLVT from
`make check-layout-figures`, skew, slew and window from `make clock-checks`, overflow from the flow's
last global route). The read latency and burst interval are the bench's, from its workload run at
4 ways. The worst setup path at SS (+5.5 ps) starts at data macro 5's read output, so it rests on
the typical SRAM view and is an estimate. The SRAM macros have typical timing views only, so power
and the paths through them are estimates, and the kit's extraction rules hold one corner.

What stands open is in `signoff/pending`, each with its cause and attempts:

- the 5 ps guard inside the insertion window's edges: 736 pins within it, none outside the window
  (release 3.0: 80);
- global routing before detailed routing: 7 edges one track over the reserved capacity, six of
  them in the data path's channel at x 251 um, where run 043 had seven of its eight (release 3.0's
  layout had none). Detailed routing settles them with no violation;
- at 2 ways, a bank whose new rows are dropped one after another while they wait with written held
  sectors can use up the six held sectors and hang (`held-sectors-drop-chain`). The case
  `pinned_drop_chain` stays in the bench as a listed miss, and `make known-hangs`, part of `make
  repair-cases`, requires it to hang at 2 ways while the row stands and to pass at 3 ways. 3 to 5
  ways cannot hang this way, and this build uses 4.

Known limits and weaknesses, besides the open items:

- The host must keep bursts apart on the DQ bus; the core does not check it, and the descriptor
  tables of eight entries rest on it (doc/plan.rst, Revision 04).
- The ready register takes its write's tag as the descriptor stands when the last beat is captured,
  so a write whose pending row gets its way in that very cycle would not be seen by a read of its
  sector in the next few cycles (tWTR broken or 0); no case drives it (doc/verification.rst).
- At 2 ways the bench does not drive a link reset during a fetch without a way, a read at the
  read-after-write boundary on a held sector, or a lookup in the last cycle of a fill. The pipeline
  model keeps two held sectors and does not reach an access of a held sector while its row waits
  (model/findings.rst, P8). At 3 and 2 ways only the pinned cases run, since the other directed
  cases assume four rows a bank.
- `retry_victim` shows revision 03's fault only as the first case of its run, for a reason not
  found. The model's way pin uses a margin, not the core's exact cycle. The RL 10 run of the
  pipeline model was cut down to stay under five minutes (no AP, no PRE with accesses in flight).
- The earliest ck_core pin stands at 300.0 ps, on the window's low edge.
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
| `signoff/` | sign-off configuration of release 3.1 (`carmel_lmm.toml`) and the four-way power variant, their shared settings, the locked limits, release 1.3's outline and pins (`release_1.3_pins.def`, cut by `scripts/cut_pins_def.py`), the pending list, and release 2.1's configuration, which runs at its commit |
| `doc/` | plan (the specification), interface, design review, verification, integration notes, offset tables (generated; `offsets.rst` of release 3.1, the others of earlier releases) |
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
    make signoff   # clean rebuild of release 3.1 to GDS, the sign-off command, every own check
                   # and the views (62 minutes, run 049); it fails unless
                   # the command gives SIGNOFF PASS and every own check passes
    make repair-cases  # each repair case of revisions 04 and 05 alone, on the RTL before its
                   # repair and on the present RTL, with make known-hangs (a few minutes)
    make repair-cases-3.1  # the six cases of revision 05 at 2 and 3 ways, on revision 04's RTL
                   # and on the present RTL
    make known-hangs # pinned_drop_chain at 3 and 2 ways: must hang at 2 ways while signoff/pending
                   # lists held-sectors-drop-chain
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

`make ci` (through `.ci/run`) ran on a clean clone of commit 242518a with an empty HOME and ended
with exit code 0 in 53 min 32 s beside the command's release run and the clean-clone `make
signoff` (run 049): design, bench 18 of 18, coverage and mutants (one survivor, listed above), hand-written
mutants 36 of 36, the repair cases before and after with the known hang, floorplan check 22 of 22,
early sign-off on the placed DEF, scan shift 16 of 16, route checks 24 of 24 and the ECO netlist
proved equal to the RTL. The commits after 242518a change documents and records only.

`build/` is where every result goes; it can be a link to a cache folder.
