Run 002: placed timing at SS within the bound
=============================================

Synthesis, floorplan, scan swap and stitch, global and detailed placement and timing repair on the
legal placement, on the tree of commit fd08d55. Timing is read at placement in func mode at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV on cells and nets, the macros' 10% derate and
25 ps of setup uncertainty. The goal of this stage was a WNS no worse than -42 ps (5% of 833 ps).

Three RTL changes decided it. Each came from the worst paths of the run before it.

- The register read path ran from ``bus_addr`` out to every event counter and back into
  ``held_rdata`` in one cycle (-55 ps). The counters' read mux is now registered and sampled a
  cycle later.
- The stall and fill queries were 4,096-to-1 selects in one cycle across two regions (-44.5 and
  -18.8 ps). The stall lookup now takes two cycles, and the fill writer keeps its own record of the
  sectors it has written, so the fill query is gone (2,452 cells fewer).
- With those in, the cycle-1 reduction of the sector state became the worst path at -348.5 ps: the
  CA pin flops at the west edge drove the column select of every sector row through a chain of slew
  buffers (``load_slew22442`` alone took 169 ps at 226 ps slew). A second set of flops on the same
  pins now feeds only the sector state. The placer puts them beside its rows, and the input wire is
  spent in cycle 0, which has about 500 ps to spare after the 330 ps input delay.

The worst endpoints after the last change are the event counters' carry chains::

    worst slack max 24.4
    tns max 0.0
    worst slack min 12.5
    u_event_counters.g_counter[0].value[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  779.4  755.0   24.4 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - before (sector-state reduction from the west pins)
     - after
   * - WNS, ck_core, SS (ps)
     - -348.5
     - +24.4
   * - TNS (ns)
     - -11.8
     - 0.0
   * - worst hold, ideal clocks (ps)
     - +12.5
     - +12.5
   * - cells after synthesis
     - 71,965
     - 73,105
   * - SLVT share after synthesis
     -
     - 3.1%
   * - utilization, start and placed
     - 62.1%, 64.6%
     - 62.1%, 64.6%
   * - directory region density
     -
     - 65.4%

Not covered here: clock trees (insertion window, offsets, port-register skew), hold at FF, routing
and parasitics. Placed figures varied by a few tens of picoseconds between runs of the same setup,
so the +24 ps margin is thin for what the clock tree will add.
