Lane descriptor bound and the top's result port hold buffers
============================================================

A descriptor whose n is larger than the set bits of its half's high region
let a lane's stream read past the last word that the data packet wrote, up
to word 255, and form postings from an older list's words (design review
J2). The lane now counts the set and cleared bits of the words that the
last high-region packet wrote, stops the stream at the last of those set
bits and ends at once a DECODE or SKIP that starts past them (commit
e7e8dbd). This is an RTL change after freeze, so both levels were built
again with ``make handoff`` (15 min 24 s at four threads).

Lane
----

The change adds 383 cells in synthesis. The lane's tree came out longer, and
with it the insertion delay that its timing view carries.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (9624c3d)
     - this build
   * - synthesized cells
     - 39,743
     - 40,126
   * - route stage setup at SS
     - +13.4 ps
     - +6.1 ps
   * - final cell area (flow)
     - 6,686.9 um2
     - 6,586.3 um2
   * - view insertion delay at SS, FF
     - 251.6, 157.5 ps
     - 277.2, 171.8 ps
   * - sign-off slack, setup and hold (``--only slack``)
     - +17.0, +9.3 ps
     - +10.1, +6.6 ps

Top: hold buffers on the result ports
-------------------------------------

The top's RTL did not change, but its tree is balanced against the lane's
insertion, and the port registers' mean arrival went from 660.2 to 677.6 ps
at SS. Hold repair at the global route stage then found 20 endpoints
under its margin where release 1.0 had one, and inserted 2,276 buffers in
place of 201. The route stage added 986 more (132 before). The routed top
missed setup on the result ports:

::

   slow setup_wns_ps -9.4
   slow setup_tns_ps -198.5
   fast hold_wns_ps 6.7

   Startpoint: u_collect.res_data[89]$_SDFF_PP0_
   Endpoint: res_data[89] (output port clocked by clk)
     QN 73.6, hold42460 44.4, _36138_ 12.8, hold26937 29.2,
     hold42949 28.8, hold26938 39.3, output1271 52.0 ps
                              -9.4   slack (VIOLATED)

In release 1.0 the same path held only the inverter and the port buffer.
The hold slack through these buffers at FF was about 90 ps, so they were
not needed there. The top's ECO stage now takes hold buffers off every path
under 20 ps of setup slack at SS, slowest first, while the hold slack
through them at FF stays above the flow's 5 ps margin once their delay is
taken off (commit 9589faa). A held port buffer keeps its pin, and its
driver moves onto the buffer's output net instead.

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

The goal of 20 ps keeps a margin for the final extraction, which read
these paths up to 5 ps slower than the route stage's, and for the sign-off
timer, which read the release 1.0 top 7 ps below the flow. The cause, more
hold buffers at global route than the paths need, is left in the repair
itself, and the top keeps about 2,000 more hold buffers than release 1.0.
Its cell area is therefore about 5% larger, and the figures of
``runs/signoff.csv`` were renewed from this layout.
