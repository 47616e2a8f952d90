Run 006: detailed route stopped on M6 shorts
============================================

Detailed route of run 005's global route (105 overflowed edges, ``-allow_congestion``), on the tree
of commit bc97a0f with the flow files of this change. Eight threads.

The router did not converge, and we stopped it after the ninth iteration::

    Number of violations = 165558      (iteration 1)
    Number of violations = 75125       (iteration 7)
    Number of violations = 67065       (iteration 9)
    Short     M2 592   M3 1219   M4 476   M5 2437   M6 47410   M7 3178

The shorts sit on M6 over the centre column pair. We counted, on the placed layout, the nets whose
pins lie on both sides of a column and all below the directory region, so that they must cross it
on M6: 2,037 at the east column of the centre pair and 1,012 at the west one. M6 has about 2,300
tracks there after the supply straps. Of the 2,037, 652 are the side macros' raw 256-bit read data
and 363 are read-mux nets.

Cause: ``lmm_read_mux`` computes the three channel AND-ORs and the final OR in one module, and
synthesis builds each bit's 16-input OR as one tree across all three column pairs. The placer
cannot then keep a side pair's AND-OR in its channel, and six macros' read data go to the centre
in place of one 256-bit partial. The change asked for is one module instance per channel for the
AND-OR, so that synthesis keeps the partials; it is an RTL change and is listed for the RTL owner.

.. list-table::
   :header-rows: 1

   * - figure
     - after iteration 1
     - after iteration 9 (stopped)
   * - router violations
     - 165,558
     - 67,065
   * - M6 shorts
     - 89,824
     - 47,410

Not run: fill, GDS, final report and sign-off. The routed database does not exist.
