Run 009: first whole sign-off runs on the routed layout
========================================================

The flow of commit 58b5ec9 on the RTL of commit 3600ddb (read-mux channels), routed to GDS with
the ECO round, then ``signoff run`` whole. The layout is the same as run 008's, since the flow is
deterministic: the own clock checks gave the same figures to 0.1 ps.

**Sign-off run 1.** Seven checks could not read the layout netlist. Each SRAM clock buffer of the
tree had the same name as its net, which Verilog cannot hold, so the netlist reader stopped in
rtl, structure, crossings, equiv, power, ir and gatesim, and the 24 nets lost their parasitics.
Besides that::

    FAIL  electrical   slew/func/SS: load_slew36074/A 0.3326 ns (at most 0.32)
                       port_buffers: ck_core, ck_link, ck_reg meet logic with no buffer
    FAIL  slack        hold/func/FF: -0.00079 ns, 1 of 42044 endpoints
    FAIL  clocks       port_skew/func/SS/ck_core 42.5 ps (at most 41.7); slew/func/TT 82.7 ps, 343 pins
    PASS  lvs drc routing macros grid placement corners sdc exceptions constrained goals

The fixes, each from one of these lines:

- The SRAM clock buffers take a name of their own (``*_buffer``).
- Each functional clock port drives a BUFx16f before its mux, kept through buffer removal.
- Repair keeps nets 15% inside the slew limit. The slow net was the scan enable's, 160 um long.
- The ECO round keeps 15 ps of hold margin in place of 10, since sign-off read FF hold 11 ps worse
  than the flow's own extraction.
- The flow SDC times the functional ports against ck_scan as the shift SDC does. The own route
  checks had found shift hold at FF 15 ps short at the link FIFO macro's ``ren_in`` from
  ``lnk_tx_ready``, which the flow never timed.
- The configuration lists the clock crossings (Gray pointers and handshake levels as
  synchronizers, the register request, read data and descriptor words as qualified data, the raw
  resets) and the two address bits that the register port ignores.

**Sign-off run 2**, on the layout of commit 02d84f1::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed       ir_drop_pct 2.51
    PASS  power        5 of 5 items passed       power_mw 159.2 (139.7 in the macros)
    PASS  gatesim equiv rtl parasitics lvs drc routing ...
    FAIL  structure    unread_input: reg_addr[0], reg_addr[1]
    FAIL  crossings    225 crossings with no [[crossing]] entry
    FAIL  electrical   port_buffers: the port buffers had been removed before placement repair
    FAIL  clocks       port_skew ck_core 67.1 ps at SS; slew/func/TT 74.3 ps, 93 pins
    SIGNOFF FAIL carmel_lmm (not signed off): 24 passed; failed: structure, crossings, clocks, electrical, record

With the configuration entries, ``--only crossings,structure`` passed both, and with the buffers kept
``--only electrical`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - checks passed / failed (errors included)
     - 17 / 12
     - 24 / 5
   * - setup / hold slack, worst (ps)
     - +11.3 / -0.8
     - +31.9 / +10.9
   * - clock slew at TT, pins over 60 ps
     - 343 (82.7 ps)
     - 93 (74.3 ps)
   * - ck_core port skew at SS (ps)
     - 42.5
     - 67.1
   * - cell area (um2)
     - 14,652
     - 14,418

Not met here: the clock checks (run 010), and the record check, which needs one run with
``--record`` on the layout to be signed off. The tree of run 2 came out 45 ps later than run 1's
on almost the same placement, which the window check showed at 16,409 of 17,942 pins outside.
