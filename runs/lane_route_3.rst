Lane route 3: the floorplan for routing, committed
=================================================

This run takes the floorplan of trial ``s`` in "Lane route 2" into the
committed lane flow and routes the lane to GDS. The lane is 212.544 x
146.880 um. ``make lane-route`` runs floorplan to detailed routing in
about two and a half minutes on four threads, and ``make lane-gds`` streams
the routed DEF in about half a minute.

Changes against the trial
-------------------------

- The pointer macros no longer abut. Trial ``s`` had left one M4 spacing
  marker at their joint. A first gap of one M4 spacing (0.054 um, rounded to
  the site) left 139 pins of the lower macro off their tracks, and the
  router found no access point to them. A gap of one track pitch (0.048 um)
  then gave a marker between the two macros' obstructions, which are wide
  metal and need the wide spacing of 0.072 um. The floorplan now reads that
  spacing from the technology LEF's spacing table and rounds it up to the
  M4 track pitch, which gives 0.096 um. The stack ends level with the other
  macros, so the lower pointer macro stands at y 58.656 um. The floorplan
  check allows a gap of up to 0.096 um in a stack.
- The route stage stops on more than 30 tracks of global-route overflow,
  in place of any overflow. See below.
- The routed database, DEF and netlist are written before extraction,
  which drops the router's patches, and the stage stops on a signal net
  without wires.
- The lane's LEF and Liberty views come from the routed database with its
  extracted parasitics (``make lane-abstract``), so the top reads the lane's
  real clock tree and wires.

The last tracks of overflow
---------------------------

Global routing leaves 11 tracks over the cut capacity in 10 gcell edges,
all within a few microns of the macro corners at two channel mouths::

  global route: overflow 11 in 10 gcell edges ({Horizontal logic} 4 {Vertical logic} 7)

The worst edge is vertical, at x 147.06 to 147.63 um and y 58.14 to 58.71
um, just below the corner of the R0 macro of low slice 0, with 20 nets on a
derated capacity of 18 tracks.

Two attempts to remove them in this run made it worse, each by a capacity
change at the places where the nets turn:

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - overflow (tracks)
   * - lower cut (M2, M3 0.05, M4, M5 0) over each channel and 4.3 um below its mouth
     - a channel holds at most 13% cells, so little capacity goes to pin access
     - 573
   * - no cut in the band between the top row and the macros
     - that band holds no cell
     - 2,646

With these and the trials of "Lane route 2" (channel widths from the nets,
a density limit in the channels, a strip sized from the crossing nets), no
floorplan reached zero. Every overflowed edge has free tracks against its
raw capacity, so detailed routing was started with the 11 tracks left, and
it ends clean. The stage accepts up to 30 tracks for that reason and stops
on more.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - trial s, past the overflow
     - this run
   * - outline (um)
     - 205.632 x 152.064
     - 212.544 x 146.880
     - 212.544 x 146.880
   * - global-route overflow (tracks)
     - 16,383
     - 22
     - 11
   * - setup WNS / TNS at SS on global routes, before repair (ps)
     - -891.2 / -331,418.7
     - -38.3 / -343.3
     - -11.5 / -68.4
   * - router violations
     - not started
     - 1
     - 0
   * - antenna violations
     - not started
     - 0
     - 0
   * - setup WNS at SS, extracted (ps)
     - not routed
     - +10.1
     - +12.1
   * - hold WNS at SS / FF, extracted (ps)
     - not routed
     - not recorded / +9.0
     - +25.4 / +9.6
   * - cells / utilization after routing
     - 50,189 / 61.5%
     - 51,039 / 61.9%
     - 50,457 / 61.8%

The floorplan check passes on the placed lane (61.0% at placement, every
slot in order, pointers stacked with the 0.096 um gap).

Not done or not checked
-----------------------

- Timing here is the flow's own, with the router's extraction at SS and FF
  in the func mode. The shift mode and the sign-off command's own
  extraction are judged in the lane's whole sign-off run.
- The SRAM views are typical only, so every slack through a macro is an
  estimate.
