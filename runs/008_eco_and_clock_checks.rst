Run 008: ECO round, clock checks and sign-off timing
====================================================

The routed layout of run 007, then the flow files of this change (the same scratch copy of the
tree of commit bc97a0f with ``build/flow/read_channel.patch``). Three layouts of it were judged in
turn, each with the own checks and ``signoff run --only slack`` (and once ``clocks``).

**ECO round.** ``flow/eco.tcl`` repairs the routed database on extracted wires, routes the changed
nets again and hands the result to the stock final step as its own flow variant. The first
versions did harm, each for a reason we could read:

- Setup repair without limits resized 9,822 cells for 13 failing ends, and SS setup fell from
  +35 to -146 ps. It now changes only cells of failing paths.
- Slew repair buffered the reset wire from ``rst_core_n`` anew, 20 buffers long, and broke its
  800 ps bound (-202 ps). It is left out.
- One extraction annotated the slow corner alone, so the round saw FF hold met where the final
  extraction found -12.4 ps. Each corner now reads the SPEF on its own, and a second round runs
  on freshly extracted wires.
- The clock network is held (2,357 nets), so the scheduled offsets stay.

Before and after the ECO round, func mode, one corner a session, the flow's own extraction::

    before:  SS setup +35.1  hold +16.4 | FF setup +183.8  hold -18.3 (tns -0.32 ns)
    after:   SS setup +34.9  hold +24.0 | FF setup +183.8  hold  +6.1

**Sign-off timing.** ``signoff run --only slack`` on that layout passed func, but failed shift
hold at the crossings between clock domains (worst -39 ps at FF, 210 ends). The flow's SDC had cut
ck_scan from every D pin, while sign-off times D in shift. Letting the flow pad them passed all 42
slack items, but took hold buffers to 10.2% of cell area. The shift SDC now cuts the paths into D
of the scan flops with a written reason (SE is held high in shift, and the timer does not apply
the cells' own SE condition to a constant), and the flow keeps its cut.

On the last layout, with the shift cut in place and the round's hold margin raised from 5 to
10 ps (sign-off's extraction read FF hold up to 10 ps worse than ours), ``--only slack`` gave::

    FAIL  slack        41 of 42 items passed, 228 s
        fail hold/func/FF: -0.00079 ns (at least 0), u_row_directory.select_victim[0]$_DFF_P_/QN
          to u_sector_state.g_bank[12].g_way[0].u_row.valid[61]$_SDFF_PP0_/D; 1 of 42044 endpoints miss
    figures: period_ns=0.8333 setup_slack_ns=0.011253 hold_slack_ns=-0.00079

**Clock checks** on the last layout, from ``make clock-checks``::

    clock window at SS: FAIL, 9497 of 17942 pins outside (early 251.8 ps to late 569.5 ps)
    port register skew at SS: PASS, 43.5 ps    at FF: PASS, 36.3 ps
    offset table: 34 rows

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 layout
     - last layout
   * - SS setup / hold (ps), own timing
     - +34.9 / +24.0 (after ECO)
     - +1.3 / +29.4
   * - sign-off slack, setup / hold (ps)
     - all func items met, shift hold -39 at FF
     - +11.3 / -0.8 (one end, func FF)
   * - FF hold (ps)
     - +6.1 (after ECO)
     - +5.2
   * - pins outside 300 to 380 ps at SS
     - 13,002 of 17,942
     - 9,497
   * - port-register skew SS / FF (ps)
     - 53.3 / 45.6
     - 43.5 / 36.3
   * - hold buffers, share of cell area
     - 6.3%
     - 8.35%
   * - SLVT share
     - 9.4%
     - 6.0%

Failed or unchecked:

- The insertion window is missed by about 9,500 pins. The tree builder spreads the registers over
  about 200 ps, and the scheduled offsets of 20 ps sit inside that spread. A move of branches
  along the trunk (a script tried here) made the tails worse and was dropped.
- Sign-off's own clock check, run once, failed port skew (70 ps against its 5% of the period,
  41.7 ps) and clock-pin slew at TT (80 ps at 678 pins against 60). The last layout has a 50 ps
  clock slew aim in the flow SDC and a stronger launch buffer; the clock check has not been run on
  it (it took 27 minutes).
- Hold buffers came out at 6.3%, 8.6%, 10.2% and 8.3% of cell area over four layouts of the same
  RTL; the tree differs each time.
