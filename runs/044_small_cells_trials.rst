Run 044: cells under x1 drive for the area goal, window missed
==============================================================

Release 3.0 (run 043) misses the cell area goal by 262 um2 (14,062 against 13,800). Synthesis and
repair had been kept from every cell under x1 drive (the platform's list, ``*xp*`` and ``*x1p*``),
and most complex gates of the library exist only in those sizes. This run frees them and lays the
design out again. Every layout below was made on one machine with the flow's own thread count pinned
(4 or 8), and ``make eco`` at commit a21aa2f on the same machine gave run 043's DEF byte for byte (md5
05c1a47a26eaf70e39fca7129e0f7bde, 4 threads), so the figures of run 043 serve as the reference.

Synthesis
---------

With the small cells free (delay cells still barred), synthesis of revision 04 gave::

    cells 78,766 -> 78,477, registers 19,170 -> 19,170
    standard-cell area 11,234 -> 10,070 um2 (macros excluded)

The largest moves were OA21x2 (8,580 cells, 876 um2) and AO32x1 (4,817, 562 um2) into OAI22xp33
and AOI21xp33, and XOR2x2 and XNOR2x2 into their xp5 twins. INVxp33 replaced INVx1 at the same
area. Synthesis does not buffer, so single small cells drove up to 128 loads and its slack estimate
fell from -242 to -1,144 ps; the layout's repair buffers these nets.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - placement slack
     - late ck_core pins at the tree step / after global routing
     - cell area (um2)
     - result at SS after the ECO round
   * - run 043 (reference, rebuilt)
     - -3.0 ps
     - 18 / 407
     - 14,062
     - 0 outside the window, clock slew at most 49.2 ps
   * - small cells in synthesis and repair
     - -245.6 ps (repair taken back)
     - 719 / not read
     - 12,664
     - 837 outside (all late), setup +3.1 ps, shift clock slew 83.0 ps on 4 pins
   * - the same, buffers kept by the repair at placement
     - +30.7 ps
     - 15 / 485
     - 12,856
     - 649 outside, 3 pins at 59.0 ps, setup +41.8 ps, hold buffers 3.42%
   * - the same, trunk reach of the clock step 40 um
     - +30.7 ps
     - 15 / 485
     - 12,949
     - 52 outside, 6 clock nets over 48 ps (worst 72.7)
   * - delay cells barred again
     - +31.4 ps
     - 14,579 / 15,117
     - not reached
     - stopped: the whole tree about 25 ps late at the tree step
   * - the same, repair keeps buffers after the tree too
     - +34.7 ps
     - 364 / 517
     - 12,927
     - 138 outside, 2 pins at 67.9 ps, port skew 6.1 / 5.3 ps
   * - the same, tree aimed 10 ps inside the high edge
     - +34.7 ps
     - 379 / not read
     - 12,965
     - 374 outside after the first clock step, 5 nets over 48 ps (run stopped there)
   * - the same as two rows up, trunk reach 40 um
     - +34.7 ps
     - 364 / 517
     - 12,948
     - 68 outside after the first clock step, 127 at the end, 4 clock nets over 48 ps (worst 64.8)
   * - the same as three rows up, with a feed buffer from a trunk up to 100 um away for a branch
       that has no early trunk within 20 um (a trial change of the clock step, not kept)
     - +34.7 ps
     - 364 / 517
     - 12,937
     - 214 outside after the first clock step, 6 clock nets over 48 ps (run stopped there)

The first layout's repair at placement was taken back whole::

    [INFO RSZ-9930] The repair is taken back (WNS -495.580, TNS -856124.7, area -0.6%): timed in
    full, it ended worse than it began.

Its own estimate had reached -73 ps after removing 4,423 buffers, so the tree was built on paths
300 ps short and the repair after the tree changed 30,811 cells. With buffer removal left out at
placement (``-skip_buffer_removal``) the placement met timing with 31 ps to spare.

Cause of the window misses
--------------------------

Every layout with the small cells ends with pins past the high edge, and they are the registers
behind the clock gates of the wide data registers: the read mux (256), the macro port's forward
register (301), the evict reader's hold register, the write assembly and the fill writer. The clock
step of the ECO round finds no trunk within reach that is early enough for these gates::

    clock eco: u_data_path.u_read_mux.u_read_gate.u_icg (latest 386.6 ps) has no trunk within 20 um
    that reaches it by 214.1 ps

Read on the extracted layouts at SS (late arrival, ps):

.. list-table::
   :header-rows: 1

   * - clock gate
     - run 043: gate input / its registers
     - small cells, buffers kept: gate input / its registers
   * - read mux
     - 216.7 / 364.0 to 373.9
     - 269.6 / 381.8 to 403.1
   * - evict reader hold
     - 249.4 / 369.9 to 378.1
     - 262.8 / 378.3 to 387.2
   * - macro port forward
     - 244.8 / 362.5 to 373.8
     - 258.0 / 371.7 to 385.7
   * - fill writer low half
     - 248.5 / 365.4 to 373.1
     - 234.8 / 361.1 to 376.4

The branches behind these gates take 110 to 160 ps, so each gate must be fed 215 to 250 ps into the
tree. Where the tree from the clock mux reaches a gate later, nothing after the tree step can take
that back. With the small cells the gated trees of the read mux and serializer took one or two
levels more (5 and 6 against 4), and the tree from the mux 13 levels against 12; which gate comes
late changed from layout to layout with small changes of settings. The density of cells and pins in
the east data channel was the same as in run 043 (12,727 against 12,974 pins in 30 x 70 um), so
routing congestion is not the cause. Hanging the late gates from trunks up to 40 um away brought
them earlier but left clock nets at 67 to 73 ps of slew.

Outcome
-------

None of the layouts meets the window and the clock slew target, so main keeps run 043's flow and
layout, and the area goal stays open. The small cells save about 1,200 um2 (12,856 to 12,965 um2
against 14,062), which would meet the goal with 840 um2 to spare. Meeting the window with them needs
the wide data registers' clock gates fed early by construction at the tree step, for example from an
early trunk level for every gate whose branch is deeper than three levels, or gates split by sink
cluster so that each feeds a shallow branch. Neither was tried. Feeds added late, in the ECO round's
clock step, moved the misses around without ending them: each pass set other leaves outside, and the
clock nets went over their slew.

Not run on these layouts: the sign-off command's checks beyond the flow's own timing, the equivalence
proof and the views.
