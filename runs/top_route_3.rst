Top routing, third run: the lane's pins and the ECO stage
=========================================================

"Top routing, second run" left 6,428 router violations, 6,396 of them
shorts between the top's wires and the lane abstract at the lanes' pins.
The abstract closed M1 to M6 over the whole lane and 23 nm past its
outline, so every pin stood inside an obstruction of its own layer and no
wire reached it without a short.

Lane abstract
-------------

The lane's LEF now keeps the real shapes within 1 um of its edges and closes
the busy layers elsewhere. A shape that overlaps a signal pin on its layer
is then the pin's own wire, and ``flow/lane/open_pins.py`` drops the part of
it that is level with the pin, so the top's wire reaches the pin from the
spine. It opened 533 obstructions at the 533 pin shapes, and stops if an
opened shape is more than four pin widths wide. M6 stays closed over the
lane apart from its edges, so the top still crosses the lanes on M7 only.

ECO stage
---------

The top's last setup misses are repaired on the routed database by a
scripted stage (``make top-eco``, ``flow/top/eco.tcl``), which routes only
the nets it touches again. Its first repair moves hold buffers. Hold repair
can put its buffers after a gate that joins a port input with another
signal, such as the reset AND in front of a port register, so the other
signal's path carries them too. For each setup miss whose path ends in such
a chain, the stage moves the chain in front of the gate's other input.

On an earlier route of this run, on a lane built before its repair margins
(see "Lane sign-off, second whole run"), one endpoint missed by 57.9 ps at
SS::

  u_reset_sync.settled -> u_fill.port_data[220]   slack -57.9 ps, 22 cells,
  seven hold buffers (196 ps) between the reset AND and the register

The stage moved the seven buffers to the AND's ``fill_tdata[220]`` input
in 20 s, with no router violation, and the setup WNS became +2.7 ps with
hold unchanged at +7.4 ps at FF. On the final lane the route met timing, so
the stage found nothing to move, and ``hold_chains_moved 0`` stands in its
summary.

Results
-------

All figures come from extracted parasitics in the flow's own sessions,
func mode, at commit 94f556f, on the lane of "Lane sign-off, second whole
run". A clean build from that commit in a fresh clone gave the same
figures at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run, route
     - this run, after the ECO stage
   * - global-route overflow (tracks)
     - 0
     - 0
     - 
   * - router violations
     - 6,428
     - 0
     - 0
   * - setup WNS at SS / FF (ps)
     - -7.1 / +167.8
     - +9.5 / +172.5
     - +9.5 / +172.5
   * - hold WNS at SS / FF (ps)
     - +21.5 / +7.1
     - +29.0 / +9.2
     - +29.0 / +9.2
   * - port registers from their mean arrival
     - within 30 ps
     - within 30 ps
     - within 30 ps

Not done or not checked
-----------------------

- The lanes_off and shift modes are timed only by the sign-off run and the
  clock check, not by the flow.
- The repair on global routes still adds buffers on nets that run over
  the lanes, which only M7 crosses.
