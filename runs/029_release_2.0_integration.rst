Run 029: release 2.0 layouts, from the three changes to one layout
====================================================================

Release 2.0 keeps release 1.3's abstract and function and recovers power and area. Three changes
were made side by side on commit 6d1aa20 (main with revision 02 merged), each judged on a full
``make eco`` of its own, and then joined on main. Every layout below is the flow's own run of the
commit named, at the flow's eight threads unless said otherwise; the thread count was seen not to
change the result (the layout of 11a88a2 came out byte for byte the same at 8 and 10 threads).

Changes
-------

- Scan order by clock leaf (32889b8) and hold margins by kind of end (287ffbd, 683457e). On 6d1aa20,
  12,391 of 18,548 scan links carried a pad, but 12,026 of them met hold with none: the tree step
  and global routing padded every end under 10 ps, and a scan link between two flops of one leaf
  has about 9 to 18 ps. Links between leaves (7,803) gave up a median 9 ps to the 5% derate on
  their unshared clock paths (median 66 ps at FF). Chains now walk the tree depth first, so 1,912
  links join two leaves, and scan links are padded only where they miss 8 ps (sign-off reads the
  worst link at most 5.4 ps worse than the flow). Hold buffers fell from 6.56% to 0.99% of cell
  area, cell area from 14,081 to 13,295 um2, with sign-off FF hold at +7.5 ps in both modes.
- Spare cells (cfceab7): 31 groups of nine cells, 28.0 um2, every row point within 43.1 um of a
  group.
- SRAM clock gates (c407360, d91bc23): a gate on each of the 24 SRAM clock pins, enabled by the
  pin's own enable. Power at SS fell from 157.12 to 89.92 mW on that layout, with the macro pins
  inside the window (300.6 to 379.9 ps) and 294 pins within 5 ps of an edge.

Joined layouts
--------------

.. list-table::
   :header-rows: 1

   * - layout
     - window misses (300 to 380 ps)
     - clock slew SS
     - hold buffers
     - last global route
   * - 11a88a2, flow aimed at 305 to 375 ps
     - 263 (latest 396.7 ps)
     - 68.1 ps (fail)
     - 0.89%
     - 12 edges
   * - same, ECO without rehanging branches
     - 377
     - 68.1 ps (fail)
     -
     -
   * - a2585c5, flow aimed at 300 to 380 ps (margin 4)
     - 237 (latest 395.7 ps)
     - 49.1 ps
     - 
     -
   * - same, branches rehung from trunks up to 60 um away
     - 200
     - 56.2 ps (fail)
     -
     -
   * - c19d237, release 1.3's die, core and pins
     - 1 (a data macro pin at 299.8 ps)
     - 47.8 ps
     - 1.04%
     - 6 edges

On the joined layout the late pins stood behind two gated branches (the read-mux and evict-reader
gates) whose trees came out 15 ps late, and the clock step of the ECO round, aimed 5 ps inside the
edges, added copies 70 um from the cell ahead that left a trunk at 68 ps. Aiming at the
specification's window again took the slew back under the limit. The sign-off run of a2585c5 then
failed only its frozen check: sizing the core by utilization gave a die 16 nm wider and 14 nm taller
than release 1.3's on the gated netlist, and the pin placer put 538 pins elsewhere. The floorplan
now takes release 1.3's die and core and places every pin from the cut DEF (c19d237); on that
layout every clock net is under 48 ps and only one data macro pin was 0.2 ps early.

Global routing
--------------

Three attempts at the route-overflow row, each judged at the last global route before detailed
routing:

- Soft blockages of 6 x 12 um at both ends of each double column's lowest joint (004d284): 1 edge on
  the revision 02 netlist, 2 and then 6 on the joined layouts, all at the macro pin edges of the
  double column between the centre and east channels.
- The lowest joint widened from 1.08 to 1.62 um: 3 edges, at the same pin edges (not kept).
- Every M2 to M4 track kept on a strip over each macro's pin edge and halo by a region
  adjustment of 0: 342 edges, since the router took the region's capacity away instead (not kept).

The edges lie where wires reach the data macros' pins on M4, inside the macros' outline, where the
capacity is two or three tracks a gcell. Detailed routing settles them with no violation. The row
stays in signoff/pending.
