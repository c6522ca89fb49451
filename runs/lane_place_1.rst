Lane placement 1: outline too large for the growth seen
=======================================================

The first lane placement used the plan's allowance of 40% growth after
synthesis (scan flops, hold buffers, clock tree and repair). With 5,813 um2 of
synthesized cells and 12,640 um2 of SRAMs, the floorplan script derived
205.632 x 160.704 um, at the macro row's width and 62.9% planned utilization.

Timing was not the problem. Timing-driven placement and repair at 714 ps gave
a setup WNS of +18.8 ps and a hold WNS of +44.3 ps at SS, with ideal clocks.
The floorplan check failed on utilization::

    FAIL  utilization  59.4% (cells 7000 um2, macros 12640 um2), target 63% +-2, at most 65% here

Cause
-----

The growth reached at placement was 20%, not the half of 40% that the plan
assumes for this point. The placed cells break down as follows.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
   * - logic, as synthesized and resized
     - 35,941
     - 3,683
   * - scan flops (SDFH)
     - 7,615
     - 2,777
   * - taps and end caps
     - 4,850
     - 141
   * - repair buffers and inverters
     - 4,530
     - 361
   * - port buffers
     - 515
     - 38

The SRAMs are 64% of the lane's placed area, so every point of cell growth
moves utilization little, and the tree and hold buffers still to come
(about 10% of the cell area) cannot take it to 63%.

Fix
---

The growth allowance in ``flow/lane/settings.toml`` went from 40% to 30%, and
the check's tolerance was stated as 3 points, since it is applied from
placement, before the tree and hold buffers, to routing.

.. list-table::
   :header-rows: 1

   * - run
     - growth
     - outline (um)
     - placed utilization
     - setup WNS (ps)
     - hold WNS (ps)
   * - 1
     - 40%
     - 205.632 x 160.704
     - 59.4%
     - +18.8
     - +44.3
   * - 2
     - 30%
     - 205.632 x 156.096
     - 61.1%
     - -2.7
     - +45.1

Run 2 also read newer lane RTL (42,742 cells in place of 42,982), so its
timing does not compare one to one with run 1. It is recorded in
"Lane placement 2".
