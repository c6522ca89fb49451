Anthracite-PLD isolation simulation
===================================

While VDD_DEC is off, the top must neither read nor drive the lanes. Each of
the 142 output bits of a lane enters the spine through an AND clamp on VDD
that holds it at 0 once the sequencer has parked the engine. Its 390 input
bits come from top registers that are cleared before the rail may go off,
and ``scan_in`` passes an AND with the rail-on flag. The lane clocks stop at
their gates. The isolation simulation checks
this on the final netlists of both levels, with every lane output made
unknown for as long as the rail would be off.

Setup
-----

The testbench ``tests/isolation_tb.sv`` drives the routed ``pld_top`` with
its eight lanes as the routed ``pld_lane`` netlist. Cells are the kit's
behavioural models in four states without timing, and the SRAMs are the
project's own models. Scan is held off (``scan_en`` = ``scan_mode`` = 0).
``make xsim-isolation XSIM_STAGE=final`` runs it, and every register of the
top that holds state (flops and clock gates, 11,171 cells) is read at its
output pin and watched.

Sequence
--------

#. Both resets, the core reset held until the ``pm_clk`` reset has acted.
   ``qry_ready`` must rise within 400 cycles.
#. A list is written into lane 0 and decoded from index 0.
#. ``pm_req`` is raised and ``pm_ack`` must follow within 3,000 cycles.
   From that edge until ``pm_req`` falls, the rail is taken as off.
#. Four cycles later every output of all eight lanes (``res_valid``,
   ``res_count``, ``res_data``, ``res_half``, ``busy`` and ``scan_out``) is
   forced to X at the lane's ports for 300 cycles. In each of these cycles
   a query and a fill header are offered at the ports. The forces are
   released 8 cycles after the traffic stops.
#. At the first falling edge of ``pm_clk`` after 8 more cycles, ``pm_req``
   falls. ``pm_ack`` must fall within 3 ``pm_clk`` cycles plus 64 ``clk``
   cycles, and ``qry_ready`` must then be 1.
#. A DECODE on the list of step 2 must end with status 3 (not resident),
   since parking cleared every descriptor. A list is then written into
   every lane and each lane gets DECODE 0, SKIP 33, SKIP 16 and DECODE 7.

Checks
------

.. list-table::
   :header-rows: 1

   * - when
     - check
   * - rail off, at every falling edge of ``clk``
     - every lane input (``rst_n``, the fill and command buses,
       ``scan_en`` and ``scan_in``) is 0, neither 1 nor unknown
   * - rail off
     - no lane clock changes
   * - lane outputs forced
     - ``qry_ready`` and ``fill_tready`` are 0 in every cycle
   * - from the first force to the end of the run, every cycle
     - no watched top register is unknown, and ``fill_tready``,
       ``qry_ready``, ``pm_ack``, every result slot and ``scan_out`` are
       known
   * - after power-up
     - each stream's postings and end status match the list
   * - every result beat
     - no beat after an end beat, at most D postings, no data bits above a
       beat's postings

The list holds documents 3 to 64 with L = 3 and B = 0, whose bucket 4 is
empty, so SKIP 33 starts in the bucket after an empty one.

Result
------

The run on commit 6db99dd, with the layouts built from it, passed with no
error in 8 s. Its log, with the build folder left out of the paths::

  isolation netlist: .../pld_top/final/pld_top.v, lanes .../pld_lane/final/pld_lane.v, 167 LVT or SLVT cell types, 11171 state cells
    isolation: DECODE 0 on lane 0 gives (3 5 9 10 17 30 31 40 63 64), status 1
    isolation: DECODE 0 on lane 0 gives (), status 3
    isolation: DECODE 0 on lane 0 gives (3 5 9 10 17 30 31 40 63 64), status 1
    isolation: SKIP 33 on lane 0 gives (40 63 64), status 1
    isolation: SKIP 16 on lane 0 gives (17 30 31 40 63 64), status 1
    isolation: DECODE 7 on lane 0 gives (40 63 64), status 1
    isolation: rail off for 330 cycles, lane outputs forced for 300, 11171 top registers watched
  PASS xsim-isolation netlist: 8 s, exit 0, log .../xsim/isolation_netlist/sim.log

The same check ran again in ``make signoff`` on a clean checkout of commit
aae593d (run record "Top sign-off, fourth whole run"), whose top netlist
is the same, and passed with the same lines in 8 s.

No line reported an unknown top register, before the forces, while they
held or after power-up. The log prints the streams of lane 0 only, and
those of the other seven lanes matched the list as well.

Not covered
-----------

* The lanes' own registers are not forced. They keep their reset values
  through the rail-off, so the unknown state that a real power-down leaves
  inside a lane is exercised only at the first reset, where every register
  starts unknown.
* The simulation has no cell delays, so glitches at the clamps are not
  seen.
* The rail itself is not modelled. The lanes keep running in simulation
  with their inputs held at 0 and their clocks stopped.
