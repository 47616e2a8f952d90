# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![routed layout](doc/layout_routed.png)

Routed layout of release 2.0 (run 035, flow of commit 21022ea). `doc/layout.png` shows it placed.

## Status

**Release 2.0 (revision 02, new layout): signed off, declared at commit a90fe0e (runs 035 to
037).** Release 2.0 is a new layout of revision 02 (ID 0x4C4D4D02) inside release 1.3's outline,
with its ports, pins and pin order, that recovers power and area: every SRAM clock pin has a clock
gate on its own enable, scan chains are ordered by clock leaf with hold margins by kind of end, and
31 groups of spare cells stand ready for a metal-only change (doc/plan.rst).

- `make signoff` from a clean clone of a90fe0e passed in 34 min 47 s: the sign-off command gave
  **SIGNOFF PASS** with 29 checks (frozen 4 of 4 against release 1.3's ports, pins, pin order and
  outline; goals 5 of 5 with power_mw at most 110 and cell_area_um2 at most 13,800; record 17 of 17;
  the lock check does not apply in a clone outside the project folder), every own check passed and
  the views were read back, with the abstract equal to release 1.3's in size, pins and layers. Its
  rebuild gave the DEF of run 035 byte for byte (run 036).
- The whole sign-off run with `--record` on the layout of the flow of commit 21022ea passed with 29
  checks (run 035), and the command's release run passed on it (SIGNOFF PASS, 30 checks with the
  release bars, the lock and the record 17 of 17, run 037, 22 min 40 s).
- An earlier layout of release 2.0 (flow of commit 924bc05, with 1,128 pins in the 5 ps guard) passed
  the same three runs at commit daf3939 (runs 032 to 034); release 2.0 is the later one.
- `make release-1.3` rebuilds releases 1.3 and 1.2 from their commit (below).

What stands open is in `signoff/pending`, each with its attempts:

