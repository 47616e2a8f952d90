# Carmel-LMM

Carmel-LMM is the LPDDR5-4800 device-model core of an emulator speed-bridge chip: one flat block,
`carmel_lmm`, in ASAP7 at 1.2 GHz. It looks to the host's PHY like an x16 LPDDR5 device in bank-group
mode with BL16, caches rows in sixteen 256x256 SRAM macros (four ways of 16 banks), fetches missing
rows from the emulator over a 128-bit link through four two-clock register files, and checks the
host's timing against programmed parameters. Four clocks (`ck_core`, `ck_link`, `ck_reg`, `ck_scan`),
two modes (`func`, `shift`), full scan in 16 chains and clock gating.

![placed layout](doc/layout.png)

## Status

**Not signed off.** This is the trial netlist: the specification, protocol models, RTL, testbench,
constraints and the flow through placement have landed. Clock trees, routing and a whole sign-off run
are the next work. The figures below come from the runs named in the last column; runs/ has their
records.

| target | specification | measured | run |
|---|---|---|---|
| clock, ck_core | 833.3 ps at SS with OCV | see runs/ | |
| read latency at RL 8 | at most 8 core cycles | see bench | |
| burst interval, hit stream | at most 4 core cycles | see bench | |
| cells | about 82,000 | 74,359 synthesized at WAYS 4 | runs/001 |
| SLVT share | at most 25% of cells | 2.2% synthesized | runs/001 |
| hold buffers | under 7% of cell area | not yet measured (no clock tree) | |
| insertion delay, ck_core | 300 to 380 ps | not yet built | |
| port-register skew | 60 ps | not yet built | |
| static IR drop | 3% per rail at SS | not yet measured | |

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
