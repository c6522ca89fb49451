Top routing, second run
=======================

The top now goes from placement through detailed routing, extraction and
GDS (make top-place, top-stitch, top-cts, top-groute, top-route and
top-gds, 4 threads, seed 1). Every figure below comes from the working tree
at b850617, whose lane is 212.544 x 146.880 um and whose lane abstract is
written from the routed lane with its clock tree, built in one folder from
synthesis on. The global route now ends with no overflow and the extracted
timing meets hold at both corners, but detailed routing leaves 6,428
violations at the lanes' pins, every one of them a short against the lane
abstract's own obstructions.

Cause of the overflow
---------------------

The first run's overflow (674,068 tracks) came from the placement. The
regions held registers alone, and the legalizer keeps every cell outside
a region that does not belong to it, so the west units' 12,424 logic cells
could only stand in the free rows beyond relay 0. The same placement on
the new outline shows it again. We counted the nets whose pins span each
vertical cut of the spine, from the placed DEF:

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - 100
     - 125
     - 150
     - 175
     - 375
     - 825
   * - regions with registers alone
     - 9,019
     - 4,296
     - 3,694
     - 1,247
     - 2,334
     - 2,173
   * - regions with their logic
     - 1,165
     - 600
     - 830
     - 1,236
     - 1,865
     - 1,175

The picture of that placement showed the west units' registers pressed
against the east edge of the west region and a solid block of logic from
x 111 to 175 um.

Fixes
-----

* Placement. Each region takes the cells on the fan-in cone of its own
  registers alone, found by walking back from every register input but the
  clock, and the cells between a register and an output port. The port
  buffers are inserted before the regions are made, so they join them too.
  A region widens when its cells would fill more than 55% of it. The west
  port registers have a strip of their own, 8 um wide at the west edge.
  The regions are removed after global placement, so that the buffers the
  repair adds are legalized where they stand. With the port cones still
  outside the east region, 2,112 output inverters and port buffers had
  been pushed against its west edge, and the route overflowed by 598
  tracks there.
* Lane scan paths. The exception moved from the stage scripts into the
  constraints (below). At placement the chain link from lane 3 to lane 4
  had taken the repair to -305.6 ps and cost the dispatcher 180 ps.
* Lane clock gates. The gate from synthesis (x1) drove the 110 um to its
  lane pin with a 375 ps edge, and since the tree taps each gate early by
  its delay to the lane's registers, the enable check at the gate missed
  by 134 ps. The clock tree stage now takes the eight gates to ICGx4.
* Grid. The spine grid drew VDD on M8 in the channels, where the VDD_DEC
  bridges cross, and shorted the two rails in 114 places. The 342 VDD
  shapes in the channels are removed before the bridges are drawn.
* Pins. 34 east pins on M6 stood on the spine grid's M6 straps. The pin
  script now leaves out the tracks within 0.1 um of each strap pair.
* Bumps. No 50 um grid keeps every 16 um pad off three channels on a
  218.304 um lane step. The column at x 433.7 um, over the middle channel,
  keeps its spine bumps only, and each lane still has six VDD_DEC bumps.
* The lanes' views. Every stage from the clock tree on reads the lane's
  abstract from the routed lane, and the separate lane view is gone.

Constraints
-----------

