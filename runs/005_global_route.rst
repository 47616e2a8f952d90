Run 005: global route to 105 overflowed edges
=============================================

Global route after the tree, on the tree of commit bc97a0f with the flow files of this change. We
read the congestion report at each step and mapped it over the macro outlines.

The first route overflowed by 113,758, two thirds of it on M6 over the centre column pair and in
the foot of the centre channel. Over the SRAMs only M5 to M7 are open, and M6 is the only
horizontal layer there. Each change below came from the map of the run before it.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - where
   * - platform settings (25% reserve on every layer, density 68%)
     - 113,758
     - M6 over the centre pair, centre channel
   * - reserve 10% on M5 to M7
     - 21,115
     - centre channel foot, M6 east of it
   * - placement density 45% (cells fill 30% of the free rows)
     - 3,959
     - centre channel, its top mouth, bottom strip
   * - no reserve on M6
     - 820
     - M2 to M4 in the channel
   * - reserve 15% on M2 to M4
     - 491
     - strip below the macros (y 0 to 2 um)
   * - strip closed on M2 to M4
     - 2,294
     - moved into the centre channel, vertical
   * - reserve 10% on M2 to M4
     - 1,457
     - centre channel, y 10 to 40 um
   * - channels 24 um wide, in place of 20
     - 310
     - centre channel foot and top mouth
   * - no reserve on M5 and M7
     - 256
     - M2 to M4
   * - reserve 5% on M2 to M4
     - 105
     - M3 and M4, one track over on each edge

Last report::

    M6             2155226        873487           40.53%             1 /  0 /  3
    Total         12482659       3463197           27.74%             3 /  1 / 105

The last two reserves leave global routing no margin at all, and the 24 um channels depart from
the plan's 20 um. Run 006 shows that detailed routing cannot use that capacity.
