Run 023: release run on the layout of c6fdb1a
=============================================

``signoff run signoff/carmel_lmm.toml --release`` in the project's checkout on the layout of
c6fdb1a (run 021), which run 022 rebuilt unchanged from a clean clone of commit 1789bd8 (the record
check found its 17 figures equal there and here), 35 min 3 s::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed   (95,032 markers in the 15 rules stock blocks break too)
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command's release bars are met. ``make signoff`` passed on commit 1789bd8 with every own check
and the views (run 022), so this layout is signed off by the project's rule, and release 1.2 is
declared from it (README). It supersedes release 1.1 (feceeab, runs 017 to 019): setup at func SS
rises from +30.2 to +64.0 ps, FF hold from +11.1 to +12.3 ps, the hold-buffer share falls from
6.94% to 6.71%, and the global-route overflow before detailed routing from 29 to 6 edges.

One item of the closure work stays open in signoff/pending, outside make signoff:

.. list-table::
   :header-rows: 1

   * - open item
     - best figure on a signed-off layout
     - what limits it
   * - global-route overflow before detailed routing
     - 6 edges over the reserved capacity, each one track over; detailed routing ends with no
       violation
     - the edges stand at the pin edges of the double macro column between the centre and east
       channels, near its lowest joint, where east-west wires have only M6 and the joint corridor;
       wider joints (4 edges, run 021 trial A3) broke the insertion window and the clock slew

The views for integration come from ``make views`` on this layout (run 022): GDS, LEF, both
netlists, SPEF, the SDC of each mode and the SS and FF timing models, each read back.
