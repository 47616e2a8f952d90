Run 026: release run of revision 02
===================================

``signoff run signoff/carmel_lmm-rev02.toml --release`` in the project's checkout on the revision 02
layout (flow of commit 566bcb6, run 024), which run 025 rebuilt byte for byte from a clean clone,
35 min 17 s::

    PASS  lock         1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed   (94,546 markers in the 15 rules stock blocks break too)
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm-rev02: 30 passed; not applicable: antenna, rebuilt, levels, faults

The command's release bars are met, and ``make signoff-rev02`` passed on commit 566bcb6 with every
own check, the equivalence proof and the views (run 025), so revision 02 is signed off by the
project's rule, and release 1.3 is declared from it (README). It stands on release 1.2 (runs 021 to
023), which ``make signoff`` still rebuilds (run 027).

Frozen figures, from the command's frozen check and goals:

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - revision 02
   * - cells added
     - at most 193
     - 177
   * - cells resized
     - (no goal)
     - 0
   * - cells moved, cells removed
     - 0
     - 0
   * - nets rerouted
     - at most 1,000
     - 665
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes each

Timing before and after, from the sign-off command (release 1.2 in run 021, revision 02 here):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - revision 02
   * - setup, func SS / FF
     - +64.0 / +240.7 ps
     - +64.0 / +240.7 ps
   * - hold, func SS / FF
     - +31.8 / +12.3 ps
     - +31.8 / +12.3 ps
   * - setup, shift SS / FF
     - +5,472.5 / +5,688.7 ps
     - +5,469.8 / +5,688.7 ps (the path from ``lnk_tx_ready`` 2.7 ps slower at SS)
   * - ends of the change, setup SS / hold FF (own extraction)
     - (no such paths)
     - +76.4 / +48.8 ps
   * - hold buffers (own figures)
     - 6.71%
     - 6.71%

Not checked, or open:

- Global routing of release 1.2 ends with 6 edges over the reserved capacity, which stays open in
  signoff/pending. The ECO may move no cell, so it could not change this.
- The timing views of the SRAMs are typical only, and the kit's extraction rules hold one corner, as
  for release 1.2.
- The bench's weaknesses for the change are listed in doc/verification.rst (Revision 02): the load
  cycle below the top is known only within a window, counter 10's two-event case sees at least two,
  and only counter 12 is walked bit by bit.
- The hand-written mutants run on a plain Verilator build, not on the sign-off command's.
