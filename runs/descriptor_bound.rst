Lane descriptor bound and the top's result port hold buffers
============================================================

A descriptor whose n is larger than the set bits of its half's high region
let a lane's stream read past the last word that the data packet wrote, up
to word 255, and form postings from an older list's words (design review
J2). The lane now counts the set and cleared bits of the words that the
last high-region packet wrote, stops the stream at the last of those set
bits and ends at once a DECODE or SKIP that starts past them (commit
e7e8dbd). This is an RTL change after freeze, so both levels were built
again with ``make handoff`` at four threads, twice.

First build: the outline grew
-----------------------------

The change adds 383 cells and 64 um2 in synthesis (40,126 cells, 5,455.7
um2). The lane's floorplan script derived its height from that area, so the
outline grew from the frozen 212.544 x 146.880 um to 212.544 x 147.456 um.
The lane's sign-off goal failed on it in a ``--record`` run of the lane:

::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 31341 (at most 31219)

The lane's settings now hold the frozen outline, and the script prints the
derived one beside it and stops if the macro row no longer fits (commit
94c6fc1). The figures of that run were not kept.

The same build showed a fault of the top's flow. The top's tree is
balanced against the lane's insertion delay, which had grown from 251.6 to
277.2 ps at SS. Hold repair at global route found 20 endpoints under its
margin where release 1.0 had one, and inserted 2,276 buffers in place of
201, and the route stage 986 more (132 before). The routed top missed setup
on the result ports:

::

   slow setup_wns_ps -9.4
   slow setup_tns_ps -198.5
   fast hold_wns_ps 6.7

   Startpoint: u_collect.res_data[89]$_SDFF_PP0_
   Endpoint: res_data[89] (output port clocked by clk)
     QN 73.6, hold42460 44.4, _36138_ 12.8, hold26937 29.2,
     hold42949 28.8, hold26938 39.3, output1271 52.0 ps
                              -9.4   slack (VIOLATED)

In release 1.0 the same path held only the inverter and the port buffer,
and the hold slack through these buffers at FF was about 90 ps. The top's
ECO stage now takes hold buffers off every path under 20 ps of setup slack
at SS, slowest first, while the hold slack through them at FF stays above
the flow's 5 ps margin once their delay is taken off (commit 9589faa). A
held port buffer keeps its pin, and its driver moves onto the buffer's
output net instead. On that build:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - hold buffers removed
     - cell area
     - router violations
   * - before
     - -9.4 ps
     - -198.5 ps
     - +6.7 ps
     - 0
     - 8,898.6 um2
     - 0
   * - goal 8 ps
     - +8.0 ps
     - 0
     - +6.7 ps
     - 327
     - 8,868.2 um2
     - 0
   * - goal 20 ps
     - +19.8 ps
     - 0
     - +6.7 ps
     - 658
     - 8,839.0 um2
     - 0

The goal of 20 ps keeps a margin for the final extraction, which read these
paths up to 5 ps slower than the route stage's, and for the sign-off timer,
which read the release 1.0 top 7 ps below the flow. The repair that adds
too many buffers at global route is unchanged.

Second build: the frozen outline
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (9624c3d)
     - frozen outline (94c6fc1)
   * - lane synthesized cells
     - 39,743
     - 40,126
   * - lane route stage, setup and hold at SS, hold at FF
     - +13.4, +25.7, +9.4 ps
     - +16.0, +25.3, +7.7 ps
   * - lane final cell area (flow), utilization
     - 6,686.9 um2, 61.9%
     - 6,650.3 um2, 61.8%
   * - lane view insertion delay at SS
     - 251.6 ps
     - 248.7 ps
   * - top hold buffers after CTS, global route, route
     - 2,448, 2,649, 2,781
     - 2,689, 3,191, 3,221
   * - top ECO stage, setup at SS and hold at FF
     - +31.0, +9.3 ps
     - +19.0, +8.5 ps
   * - top final cell area (flow)
     - 8,453.2 um2
     - 8,499.8 um2
   * - top hold buffers removed by the ECO stage
     -
     - 0
   * - router violations at both levels
     - 0
     - 0

The top's global route reports one track of overflow, which detailed
routing takes up with no violation. The sign-off figures of this layout are
in run record "Release 1.1 sign-off run".
