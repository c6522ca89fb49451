Top clock entry, lane gates and port registers
==============================================

The top's port registers sat 884 ps behind ``clk`` at SS and 527 ps at FF
in the final layout of the top's second whole sign-off run. The budgets of
the ports count from the mean arrival at those registers, and no common
path is credited against that reference, so the 5% derates take about
45 ps of setup from every port path at SS and add about 26 ps of hold at
FF. Hold repair after the tree then strung 2,942 buffers on 447 endpoints,
most of them input ports and the scan inputs behind them, and the top
grew from 34,252 cells in synthesis to 65,141.

Where the insertion goes
------------------------

A trace of the clock path on the routed top (SS, late arrival) gave the
segments below. Every register of the top is balanced to the lanes'
registers, which the boundary paths between relay and lane need, so the
lanes' branch sets the depth of the whole tree.

.. list-table::
   :header-rows: 1

   * - segment
     - before
     - after
   * - ``clk`` pin to the start of the tree
     - 267 ps, five BUFx12 over 434 um from the west edge
     - 79 ps, the 147 um channel wire from the north edge
   * - tree to the lane 0 clock gate
     - 270 ps
     - 343 ps
   * - clock gate to the lane's clock pin
     - 121 ps, 134 um from the relay and a buffer at the pin
     - 32 ps, gate at the pin
   * - lane's own tree, from its timing view
     - 252 ps
     - 252 ps
   * - port registers, mean
     - 884 ps
     - 660 ps

The trunk from the west pin to the spine's middle and the wire from each
gate at its relay out to its lane's clock pin served no data path. The
tree builder then delayed every other register with a chain of about a
dozen buffers after the skeleton, to meet the lanes' registers.

Changes, tried in order
-----------------------

Each trial was judged at the tree and at global route, from the same lane
views. The first run is the second whole sign-off run's layout, rebuilt
from the same commit.

1. The lane clock gates stand at their lanes' clock pins and drive them
   alone, in place of a gate at the relay and a buffer at the pin. The
   fill and query port registers lose their synchronous reset (design
   review H2). Every port buffer is held through the later repairs, and
   ``scan_mode``, which ``buffer_ports`` passes over under case analysis,
   gets its own (H3).
2. The same, with ``clk`` entering on the north edge in the channel between
   lanes 1 and 2 and one buffer where the channel meets the spine.
3. The same, with the clamp cells kept by name through synthesis and held,
   with the lane output nets, through layout (H5). Setup at global route
   fell to -136.6 ps. The first top flop of each chain took lane 7's
   scan_out where that path reaches the west port register, 750 um from
   the clamp, and the clamp enable's own path out to relay 3 came before
   it.
4. The same, with each chain's top segment starting at lane 7's clamp by
   the east relay and running west along one band of the spine to its
   scan_out port register (H7).

.. list-table:: At global route, after its repair
   :header-rows: 1

   * - figure
     - before
     - 1
     - 2
     - 3
     - 4
   * - port register insertion, SS / FF (ps)
     - 1,000 / 603
     - 865 / 526
     - 690 / 414
     - 704 / 421
     - 710 / 424
   * - setup WNS at SS (ps)
     - -87.6
     - +3.5
     - +17.2
     - -136.6
     - +19.0
   * - hold WNS at FF (ps)
     - +1.5
     - +8.5
     - +5.5
     - +5.6
     - +5.1
   * - hold buffers after the tree
     - 2,942
     - 2,926
     - 2,369
     - 2,598
     - 2,448
   * - hold buffers in the netlist
     - 5,437
     - 3,169
     - 2,602
     - not counted
     - 2,649
   * - clock buffers
     - 601
     - 574
     - 520
     - not counted
     - 505
   * - cells
     - 65,774
     - 63,062
     - 62,774
     - 71,502
     - 63,988
   * - cell area (um2)
     - 8,556
     - 8,399
     - 8,285
     - 8,849
     - 8,388

Trial 2 takes most of the gain. The clamps of trial 3 add 1,714 cells in
synthesis (AND gates that synthesis had merged into other logic), and
trial 4 wins back the rest of the cost in timing.

Trial 4 to GDS
--------------

.. list-table:: Final layout, from the flow's own reports
   :header-rows: 1

   * - figure
     - before
     - trial 4
   * - setup WNS at SS / FF (ps)
     - +6.4 / +169.4
     - +31.0 / +204.3
   * - hold WNS at SS / FF (ps)
     - +26.2 / +6.6
     - +28.7 / +9.3
   * - router violations
     - 0
     - 0
   * - cells
     - 65,141
     - 64,786
   * - cell area (um2)
     - 8,558
     - 8,453
   * - port buffers the ECO stage moved or added
     - 15 and 1
     - 0 and 0
   * - port register insertion, SS / FF (ps)
     - 884 / 527
     - 660 / 386

The ECO stage found every port buffer in place, so its port section now
does nothing on this layout. On trial 4's final layout the equivalence
checker proves the netlist equal to the RTL, the scan shift passes on all
nine chains (longest 8,723), the power intent check finds all 1,136 clamps
and their 8 pass nets, and the floorplan check passes once the pin layers
allow M7 for the clock.
