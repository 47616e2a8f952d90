# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![placed layout](doc/layout.png)

## Status

**Not signed off.** The trial netlist has landed: specification, protocol models, RTL, testbench,
constraints, and the flow through placement at full size (16 data macros, 4 link macros, WAYS 4).
Every bench run passes, and the placed design meets 833 ps at SS with ideal clocks. Clock trees,
routing, GDS and a whole sign-off run are not done yet; the clock-tree and routing stages of the
flow are in first form only. Figures come from the runs named in the last column (records in
runs/), on the commits those records name.

| target | specification | measured | run |
|---|---|---|---|
| ck_core at SS, placed, ideal clocks | WNS no worse than -42 ps at placement; 0 at sign-off | +24.4 ps, TNS 0 | runs/002 |
| read latency at RL 8 | at most 8 core cycles | 8 | bench workload |
| burst interval, hit stream | at most 4 core cycles | 4.00 | bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% mutants | 12 of 12 runs; 99.7% lines, 99.1% branches; 30 of 30 and 19 of 20 | runs/003 |
| cells | about 82,000 | 73,105 after synthesis | runs/002 |
| SLVT share | at most 25% of cells | 3.1% after synthesis | runs/002 |
| utilization | 62% at the start, 1.2:1 | 62.1%, 1.201:1; 64.6% placed | runs/002 |
| scan | 16 chains, one clock domain each | 14 core, 1 link, 1 reg; shift simulation passes on every chain | make check-scan-shift |
| equivalence, last netlist against RTL | proved | placed netlist with scan proved equal | make equivalence-layout |
| hold buffers | under 7% of cell area | not measured yet (no clock tree) | |
| ck_core insertion delay | 300 to 380 ps at every flop and macro pin | not built yet | |
| port-register skew | 60 ps | not built yet | |
| static IR drop | 3% per rail at SS | not measured yet | |

The design is flat, so the sign-off command's own timing is its flat timing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them; `rtl/models/` has the simulation models of the macros and of the two kit cells the RTL instantiates |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the link protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) and a flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks of each stage |
| `scripts/`, `checks/`, `tests/` | own checks: floorplan and scan targets, scan shift, reset-X, layout figures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan (the specification), interface, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Use

The project needs the machine's EDA installation: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, KLayout, the four programs listed in `tools/README.rst`, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

    make ci        # the test command: lock, design and bench checks, flow, early sign-off, own checks
    make place     # synthesis, floorplan, scan, placement (build/flow)
    make model     # protocol models, outside CI
    make signoff   # clean rebuild to GDS, the sign-off command and the own checks

`build/` is where every result goes; it can be a link to a cache folder.
