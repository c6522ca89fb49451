Top grid, IR estimate before layout
===================================

We estimate the static drop of the top's own grid on VDD_DEC and VDD at the
peak workload, before the top has any placed logic, with the real bump map
and the lanes' currents. The top's share of the drop is 2.0% on each rail,
which leaves 0.4% to the lane grid within the 2.4% that the 3% limit at 1.25
times peak power allows at the peak itself.

Method
------

The estimate is OpenROAD's static analysis (analyze_power_grid) on the
floorplan database, with a voltage source at every bump of the net (-vsrc,
16 um pads from the bump map) and the current taken at the lanes' pins.
M8 and M9 have no resistance in the kit, so we set both to 0.01 per um
(about 0.4 ohm a square at their minimum width), as sign-off does.

.. list-table:: Loads at the peak workload
   :header-rows: 1

   * - load
     - power
     - how it is applied
   * - 256x128 macros, 8 a lane
     - 4 mW each
     - on the lane instance
   * - 256x64 macros, 2 a lane
     - 2 mW each
     - on the lane instance
   * - lane standard cells and clock tree
     - 15 mW a lane (estimate)
     - on the lane instance
   * - spine cells and long buses
     - 60 mW (estimate)
     - spread over the 4,125 tap cells of the spine

The lane cell figure takes about 6,200 um2 of cells at 1.4 GHz with every
lane decoding. The spine figure counts about 10 mW of clock, 6 mW of logic
and 44 mW for the 256-bit fill bus and the 1,024 result bits driven along
the spine with random data. Each lane then draws 51 mW, so each of the 48
VDD_DEC bumps carries about 12 mA and each of the 16 VDD bumps about 5 mA.

Results
-------

On the lane's own abstract::

  IR LOADS: 8 lanes at 51.0 mW each, spine 60.0 mW over 4125 taps
  VDD_DEC  worst 10.07 mV (1.44%) at u_lane7/VDD at 736.9920 115.0620
  VDD      worst 6.91 mV (0.99%) at TAP_TAPCELL_ROW_830_4587/VDD at 824.4180 224.3700
  VSS      worst 7.72 mV (1.10%) at u_lane3/VSS at 736.9920 266.7310

.. list-table::
   :header-rows: 1

   * - rail
     - first grid, provisional lane
     - final grid, provisional lane
     - final grid, lane's abstract
     - at 1.25 times peak
     - top's share
   * - VDD_DEC
     - 1.34%
     - 1.34%
     - 1.44%
     - 1.80%
     - 2.0%
   * - VDD
     - 2.96%
     - 0.76%
     - 0.99%
     - 1.24%
     - 2.0%
   * - VSS
     - 3.05%
     - 1.28%
     - 1.10%
     - 1.38%
     -

The first grid had the spine's M5 and M6 straps on a 10.8 um pitch and put
part of the spine's current on the end caps. Its worst VDD node was at the
east end of the rows, 9 um past the last M5 strap and 45 um from the nearest
VDD bump. Halving the strap pitch to 5.4 um, as in the kit's own grid, and
loading only the tap cells brought VDD to 0.76%. The lane's abstract makes
the spine 23 um lower, which raises VDD to 0.99%. Both rails stay within the
top's share with about 0.5% in hand. The make target fails when a rail is
over the share, and was seen to fail with the share set to 0.5%.

What it leaves out
------------------

* The analysis reports each lane's current at one node of the lane, so the
  figure at the lanes depends on how it spreads the current over the lane's
  M6 pins. The lane's abstract comes from its first placement and will be
  taken again when the lane is routed.
* The lane's own grid below M6 (the 0.4% share) is not part of this
  estimate.
* Both power figures are estimates, and the spine's current is spread
  evenly rather than where the placed cells draw it.
* Resistances are the kit's for M1 to M7, and no current density is judged.

Second estimate, on the new outline
-----------------------------------

The lane grew to 212.544 x 146.880 um and the die to 867.456 x 394.560 um,
and the bump column over the middle channel keeps only its spine bumps
(design review F1 and F3). The same estimate on that floorplan, with the
routed lane's abstract, gives::

  VDD_DEC  worst 8.87 mV (1.27%) at u_lane5/VDD at 324.5760 110.9550
  VDD      worst 4.29 mV (0.61%) at TAP_TAPCELL_ROW_548_761/VDD at 849.3660 148.2300
  VSS      worst 8.68 mV (1.24%) at u_lane1/VSS at 324.5760 283.3150

Every rail stays within the top's 2.0% share. With the lane's own 0.271%
from "Lane sign-off, second whole run", VDD_DEC comes to about 1.54% at
peak, or 1.93% at 1.25 times peak, against the 3% limit. These figures are
estimates, since the sign-off command did not measure the top's drop (run
record "Top sign-off, first whole run").
