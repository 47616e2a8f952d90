Integration notes
=================

``carmel_lmm`` is one flat hard block. The chip carries four of them, one per x16 channel. These
notes give what the chip needs to place and connect a copy. The hand-off views (GDS, LEF, Liberty at
each corner, netlist, SPEF and SDC) are built by the flow from the routed database; until the block is
routed, only the netlist and SDC exist.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - west
     - ``ck_core``, ``rst_core_n``, ``phy_*`` (155 pins)
   * - east
     - ``ck_link``, ``rst_link_n``, ``lnk_*`` (262 pins)
   * - north
     - ``ck_reg``, ``rst_reg_n``, ``reg_*``, ``stall_req``, ``ck_scan``, ``scan_*`` (121 pins)

Signal pins sit on M4 (west and east edges) and M5 (north edge). The supplies are the M7 straps,
which the chip's grid joins from above.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers, so the chip must balance
its own launch and capture registers to that arrival, not to the clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``phy_cs``, ``phy_ca``, ``phy_wr_*``
     - ``ck_core``
     - input arrives 330 ps after the edge
   * - ``phy_rd_*``
     - ``ck_core``
     - output leaves 375 ps before the edge
   * - ``stall_req``
     - ``ck_core``
     - output leaves 450 ps before the edge
   * - ``lnk_*``
     - ``ck_link``
     - 1.1 ns each way
   * - ``reg_*``
     - ``ck_reg``
     - 9 ns each way

``ck_core`` reaches every register and macro between 300 and 380 ps at SS, to match the PHY and the
neighbouring cores. The three functional clocks are asynchronous to each other. In shift mode
(``scan_mode`` and ``scan_en`` high) every tree runs ``ck_scan`` at 10 ns and each of the 16 chains
runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_out`` is held low in functional mode.

Resets
------

The three resets are asynchronous, active low, and may be applied alone. Each must stay low for its
minimum length (``rst_core_n`` 100 ns, ``rst_link_n`` 40 ns, ``rst_reg_n`` 160 ns). ``rst_link_n``
must also reset the emulator's end of the link.

Power
-----

The block's power is judged at SS with 4 mW added for each data macro and 1 mW for each link macro,
and its static drop is held to 3% of 0.63 V on each rail at the block's own pins. The chip's grid adds
its own drop to this. On the routed layout the block draws 156.8 mW at SS (139.7 mW of it in the
macros) and drops 2.51% with its supplies fed at all 31 M7 pin shapes of each rail (sign-off run 3).

Clocks at the boundary
----------------------

Each functional clock port drives a BUFx16f and then its scan clock mux, both beside the pin.
ck_core reaches its registers at a mean of 340 ps at SS (sign-off run 3), and port budgets count
from that mean, so the chip's tree must deliver ck_core to the pin balanced against the PHY's own
flops with that latency in mind. ck_link arrives at about 175 ps and ck_reg at about 180 ps at SS.

Not yet available
-----------------

The hand-off views (LEF abstract, Liberty timing views by corner, SPEF) are not written by the
Makefile yet. The routed GDS, the final netlist and the SDCs exist in build/flow after ``make eco``.
README.md gives the state of sign-off.
