# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![routed layout](doc/layout_rev02_routed.png)

Routed layout of revision 02 (release 1.3, run 024): the layout of release 1.2 with 177 cells added.
`doc/layout_routed.png` and `doc/layout.png` show release 1.2.

## Status

**Release 1.3 (revision 02), signed off.** Revision 02 makes the 14 event counters saturate at
0xFFFFFFFF and sets ID to 0x4C4D4D02 (doc/interface.rst, Revisions). It is an ECO on the routed
database of release 1.2, so the chip's copy of its outline, pins, placement and clock tree stays
valid: the RTL and bench changes are patches in `eco/`, and `eco/layout.tcl` adds 177 cells in free
sites and reroutes 665 nets, moving and removing none (doc/plan.rst, Revision 02). On the flow of
commit 566bcb6 the whole sign-off run of `signoff/carmel_lmm-rev02.toml` passes all 29 checks that
apply, its frozen check and budget goals included, and wrote its figures to runs/signoff.csv; every
own check passes on the revision 02 layout, its netlist is proved equal to the patched RTL, and its
views equal release 1.2's abstract in size, pins and layers (run 024). `make
signoff-rev02` from a clean clone of commit 566bcb6 rebuilt the revision 02 layout byte for byte and
passed in 39 min 40 s (run 025), and the command's release run passes on it with its release bars
(30 checks, run 026). Release 1.3 is declared at commit 566bcb6, whose figures are those of runs 024
to 026.

**Release 1.2, the base of 1.3, signed off.** On the routed layout of commit c6fdb1a (macro columns
on a cell-free strip with gaps at their joints, hold repair with delay cells in every stage) with the
RTL frozen at 3600ddb, the whole sign-off run passes all 28 checks that apply, and every own check
passes on it (run 021). `make signoff` from a clean clone of commit 1789bd8 rebuilt the same layout
(the record check found all 17 figures equal), and the sign-off command, every own check (scan shift,
reset X, scan-enable proof, route checks, insertion window, port skew, clock slew, layout figures,
offset table) and the hand-off views passed (run 022). The command's release run passes on that
layout with its release bars (run 023). Release 1.2 was declared at commit 1789bd8. After the
revision 02 work, `make signoff` from a clean clone of commit b649c02 still rebuilds it byte for byte
and passes with the record check equal (run 027).

One target of the closure work is not met and stands in `signoff/pending`, for both releases; it is
not a check of `make signoff`:

- Global routing ends with 6 edges over the reserved capacity before detailed routing (29 on the
  layout of release 1.1), each one track over, which detailed routing then settles with no
  violation. They stand at the pin edges of the double macro column between the centre and east
  channels, near its lowest joint, where wires crossing east and west have only M6 and the joint
  corridor (run 021). Six attempts are recorded (runs 012, 013, 020, 021). Revision 02 could not
  change this, since its ECO may move no cell.

RTL freeze is declared at commit 3600ddb (read-mux channels). An RTL change needs a reason from a
report, a review or a failing test, named in its commit. Revision 02 changes the RTL only through
`eco/rtl.patch`, applied to a copy.

Every figure below comes from the layout of release 1.2 (commit c6fdb1a, run 021, rebuilt unchanged
at 1789bd8 in runs 022 and 023), measured by the sign-off command or by the make target named. The
revision 02 layout (run 024) gives the same figures except where its own are added.

| target | specification | measured | source |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | 1.3: SIGNOFF PASS, 29 checks (frozen and goals included); 1.2: 28 checks (29 with the record compared, release bars included) | runs 021 to 024 |
| ck_core setup / hold, every mode and corner | 0 or better | +64.0 ps (func SS) / +12.3 ps (FF, both modes) | run 021 |
| read latency at RL 8 | at most 8 core cycles | 8 | run 021, bench workload |
| burst interval, hit stream | at most 4 core cycles | 4.00 | run 021, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% mutants | 12 of 12 runs; 99.7% lines, 99.1% branches; 30 of 30 and 19 of 20 | run 021 |
| cells | about 73,000 planned at four ways (the requirement's 82,000 corrected, runs/001; locked ceiling 146,000) | 72,519 after synthesis, 96,652 placed; 1.3: 96,829 placed (177 added) | runs 021, 024 |
| outline | die area at most 93,100 um2 (62% of the frozen RTL, 1.2:1) | 93,071 um2 (333.8 x 278.8 um), core 1.201:1, 62.1% at the start, 66.1% routed | run 021, make check-layout-figures |
| SLVT share | at most 25% of cells | 5.48% | run 021, make check-layout-figures |
| hold buffers | under 7% of cell area | 6.71% (14,872 cells, 951.9 of 14,177 um2: cells named hold* and every delay cell off the clock network); 1.3: 6.71% of 14,194 um2 | runs 021, 024, make check-layout-figures |
| ck_core insertion delay | 300 to 380 ps at SS at every flop and macro pin, derate included | 0 of 17,944 pins outside (300.0 to 378.8 ps) | run 021, make clock-window |
| port-register skew | 60 ps (sign-off: 41.7 ps) | 7.1 ps at SS and 9.7 ps at FF own (1.3: 7.2 and 9.7); 5.8 and 7.5 ps sign-off | runs 021, 024, make port-skew |
| clock-tree slew | flow SDC 50 ps at every corner; sign-off 60 ps at TT | 0 pins over: worst 48.0 ps at SS, 44.6 at TT, 44.9 at FF, both modes; sign-off 35.1 ps | run 021, make clock-slew |
| routing | M7, no overflow before detailed routing, no DRC | **6 edges over reserved capacity**; 0 router and 0 sign-off DRC | run 021 |
| static IR drop | 3% per rail at SS | 2.51% (VSS), 1.45% (VDD) | run 021 |
| power at SS | no target, reported | 157.1 mW | run 021 |
| scan | 16 chains, one clock domain each | 14 core, 1 link, 1 reg; shift simulation passes on every chain | run 021, make check-scan-shift |
| equivalence, last netlist against RTL | proved | sign-off equiv 6 of 6; the ECO netlist proved equal by the equivalence checker in CI | run 021; CI of run 022 |
| offset table and hold-buffer area | delivered | doc/offsets.rst (41 groups, 17,944 pins), hold buffers above; 1.3: doc/offsets_rev02.rst | runs 021, 024, make offset-table |
| revision 02 ECO (1.3) | no cell moved or removed; outline, pins, placement and clock tree kept; within the derived budget | frozen 6 of 6 unchanged; 177 cells added of 193, 665 nets rerouted of 1,000; abstract unchanged; ends of the change +76.4 ps setup, +48.8 ps hold (own) | run 024 |

The design is flat, so the sign-off command's own timing is its flat timing. The route checks time
the layout with the flow's own extraction, and their slacks differ from sign-off's by up to about 20 ps (route
checks: +49.5 ps setup at func SS); only the command's figures sign off. Records up to run 016 gave
the shift-mode setup as +517 and +649 ps and a port skew of 29.0 ps as sign-off figures; those were
the route checks' own timing and ck_scan's skew in shift mode (run 017 corrects them).

Known limits of these figures:

- The kit's extraction rules hold one corner, so sign-off, the flow and the views use the same
  parasitics at SS, TT and FF (doc/integration.rst, Hand-off views).
- The SRAM macros have typical timing views only and no layout: their arcs are estimates, and DRC
  and LVS see them as black boxes.
- The hold-buffer share counts cells named `hold*` and delay cells off the clock network; a plain
  buffer added for hold under another name would be missed, though no step of the flow adds one.
- The insertion window's late edge holds by 1.2 ps (378.8 against 380 ps at SS).
- One control mutant survives: the serial compare of the fourth stall-table entry, which a host that
  pauses two cycles after `stall_req` never fills, so no test reaches it (runs/003, doc/verification.rst).
- Revision 02's bench checks a counter load in the cycle of an event exactly only at 0xFFFFFFFF, since
  the register port is asynchronous, and walks only counter 12 bit by bit (doc/verification.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them; `rtl/models/` has the simulation models of the macros and of the two kit cells the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the link protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) and a flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks of each stage |
| `scripts/`, `checks/`, `tests/` | own checks: floorplan and scan targets, scan shift, reset-X, scan-enable proof, route checks, clock window, port skew and clock slew, layout figures |
| `signoff/` | sign-off configurations (release 1.2, revision 02, their shared settings), the locked limits and the pending list |
| `eco/` | revision 02: the RTL and bench patches, its design JSON, its hand-written mutants and the layout ECO script |
| `doc/` | plan (the specification), interface, design review, verification, integration notes, offset table (generated) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Use

The project needs the machine's EDA installation: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, KLayout, the four programs listed in `tools/README.rst`, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

    make ci        # the test command: lock, design, bench, coverage and mutants, the flow through
                   # detailed routing and the ECO round, early sign-off, route checks, scan shift,
                   # and the ECO netlist proved equal to the RTL; then revision 02's bench,
                   # coverage and mutants, its own mutants, layout ECO, route checks and proof
    make eco       # release 1.2: synthesis to GDS and the ECO round (build/flow)
    make eco-layout  # release 1.3: the revision 02 ECO on that database (build/flow/.../rev02)
    make model     # protocol models, outside CI
    make views     # hand-off views from the layout after the ECO round (build/views), each read back
    make signoff   # release 1.2: clean rebuild to GDS, the sign-off command, every own check and
                   # the views (40 to 50 minutes)
    make signoff-rev02   # release 1.3: release 1.2's flow from a clean checkout, the revision 02
                   # ECO, its sign-off command, own checks, equivalence proof and views
                   # (about 45 minutes)
    make eco-views # the views of revision 02 (build/views_rev02) with their comparison to 1.2's

`make views` reads the layout after the ECO round, so `make eco` comes first on an empty build, and
`make eco-views` reads the revision 02 layout, so `make eco-layout` comes first.

`make ci` (through `.ci/run`) was seen to pass on a clean clone of commit 74f22b8 with an empty
HOME in 24 min 47 s with exit code 0, beside a whole sign-off run (route checks 24 of 24 on both
layouts, scan shift 16 of 16, revision 02's mutants 11 of 11, both netlists proved equal to their
RTL; run 024).

`build/` is where every result goes; it can be a link to a cache folder.
