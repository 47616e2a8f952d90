Run 042: revision 04 on release 2.0's flow, window and area missed
==================================================================

Revision 04 (the seven repairs, ID 0x4C4D4D04) was laid out by ``make eco`` with the flow of
release 2.0 unchanged (commit 00b5ff2 for the RTL, 54 minutes with 8 threads, against 23 minutes for
revision 03 on the same machine earlier in the day). Synthesis gave 78,766 cells, 19,170 of them
registers, against 72,607 for revision 03.

The layout routed with no router violation, and the sign-off command's timing passed
(``--only slack,electrical``): setup +0.9 ps at SS (data macro 12's write data from
``macro_write_data[191]``, through two delay cells for the macro's 50 ps hold and the bus fanout
buffer), hold +7.1 ps at FF. Two of the project's targets missed::

    clock window at SS: FAIL, 4182 of 18540 pins outside or too near the edges
    latest 424.2 ps at u_data_path.way_in_use[6]$_SDFF_PP0_/CLK, -44.2 ps inside the edge
    figures: die_area_um2=93071 core_area_um2=90539 cell_area_um2=14004

The late pins were spread over the whole tree (sector state 1,432, bank tracker 1,370, data path
569, fill and evict 502), with a median late arrival of 388.1 ps. The tree step's own report showed
the cause before any padding: the tree from the ``ck_core`` mux reached its sinks at 295.9 to 326.5
ps against 269.0 to 300.6 ps for revision 03, and 511 leaves were already past their target after
the first padding, against 5. The gated trees of the wide data registers, which the mux's tree is
balanced against, had grown a fifth level (read mux 140.4 to 162.5 ps, read serializer's beat
registers 117.3 to 150.7 ps), with their sinks spread over 176 um of the data path.

Trials of the tree step alone on this placement (``make cts`` in copies of the build, 4 threads):

.. list-table::
   :header-rows: 1

   * - tree settings
     - mux tree at the tree step (ps)
     - leaves past target after the first padding
   * - release 2.0's (100 um buffers, clusters unbounded)
     - 295.9 to 326.5
     - 511
   * - gates copied (``-clone_clock_gates``)
     - to 326.5
     - not run
   * - gated clusters at most 50 um
     - to 318.2
     - not run
   * - gated trees with 150 um buffers
     - to 321.0
     - not run
   * - gated and mux-tree clusters at most 50 um
     - 300.8 to 325.8
     - not run
   * - gated clusters at most 40 um and 16 sinks
     - 281.4 to 320.9
     - 474
   * - gated clusters at most 30 um
     - 287.9 to 324.4
     - 384
   * - the same, non-default rules on the whole mux tree
     - 287.9 to 324.4
     - not run
   * - the same, BUFx24 added to the tree cells
     - 302.7 to 336.5
     - not run
   * - the same, gated and mux trees with 150 um buffers
     - 287.0 to 321.1
     - not run
   * - gated clusters at most 30 um, mux tree with 150 um buffers
     - 274.9 to 308.8
     - 57
   * - the same with 200 um buffers on the mux tree
     - 274.9 to 308.8
     - not run

The last settings bring the tree step back to revision 03's figures and are kept (flow/cts.mk,
CLOCK_ROOT_BUFFER_DISTANCE and CLOCK_GATED_CLUSTER_DIAMETER).

The cell area grew by 840 um2 over release 2.0's 13,164.5 um2: 258 registers of the own-way
repairs (descriptor indices, ways in use, row events), 318 of the read forwarding (a 256-bit forward
register with its byte mask and tags) and 24 of the link and tracker repairs, with their logic. On
this layout, ``repair_timing -recover_power 100`` with the clock network held took the area from
13,991 to 13,780 um2 (setup margin 20 ps) or 13,793 um2 (10 ps), with the worst setup slack by the
flow's extraction at 15.8 ps and 10.9 ps. The ECO round's first pass now does this with the 20 ps
margin (ECO_RECOVER_MARGIN). Not checked on this layout: hold after the sizing, and the routing of
the resized cells' nets.
