Lane sign-off, first whole run
==============================

We ran the sign-off command over the routed lane of "Lane route 3" in every
mode and at every corner (``signoff run signoff/pld_lane.toml -j 4``, about
26 minutes). The first attempt stopped early on two faults of the flow,
which were fixed before the run recorded here.

First attempt
-------------

- grid: 16 supply pins of the scan stitch's input buffers were on no net,
  because the buffers are added after the grid's global connection. The
  route stage now connects every supply pin after fill.
- lvs: every cell of the GDS stood at a quarter of its place. The stream
  read the DEF in its own database unit (1 nm) and the kit's cell layouts in
  theirs (0.25 nm) into one layout, so the DEF's numbers were taken as
  quarter nanometres. The stream now reads the DEF in the cell layouts'
  unit, and stops when the layouts' units differ.

Both checks pass on the rebuilt lane (``--only grid,lvs``, 7 of 7 items
each).

Whole run
---------

Every check passes except two::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.69414 % (at most 0.4), 4.86 mV at clkbuf_leaf_5_clk (44.28, 142.29)
        fail drop/VSS: 0.70471 % (at most 0.4), 4.93 mV at clkbuf_leaf_171_clk (53.622, 142.56)
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL pld_lane (not signed off): 26 passed; failed: ir, record

The record item asks for the run's figures in the run table of the
sign-off command, which a run with ``--record`` writes. The next whole run
carries it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack, worst of every mode and corner
     - +15.6 ps / +9.3 ps
   * - power at the workload (typical corner)
     - 80.2 mW, of which the SRAMs' only as their Liberty states
   * - static drop, VDD / VSS
     - 0.694% / 0.705% (lane share 0.4%)
   * - DRC
     - clean on 66 of 330 windows, 22,379 markers in 9 rules that stock
       blocks break too
   * - mutants
     - pass, three survivors named in the report
   * - equivalence of the routed netlist
     - pass with ``scan_en`` = 0, 115 of 23,366 points on 20,000 random
       cycles
   * - cells in synthesis / die area
     - 39,743 / 31,218 um2

The drop
--------

Everywhere but the top rows of the pair channels the drop stays under
0.25%. The worst cells are the clock buffers that drive the SRAM clock
pins, which the macros have at the top of their pin edges, so the buffers
stand at both ends of the top channel rows. The channel rows take current
from one strap pair only: the pattern's other pairs in a channel fall
within the macros' halo, where the rows have ended. The worst via stack
carries 53 uA, and the buffers at the row ends are 4.8 um along the rails
from it, against at most 2.7 um elsewhere.

Fix
---

Each pair channel now has one more strap pair inside each end of its rows,
0.6 um from the row ends, over the height of the macro row only. The grid
stage cuts them back below the macros, with their vias, so that the lane's
pins along its south edge keep clear of them and the floorplan is
unchanged. Two trials, each run from the floorplan to detailed routing and
then through the command's power and ir checks alone:

.. list-table::
   :header-rows: 1

   * - grid
     - overflow (tracks)
     - router violations
     - drop, worst net
     - worst cell
   * - one pair a channel (this run)
     - 11
     - 0
     - 0.705%
     - SRAM clock buffers at the top of the channels
   * - added pairs over the top 12 um of the channels
     - 8
     - 0
     - 0.603%
     - a clock tree buffer in the channel at y 127 um
   * - added pairs over the whole macro row height
     - 23
     - 0
     - 0.268%
     -

A first trial that let the added straps run to the south edge put them
over pins and left 14 router violations, so they stop at the macro row.
The last grid is the committed one. Its lane is signed off in "Lane
sign-off, second whole run".

Not done or not checked
-----------------------

- The SRAM views are typical only, and their power is only what Liberty
  states, so slack through a macro, power and drop are estimates.
- The DRC deck ran on a fifth of the lane's windows, as the command does
  for a die of this size.
