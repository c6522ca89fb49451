Lane placement 2: decode width 2
================================

This placement follows the change of the package to D = 2 and gives the lane
abstract that the top reads now. Synthesis gave 39,743 cells (5,392 um2, 7,324
flops), and the floorplan was derived from that area with 30% growth
(run record "Lane placement 1").

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro row: 9 columns of 16.72 um, four 10 um pair channels, a 10 um pointer channel, two 2.5 um edges
     - 205.48 um
   * - width on the 0.576 um track grid
     - 205.632 um
   * - area: (5,392 x 1.30 + 12,640) / 0.63
     - 31,190 um2
   * - height: 31,190 / 205.632 = 151.68, on the grid
     - 152.064 um
   * - planned utilization after growth
     - 62.8%

The plan's 206 x 145 um assumed 34,000 cells at 0.13 um2. The lane has 22%
more cell area, so it is 7 um taller.

Timing at SS, func mode
-----------------------

Timing-driven placement and repair at 714 ps, with ideal clocks, 5% derates,
10% on the SRAMs and 20 ps of setup uncertainty::

    before timing repair: setup WNS -88.4 TNS -6386.2 ps
    endpoints with setup violations before repair: 278
    instances resized: 39,864 (5,412 up, 3,339 down, 31,113 to another Vt)
    timing at slow: setup WNS 21.3 TNS 0.0, hold WNS 42.3 TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - D = 4 (earlier RTL)
     - D = 2
   * - outline (um)
     - 205.632 x 156.096
     - 205.632 x 152.064
   * - setup WNS / TNS (ps)
     - -2.7 / -12.7
     - +21.3 / 0
   * - hold WNS, ideal clocks (ps)
     - +45.1
     - +42.3
   * - placed cells, taps and buffers included
     - 53,411
     - 49,030
   * - placed cell area (um2)
     - 6,985
     - 6,455
   * - placed utilization
     - 61.1%
     - 61.1%
   * - SLVT after repair
     - 20.1%
     - 19.2%

The target at placement was a WNS of -36 ps or better. A build from a clean
folder to the abstract takes 34 s (global placement 13 s, timing repair 6 s).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - start
     - end
   * - +21.3
     - 18
     - ``u_rank.w2_local[49]``
     - ``u_select.sd_passed[25]``
   * - +22.7
     - 22
     - ``u_ctrl.c_rank[0]``
     - ``u_ctrl.se_limit[17]``
   * - +23.3
     - 23
     - ``u_sampler.s3_side[1]``
     - ``u_sampler.s4_rank[0][2]``
   * - +23.5
     - 12
     - high-bit SRAM ``rd_out``
     - ``u_rank.w1_count[14][2]``
   * - +35.1
     - 26
     - ``u_ctrl.c_width``
     - low-bit SRAM ``addr_in[7]``

- The first three are chains of full adders in the word ranks and the
  select. They meet with some 20 ps, which the clock tree's skew can take.
- The SRAM read into the popcount (12 cells behind a derated 240 ps clock to
  output) meets with 23 ps.
- The skip's fast start computes ``se_key_product + se_offset * c_width`` in
  ``pld_lane_ctrl`` and sends it through the read-address choice of
  ``pld_unpack`` and the write/read choice of ``pld_lane_buffer`` to
  ``addr_in`` with no register. It is 26 cells deep into a macro pin and had
  -0.1 ps at D = 4. After the tree clocks the SRAMs apart from the flops it is
  the stage most likely to fail, and the plan's reserve cycle would put the
  product into a register ahead of the macro.

Abstract
--------

``build/pld_lane/abstract/`` holds ``pld_lane.lef`` (533 signal pins on M5 at
the south edge, VDD and VSS on M6) and ``pld_lane_slow.lib`` and
``pld_lane_fast.lib``, each written in a session with one corner from the SDC
without driving cells. They rest on placement with ideal clocks and on
typical-only SRAM views, so their timing is an estimate.

Checks
------

- ``make check-floorplan`` passed every item (utilization 61.1%, keep-outs,
  macros, pin sides and layers, supply pins on M6, orientation, 7,324 SDFH
  flops with SI held at scan_en, routing layers M2 to M5).
- ``signoff run signoff/pld_lane.toml --early`` on the placed DEF gave SIGNOFF
  PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.
- The clock tree, routing, extraction, hold at the fast corner and the shift
  mode's timing were not run.
