Run 007: read-mux channels kept apart, routed to GDS
====================================================

The tree of commit bc97a0f with ``build/flow/read_channel.patch`` applied to a copy of ``rtl/``
(one ``lmm_read_channel`` instance per column pair for the AND-OR, the final OR and the read
register left in ``lmm_read_mux``), and the flow files of this change. The patch tests the cause
found in run 006 and is for the RTL owner to take or not; ``rtl/`` itself is unchanged.

With the partials kept per channel, global routing needs no zero reserves any more. With 15% on
M2 to M4 and 10% on M5 to M7::

    M6             1892553        642301           33.94%             1 /  0 /  6
    Total         10877661       2607179           23.97%             2 /  0 /  8

Three more faults came out of the routed layout and were fixed in the flow:

- Neighbouring column pairs abutted, and the router marked spacing against the macros' M1 to M4
  obstructions along the common edge (22 markers). The pairs now stand 1.08 um apart.
- The strip closed under the macros (run 005) reached the channels' corners and left 8 markers at
  y = 2.16 um, two of them shorts, which stopped extraction (RCX-0577). The strip now stops 1 um
  inside each macro's sides.
- At 20 um the channels overflowed on 81 edges against 8 at 24 um, so the channels stay at 24 um,
  wider than the plan's 20.

Routed, extracted by the flow, timed in func mode one corner a session (before the ECO round)::

    SS  worst slack max 35.1   tns 0.0   worst slack min 16.4
    FF  worst slack max 183.8  tns 0.0   worst slack min -18.3  tns min -0.32 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (mixed OR trees)
     - this run
   * - global route overflow
     - 105 (no reserve on M5 to M7)
     - 30 to 37 (10 to 15% reserves)
   * - router violations
     - 67,065 after 9 iterations, stopped
     - 0
   * - GR usage, M6 / total
     - 40.5% / 27.7%
     - 33.9% / 24.0%
   * - hold buffers, share of cell area
     - 8.6%
     - 6.3%
   * - SLVT share of cells
     - 13.5%
     - 9.4%

Not met: the insertion window (run 008). Not run: DRC and LVS decks, IR drop, power, the
signoff checks other than slack and clocks.
