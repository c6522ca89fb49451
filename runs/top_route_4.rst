Top routing, fourth run: cuts at the lane edges and the chain order
===================================================================

"Top sign-off, first whole run" left two faults in the top's layout and
netlist that the flow itself did not see.

V4 spacing at the lane pins
---------------------------

The DRC deck found 18 V4 spacing markers, all at y 247.704 to 247.728 um,
the lower edge of the upper lane row. A probe of the merged GDS at one of
them (x 546.576 um, lane 2) shows the cause. The lane's pin on M5 runs from
the lane's edge 72 nm into the lane, and the lane's own V4 cut sits on it
from 48 to 72 nm. The top's router dropped its V4 onto the same pin at 0 to
24 nm, because the abstract keeps the metal within 1 um of the edges but
no cut. The gap was 24 nm against the 33 nm rule.

The abstract now carries the cuts too. ``flow/lane/edge_cuts.py`` reads the
lane's GDS and adds every V1 to V5 cut within 1 um of the lane's outline to
the LEF's obstructions, each on its own layer: 38,248 V1, 2,920 V2, 1,466
V3, 1,310 V4 and 456 V5 cuts. The router then keeps its own vias a cut
spacing away. A probe of the new top GDS finds no pair of V3 to V6 cuts
closer than 33 nm within 1.5 um of either pin edge. The sign-off deck's
verdict is in "Top sign-off, second whole run".

Chain order
-----------

The stitch had put the top's flops at the start of each clk chain, so lane
0's ``scan_in`` came from the last top flop, where the RTL drives it from
the scan port register. Only test mode reads it, but the sign-off
equivalence and RTL checks saw two netlists that differ at eight lane pins.
The stitch now leaves the lane pins as the RTL has them. The scan_in port
register feeds lane 0, the lanes follow one another, and the top's flops
take over from lane 7's ``scan_out`` path where it reaches the west port
register and end at the scan_out port register. The stitch walks every
segment again by connectivity and checks that the scan_in register feeds
no scan input. A scratch copy of the stage that also joins the fifth flop
of chain 3 to the third flop's output stops with the walk's faults, as it
must::

  chain 3: u_fill.port_data[87] feeds 2 scan inputs
  chain 3: 4 flops walked, 1392 stitched
  chain 3: the segment ends on u_fill.port_data[87], not on the scan_out
  port register

Results
-------

Commit 0838842, func mode, extracted parasitics in the flow's own sessions.

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - this run
   * - global-route overflow (tracks)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - setup WNS at SS / FF (ps)
     - +9.5 / +172.5
     - +6.1 / +174.1
   * - hold WNS at SS / FF (ps)
     - +29.0 / +9.2
     - +25.7 / +6.2
   * - standard cells (fill and taps left out)
     - 60,253
     - 64,011
   * - cell area (um2)
     - 8,432
     - 8,966
   * - SLVT share
     - 17.4%
     - 19.5%
   * - equivalence of the final netlist
     - proved with lane ``scan_in`` tied
     - proved as it stands
   * - scan shift, nine chains
     - pass
     - pass (longest 8,723)

The route stage's own global route after its repair reports one overflowing
edge over a lane, as in the third run, and detailed routing leaves no
violation. The last hold repair at global route took 4,065 buffers for 132
endpoints at FF (worst -18.2 ps, at ``u_fill.ready_q``), which accounts for
most of the 3,758 added cells. The third run's count of that step was not
kept, so the cause of the growth was not traced further.