In func and lanes_off every lane's scan_en is 0, so no lane register
samples scan_in, and each lane's scan_out reaches only the next lane's
scan_in or the SI of a scan_out port register. The constraints make
false the paths to the pins ``u_lane0/scan_in[0]`` to
``u_lane7/scan_in[7]`` and the paths through ``u_lane0/scan_out[0]`` to
``u_lane7/scan_out[7]``, in every mode but shift. With the second one left
out, lane 7's scan_out reaches ``scan_out_q[1]`` at -835.4 ps on the
routed top.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run, global route
     - this run, global route
     - this run, routed and extracted
   * - overflow (tracks)
     - 674,068
     - 0
     - 0
   * - SS setup WNS / TNS (ps)
     - -570.3 / -155,224
     - +2.0 / 0
     - -7.1 / -75.5
   * - SS hold WNS / TNS (ps)
     - -49.5 / -261.8
     - +6.9 / 0
     - +21.5 / 0
   * - FF setup WNS / TNS (ps)
     - -91.3 / -98.7
     - +159.0 / 0
     - +167.8 / 0
   * - FF hold WNS / TNS (ps)
     - -72.0 / -2,049.5
     - +5.0 / 0
     - +7.1 / 0
   * - router DRC
     - not routed
     - not routed
     - 6,428
   * - cells (without fill)
     - not recorded
     - 63,787
     - 68,448
   * - cell area (um2)
     - 8,217.8
     - 8,443.1
     - 8,693.0
   * - port register insertion, SS / FF (ps)
     - 1,044 / 654
     - 898 / 533
     - 899 / 533

Placement meets +35.4 ps at SS with ideal clocks. Antennas: 0 (the kit's
technology LEF has no antenna rules). Port registers lie within 4.7 ps of
their mean at both corners. The stage times were 39 s for placement, 5 s
for the stitch, 27 s for the clock tree, 27 s for the global route and
83 s for routing (57 s of detailed routing), and the GDS merge took about
three and a half minutes.

The 48 ends that miss setup at SS are fill data inputs, for example::

  fill_tdata[33] -> u_fill.port_data[33]  -7.1 ps
  launch clock 943.8 ps + 320 ps budget, capture clock 843.3 ps
  six hold buffers of 29 to 42 ps each on the path

The derates count the reference clock 100 ps later than the capturing
register's clock at SS, and 5% each way on the 533 ps tree at FF gives
about 53 ps the other way for hold. No common path is credited, so these
inputs must fit between hold at FF and setup at SS. The route's
repair aims at a 15 ps setup margin (0.1 ps reached on the global routes),
which gave -7.1 ps after extraction against -8.9 ps with no margin. A
second setup pass after hold gave -14.6 ps and was taken out.

Router DRC
----------

Of the 6,428 violations, 6,396 are shorts between the top's wires and a
lane's obstruction, 533 on M6 at every lane and 533 on M5 at every upper
lane, all at the lane's pins. The rest are 17 V6 cut spacings and 2 M2/M4
minimum areas in the spine (pass 8 of the router). The lane's LEF closes
M1 to M6 over the whole outline and 23 nm beyond its spine edge, and each
M5 pin lies inside that obstruction, so no wire can reach a pin without
a short.

As a trial we wrote the routed lane's abstract with real shapes within
1 um of its edges, took each pin's own wire out of the obstructions, and
routed the top on it (make BUILD=build/h_top TOP=build/h_top/edge_top
TOP_LANE_LEF=build/h_top/lane_edge/pld_lane_cut.lef top-route, route stage
before the 15 ps margin): 0 router violations, 0 overflow, SS setup +3.6 ps
and hold +26.8 ps, FF setup +162.4 ps and hold +7.2 ps, 71,702 cells. That
trial abstract also leaves M6 open over the lanes between their supply
straps, since the lane has no signal wire on M6.

GDS
---

make top-gds streams the routed DEF with the kit's cells and the lane's
own GDS (make lane-gds). The SRAMs have no layout in the kit and stay empty
cells inside the lane. Lanes 4 to 7 stand at y 0.039 to 146.903 um and
lanes 0 to 3 at 247.657 to 394.521 um, so each lane's layout reaches 23 nm
past its outline into the spine.

Not done or not checked
-----------------------

* 6,428 router violations, almost all from the lane abstract, and setup
  at SS -7.1 ps (TNS -75.5 ps) on the fill data inputs.
* No DRC or LVS of the merged GDS, and no sign-off run.
* The shift and lanes_off modes were not timed on the routed top.
* The trial abstract was written by hand in the build folder and is not
  part of the flow.
