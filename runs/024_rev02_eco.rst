Run 024: revision 02 as an ECO on the routed layout of release 1.2
===================================================================

Revision 02 makes the event counters saturate and sets ID to 0x4C4D4D02 (doc/interface.rst,
Revisions). Release 1.2 had been placed in the chip, so the change was made on its routed database
(the layout after the ECO round of c6fdb1a, rebuilt unchanged from the flow of commit 566bcb6)
without new synthesis or placement of the block. The RTL and bench changes are patches in eco/,
applied to a copy in the build folder (doc/plan.rst, Revision 02).

Budget
------

The first budget, committed with the sign-off configuration in e70ca26 before any layout run, was
176 gates and 192 cells with one hold pad for each of the 16 ends of the change, taken from NAND and
NOR trees over the value bits. The flops give QN only and the platform bars its ``xp`` cells, which
are the only four-input NAND and NOR, so ``eco/layout.tcl`` builds the trees from OR4 and AND4
instead: 12 cells for each counter (168) and 9 for ID, 177 gates. The budget was raised by that one
cell to 193 before the first sign-off run (c4e12a1). Nets: 177 new and 479 that gain a load, 656,
with 1,000 allowed for neighbours that the router moves.

The ECO stage
-------------

``make eco-layout`` on the release database, 47 s of wall time with the final report and GDS.
From its log (own extraction, SS setup and FF hold)::

    rev02 release 1.2: worst setup 49.5 ps, worst hold 15.1 ps
    rev02: 177 cells added
    rev02 placed: worst setup 30.9 ps, worst hold 56.4 ps at the ends of the change
    [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, eco_rev02_id_bit0 by 18.9 um, since no place was free nearer.
    rev02: 656 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    rev02 routed: worst setup 76.4 ps, worst hold 48.8 ps at the ends of the change
    rev02 revision 02: worst setup 50.3 ps, worst hold 15.1 ps

No new cell needed sizing or a delay cell, so no repair ran. The router moved nine nets beyond the
656, all in the counters' own logic beside the new cells (six ``rebuffer*`` nets of the increment
logic, a scan-enable branch of counter 0, a gate of the enable logic and ``u_event_counters._0669_``),
665 in all (a probe, not committed, compared the two DEFs net by net).

Sign-off
--------

``signoff run signoff/carmel_lmm-rev02.toml --record`` in the project's checkout, 36 min 10 s::

    PASS  frozen       6 of 6 items passed   (ports, pins, pin_order, outline, placement, clock_tree: 0 changes)
    PASS  goals        7 of 7 items passed   (cells_added 177 of 193, cells_moved 0, cells_removed 0, nets_rerouted 665 of 1000)
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (30 of 30, 19 of 20 in control logic)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed   (94,546 markers in the 15 rules stock blocks break too)
    SIGNOFF PASS carmel_lmm-rev02: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run with ``--only`` of the layout groups stopped at the frozen check: the command's own layout
program could not read the release ``.odb`` ("incompatible database schema revision 0.139 >
0.129"). The start is the release DEF since.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 1.2 (run 021)
     - revision 02
   * - setup, func SS / TT / FF
     - +64.0 / +197.2 / +240.7 ps
     - +64.0 / +197.2 / +240.7 ps
   * - hold, func SS / TT / FF
     - +31.8 / +21.6 / +12.3 ps
     - +31.8 / +21.6 / +12.3 ps
   * - ends of the change, setup SS / hold FF (own extraction)
     - (no such paths)
     - +76.4 / +48.8 ps
   * - cells placed (own figures)
     - 96,652
     - 96,829
   * - hold buffers (own figures)
     - 6.71% (951.9 of 14,177 um2)
     - 6.71% (951.9 of 14,194 um2)
   * - SLVT share (own figures)
     - 5.48%
     - 5.47%
   * - ck_core port skew SS / TT / FF
     - 5.8 / 6.3 / 7.5 ps
     - 5.8 / 6.3 / 7.5 ps
   * - power at SS
     - 157.1 mW
     - 157.1 mW
   * - static IR drop VSS / VDD
     - 2.51% / 1.45%
     - 2.51% / 1.45%
   * - router and sign-off DRC
     - 0 / 0
     - 0 / 0

Own checks and proofs
---------------------

``make eco-own-checks`` (2 min 1 s) on the revision 02 layout with its RTL copy and synthesis: scan
shift 16 of 16, reset X 6 of 6 on the patched RTL, its synthesis and the layout netlist, scan enable
0 pins unequal, route checks 24 of 24 (own setup +49.5 ps, FF hold +15.1 ps), insertion window 0 of
17,944 pins outside (300.0 to 378.8 ps), port skew 7.2 ps at SS and 9.7 ps at FF, clock slew worst
48.0 / 44.6 / 44.9 ps at SS / TT / FF in both modes, layout figures 4 of 4, offset table 41 groups
(doc/offsets_rev02.rst).

``make eco-equivalence`` proved the layout netlist equal to the patched RTL in 21 s. The same proof
of the release 1.2 netlist against the patched RTL fails (undecided after 685 s with 16 compare points
open, the counter clock gates among them), so the proof sees the change.

The patched bench has 12 runs (18.2 s): ``+test=random +seed=3`` became ``+test=saturation +seed=3``,
which reads ID, loads all 14 counters near the top and replays the same seed-3 traffic (its first
693 commands are unchanged), then after a core reset takes each counter past 0xFFFFFFFF with its own
events, loads it while saturated, loads 0xFFFFFFFE and gives it two events, loads counter 10 at the top
during a stall, in which an event falls every cycle, and walks counter 12 across every count with one
bit low. On the unpatched RTL the patched bench fails three runs (registers, resets, saturation).
``make eco-mutants`` (79 s) catches 11 of 11 hand-written mutants of the new logic, and catches none
with the release 1.2 bench. Coverage 99.7% of lines, 99.1% of branches.

Views
-----

``make eco-views`` (1 min 27 s) writes and reads back the views of revision 02 (96,849 instances,
101,731 SPEF nets) and compares them with release 1.2's: the abstract keeps its size, its 540 pins
and its layers. Of 2,007 timing tables per model, 7 at SS and 4 at FF moved by more than 0.5 ps,
all of ``ck_reg``::

    SS      reg_ack       ck_reg       rising_edge     cell_rise        +10.83
    SS      ck_reg        ck_reg       minimum_period  rise_constraint  +10.64
    FF      reg_ack       ck_reg       rising_edge     cell_rise        +5.45
    SS      reg_rdata[2]  ck_reg       rising_edge     cell_rise        +0.68

The ``reg_ack`` path crosses the register port's reset net, whose capacitance grew from 10.0 to
10.8 fF, and its buffered branch, from 15.6 to 17.6 fF, from coupling to the new wires beside them.

Not checked
-----------

- The load-and-event case below the top is checked within a window of about 196 cycles after the
  load, since the register port is asynchronous; at 0xFFFFFFFF it is exact. Counter 10's 0xFFFFFFFE
  case sees at least two events, not exactly two, because a stall's length cannot be set.
- Only counter 12 is walked bit by bit; the others are checked as they pass 0xFFFFFFFF.
- The hand-written mutants run on a plain Verilator build with the project's cell models, not on the
  sign-off command's build.
- One extraction corner and the typical-only SRAM views stand as for release 1.2.
