Top sign-off, second whole run
==============================

Two whole runs of the sign-off command over the final top followed the
first one, each with twelve cores or close to it and ``--record``:

* Run A on commit c252636 (``-j 11``), the layout of "Top routing, fourth
  run", with the lane of "Lane sign-off, second whole run". The testbench
  fix of "Top gate-level simulation: the testbench's driven inputs" landed
  while it ran, so its function checks ran on the old testbench and its
  power check on the new one. It took 123 minutes.
* Run B on commit bc62be0 (``-j 12``), after the fixes below, with the lane
  signed off again on the new testbench (``signoff run
  signoff/pld_lane.toml --record``: SIGNOFF PASS, 27 checks, 29 minutes).

Run A
-----

Run A passed lock, size, structure, design, bench, equiv, coverage, rtl,
crossings, placement, macros, grid, drc, lvs, electrical, parasitics,
slack, corners, exceptions, constrained, clocks, sdc, levels and goals.
Equivalence and RTL now pass with the lane scan pins as the RTL connects
them, and the DRC deck passes, so the 18 V4 markers are gone::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 696 of the die's 3480 windows
  FAIL  routing      5 of 6 items passed
        fail rules/Lef58EolKeepOut/M5: 5452 in routing/violations.txt:
        _11164_ and inst:u_lane7 at 823.632 146.796 um ... and 5449 more

Every routing marker stood at a lane pin, at y 146.8 um (the upper edge of
the lower row) or 247.8 um (the lower edge of the upper row). The top's
wire ended on the pin, and the pin's own wire inside the lane, which the
abstract kept as an obstruction, lay in the wire end's keep-out. In the
merged GDS both are one piece of metal on one net. The abstract now adds
that part of the pin's own wire to the pin's port (304 pins), and a check
of the router's rules over both pin-edge strips of the rebuilt top (x 0
to 300 um) found no keep-out marker.

A run of the power and drop checks alone (``--only power,ir``) on the new
testbench measured the top for the first time: 685.2 mW, VDD 1.20%,
VDD_DEC 1.91% and VSS 2.09% against the top's 2.0%. The grid change that
followed is in "Top grid, first measured drop and the lanes' M8 straps".

Run B
-----

Run B passed lock, size, structure, design, bench, equiv, coverage, rtl,
gatesim (20 of 20 items, both netlists, three random starts and all
ones), crossings, placement, macros, grid, drc, lvs, power (685 mW, every
lane at the 80.23 mW of its own run), parasitics, slack (54 of 54),
corners (14 of 14), exceptions, constrained, clocks and sdc. It left
mutants open (25 of 30, pending) and failed electrical on one item, which
the ECO below answers. The drop maps that its ir check wrote give VDD_DEC
1.44%, VSS 1.68% and VDD 1.15% at their worst nodes.

Run B's ir, routing, levels, goals and record checks had not reported when
the session ended, about 150 minutes into the run, with the routing check
still working through the tiles where the router's checker had put
markers. The session's stop ends the run, so ``--record`` wrote nothing
from it, and ``runs/signoff.csv`` holds run A's figures. Since the layout
changed after run A (cell area 8,558 against 8,966 um2), the record check
of the next whole run will fail unless that run records again.

ECO after run B
---------------

Run B's electrical check failed on one item::

  fail port_buffers: 15 ports meet logic with no buffer or pad between:
  fill_tdata[124], fill_tdata[135], fill_tdata[150], fill_tdata[161],
  fill_tdata[166] and 10 more

The flow had buffered every port after placement, and the clock tree stage
had added hold buffers at these ports. Setup repair at global routing then
took both out on 15 ``fill_tdata`` bits, whose paths carry about 200 ps of
hold buffers between the reset AND and the port register, so the port
drove the AND directly. A first ECO that put a new buffer at each such
port cost 29 ps at SS and left 11 paths short (WNS -16.2 ps, TNS -133.5
ps), so it was not kept. The ECO stage now moves the first hold buffer of
the chain from behind the AND to in front of it, so both corners keep
their delay, and adds a new buffer only where no chain follows
(``scan_mode``, 9 loads). After the stage::

  eco: 15 hold buffers moved in front of their port's gate, 1 port buffers added
  eco: 0 violations after detailed routing

Setup stays at +6.4 ps at SS and hold at +6.6 ps at FF.

The checks that the ECO can change were run again on the new layout on
their own (``--only electrical,slack,corners,parasitics`` and ``--only
drc,lvs,grid,routing,placement,macros``)::

  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        54 of 54 items passed
  PASS  corners      14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         9 of 9 items passed
  PASS  macros       7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
        (the deck ran on 696 of the die's 3480 windows)
