Run 001: first synthesis and the choice of WAYS
===============================================

Synthesis of the whole RTL at WAYS 2, 4 and 5, on the tree of commit aafadee with three files of the
fill and evict engine still being finished (``lmm_fill_writer``, ``lmm_link_tx``, ``lmm_miss_queue``).
Slow corner, LVT first, registers kept, clock 833 ps, the flow's own synthesis script.

.. list-table::
   :header-rows: 1

   * - WAYS
     - cells
     - registers
     - area (um2)
     - estimated slack at 833 ps
     - SLVT share
   * - 2
     - 50,914
     - 13,448
     - 30,530
     - +36 ps
     - 2.7%
   * - 4
     - 74,359
     - 18,393
     - 55,773
     - -6 ps
     - 2.2%
   * - 5
     - 87,393
     - 20,922
     - 68,402
     - +25 ps
     - 1.7%

Going from 4 ways to 2 removes 31.5% of the cells, which agrees with the requirement's "about a
third". Each way costs about 11,700 cells, most of them in the sector state (2,048 flops, their
clear and set logic and the query muxes) and the directory.

By the sizing rule alone, 5 ways (87.4k, 6.6% over 82,000) lies nearer than 4 ways (74.4k, 9.3%
under). We keep 4 ways. The requirement's unit list fixes sixteen 256x256 data macros, each holding
one way's rows for four banks, and 20 SRAM macros in all, which is 4 ways. Five ways would need 20
data macros and a floorplan outside the requirement. The 7.6k cells below 82,000 are expected to
shrink with scan, clock tree and repair buffers, which add 8 to 24% of area in this flow.

The unit split, from trial syntheses of the units alone (estimates, RVT or LVT, no layout):

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 2 ways
     - cells at 4 ways
   * - ``lmm_sector_state``
     - 14.7k
     - 30.2k
   * - ``lmm_row_directory``
     - 4.5k
     - 7.8k
   * - ``lmm_bank_tracker``
     - 11.4k
     - 11.4k
   * - ``lmm_data_path`` (logic)
     - 
     - 9.3k
   * - ``lmm_reg_port``, ``lmm_event_counters``
     - 4.0k
     - 4.0k

The sector state is larger than the 24k of the first estimate because its two 4,096-to-1 query muxes
(stall and fill) and the cycle-1 reduction come to about 7.5k cells. The bank tracker is larger than
its 8k estimate because exact checks against 16-bit programmable parameters take 166 deadline timers.

Not done here: synthesis at WAYS 3 (it lints, but was not synthesized), and a cell count after the
fill and evict engine was finished (see the later runs).
