Run 030: whole sign-off of the release 2.0 layout
==================================================

The layout of the flow of commit c19d237 (release 1.3's die, core and pins, SRAM clock gates, scan
order by clock leaf, spare cells) was signed off with ``signoff run signoff/carmel_lmm.toml
--record``, which wrote its row into runs/signoff.csv. A first start stopped when the disk filled and
was run again on the same files (the DEF, GDS, database and parasitics were checked equal to the
ECO round's output first)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 028)
     - release 2.0 (run 030)
   * - power_mw at SS (goal at most 110)
     - 157.07
     - 89.33
   * - cell_area_um2 (goal at most 13,800)
     - 14,194
     - 13,159
   * - setup at SS / hold at FF, func (ps)
     - +64.0 / +12.3
     - +59.0 / +8.0
   * - setup at SS, shift (ps)
     - +5,469.8
     - +667.8
   * - IR drop, worst rail
     - 2.51%
     - 1.10%
   * - router violations
     - 0
     - 0

The own checks ran on the same layout (``make own-checks``): scan shift 16 of 16, reset X 6 of 6 on
the RTL, synthesis and layout netlists, scan-enable proof, route checks 24 of 24 (setup +53.6 ps at
func SS, hold +8.2 ps at FF by the flow's extraction), port skew 15.1 ps at SS and 11.1 ps at FF,
clock slew at most 47.8 ps (SS), 42.3 (TT) and 41.8 (FF) in both modes, offset table 41 groups, layout
figures 6 of 6 (hold buffers 1.04%, SLVT 6.68%, spares 0.21% and 43.3 um). The clock window failed::

    MISS u_data_path.g_macro[8].u_data.u_macro/clk    early  299.8 late  355.8 ps
    FAIL: 1 pins outside the window, 1128 more within 5 ps of its edges

The gate of data macro 8 drives its pin alone and has no pad in front, and the ECO round's clock step
only swaps pads that exist, so it found nothing to slow it by 0.2 ps. A run of the ECO round with its
window margin at 2 ps instead of 1 changed nothing. The smallest pad would put the pin at about 317
to 376 ps, inside the window (release 2.0 review, G1), and is the next step, with hold at macro 8's
inputs checked again.

``make views`` read every view back, and the abstract keeps release 1.3's size (333.801 x 278.823 um)
and all 538 signal pins with their shapes. The power parts come from ``scripts/power_breakdown.py``.
With every way filled (``signoff/carmel_lmm-fourways.toml``, the misses run, ``--only power``) the
layout draws 89.02 mW. CI passed on a clean clone of 034f6ac in 26 min 47 s, and its rebuild gave the
same DEF byte for byte.

Not run: ``make signoff`` from a clean checkout, for lack of time in the session (the release run
followed as run 031); release 2.0 is not declared.