- the 5 ps guard inside the insertion window's edges: 257 pins within it, none outside the window
  (1,128 before the ECO round's clock step aimed 6 ps inside; runs 029 and 035 give four attempts);
- global routing ends with 6 edges over the reserved capacity before detailed routing, at the data
  macros' M4 pin edges near the lowest joint of the double column between the centre and east
  channels; detailed routing settles them with no violation (nine attempts, runs 012 to 029);
- the placed `scan_en` tree has one net of 67 loads against the floorplan check's 64.

**Release 1.3 (revision 02) and 1.2, signed off.** Release 1.3 is declared at commit 566bcb6 (runs
024 to 026) as an ECO on the routed database of release 1.2 (commit 1789bd8, runs 021 to 023).
`make release-1.3` rebuilds both from a clean clone of 566bcb6 inside the build folder, with that
commit's own `make signoff-rev02`, and holds both DEFs against the release runs' digests: it passed
in 48 minutes, SIGNOFF PASS with the record check 17 of 17 equal (run 028). It is not part of CI.

RTL freeze is declared at commit 3600ddb. Main took revision 02 from `eco/rtl.patch` (commit
6d1aa20), and release 2.0 changed the RTL only in the SRAM wrappers, for the power target (commit
c407360).

| target | specification | release 1.3 (runs 024 to 028) | release 2.0 (run 035) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (frozen 4 of 4, goals 5 of 5) |
| power at SS, workload | at most 110 mW (release 2.0) | 157.1 mW | 89.3 mW (89.30) |
| power by part: data macros, register files, clock network, clock gates, flops, hold buffers, logic (mW, allowances included) | reported | 117.86, 21.80, 7.23, 0.83, 4.54, 0.18, 4.63 | 66.57, 5.77, 7.19, 0.87, 4.49, 0.10, 4.31 |
| power with all four ways filled (misses run, own figure) | reported, no target | 156.05 mW | 88.98 mW |
| cell area | at most 13,800 um2 (release 2.0) | 14,194 um2 | 13,165 um2 |
| hold buffers | under 7%; at most 3% (release 2.0) | 6.71% | 1.05% (1,878 cells, 138.3 um2) |
| SLVT share | at most 25% of cells | 5.47% | 6.61% |
| ck_core setup at SS / hold at FF, every mode | 0 or better | +64.0 / +12.3 ps | +59.2 / +7.0 ps (shift setup at SS +667.7 ps) |
| ck_core insertion delay at SS, derate in | 300 to 380 ps at every flop and macro pin | 300.0 to 378.8 ps, 0 outside | 303.8 to 378.8 ps, 0 of 17,944 outside |
| guard inside the window's edges | 5 ps (release 2.0) | late edge 1.2 ps | **257 pins within 5 ps** |
| port-register skew, own check at SS / FF | at most 60 ps | 7.2 / 9.7 ps | 10.1 / 10.3 ps |
| clock-tree slew at SS / TT / FF | flow SDC 50 ps | 48.0 / 44.6 / 44.9 ps | 47.8 / 43.9 / 42.7 ps |
| global routing before detailed routing | no overflow | **6 edges** | **6 edges** |
| router and sign-off DRC | none | 0 | 0 |
| read latency / burst interval | 8 / 4 core cycles | 8 / 4.00 | 8 / 4.00 |
| spare cells | at most 1% of cell area, a group within about 50 um | none | 31 groups, 279 cells, 0.21%, 43.3 um |
| outline, pins, pin order | release 1.3's | | frozen check 4 of 4 |

The own figures come from `make own-checks` on the layout of run 035 (the same in the clean rebuild of run 036) (hold buffers and SLVT from
`make check-layout-figures`, skew, slew and window from `make clock-checks`, overflow from the flow's
last global route). The SRAM macros have typical timing views only, so power and the paths through
them are estimates, and the kit's extraction rules hold one corner.

Known limits, besides the open items above:

- The hold-buffer share counts cells named `hold*` and delay cells off the clock network; a plain
  buffer added for hold under another name would be missed.
- One control mutant survives: the serial compare of the fourth stall-table entry, which a host that
  pauses two cycles after `stall_req` never fills (runs/003, doc/verification.rst).
- Revision 02's bench checks a counter load in the cycle of an event exactly only at 0xFFFFFFFF and
  walks only counter 12 bit by bit (doc/verification.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them; `rtl/models/` has the simulation models of the macros and of the two kit cells the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the link protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) and a flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks of each stage |
| `scripts/`, `checks/`, `tests/` | own checks: floorplan and scan targets, scan shift, reset-X, scan-enable proof, route checks, clock window, port skew and clock slew, layout figures and spare cells, power by part; hand-written mutants in `tests/cases/mutants/`; the rebuild of release 1.3 (`checks/releases.mk`) |
| `signoff/` | sign-off configuration of the release and its four-way power variant, their shared settings, the locked limits, release 1.3's outline and pins (`release_1.3_pins.def`, cut by `scripts/cut_pins_def.py`) and the pending list |
| `doc/` | plan (the specification), interface, design review, verification, integration notes, offset table (generated) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Use

The project needs the machine's EDA installation: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, KLayout, the four programs listed in `tools/README.rst`, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

    make ci        # the test command: lock, design, bench, coverage and mutants, hand-written
                   # mutants, the flow through detailed routing and the ECO round, early sign-off,
                   # floorplan check, route checks, scan shift, and the ECO netlist proved equal
                   # to the RTL
    make eco       # synthesis to GDS and the ECO round (build/flow)
    make own-checks  # the own checks on that layout
    make model     # protocol models, outside CI
    make views     # hand-off views from the layout after the ECO round (build/views), each read
                   # back, and the abstract held to release 1.3's size and pins
    make signoff   # clean rebuild to GDS, the sign-off command, every own check and the views
                   # (about 32 minutes, runs 033 and 036)
    make release-1.3 # release 1.3 and its base 1.2 rebuilt and signed off from a clean clone of
                   # 566bcb6 in build/release_1.3 (about 50 minutes, outside CI)

    signoff run signoff/carmel_lmm-fourways.toml --only power --out build/signoff/fourways
                   # power with every way filled, an own figure (not a target)

`make views` and `make own-checks` read the layout after the ECO round, so `make eco` comes first on
an empty build.

`make ci` (through `.ci/run`) was seen to pass on a clean clone of commit 21022ea with an empty HOME
in 21 min 36 s with exit code 0, beside the whole sign-off run 035 (hand-written mutants 17 of 17,
floorplan check 21 passed and 1 pending, route checks 24 of 24, scan shift 16 of 16, the ECO netlist
proved equal to the RTL). Its clean rebuild gave the same DEF byte for byte as the layout of run 035.
The commits after 21022ea change documents and records only.

`build/` is where every result goes; it can be a link to a cache folder.
