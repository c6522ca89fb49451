Top gate-level simulation: the testbench's driven inputs
========================================================

The sign-off command runs the sign-off testbench on the top's synthesized
and final netlists, with the lanes as RTL, in Verilator with zero-delay
cells, from three random starts and from all ones. Every one of its 20
items failed in "Top sign-off, first whole run", and again on a second try
with the same command version (signoff 1.6d). The same testbench passed on
the RTL and, in four states, on the final netlist, and the equivalence
check proved both netlists equal to the RTL, so the rows stood as a fault
of the command.

Two faults
----------

From seeds 2 and 3 and from all ones, every run stopped at time 0 on the
lanes' own assertions (``pld_lane_ctrl`` and ``pld_fill_sampler``). They are
guarded by the lane's ``rst_n``, which at the top comes from a sequencer
register that starts at random, so they judged a random state before any
reset had acted. The RTL alone stops in the same way from random starts
(seeds 1 and 2 and all ones).

From seed 1 no assertion fired, and every run failed later, with queries
to lanes 1, 2, 3, 5 and 6 ending NOT_RESIDENT while lanes 0 and 4 decoded.
A trace of the synthesized netlist (``test=idle``, seed 1) showed the
dispatcher's one-hot lane register ``u_dispatch.port_select`` at 0x01 for
lanes 0 to 3 and at 0x10 for lanes 4 to 7::

  cycle 755  query for lane 0               port_select 0x01
  cycle 756  query for lane 1, tag 0x17155d port_select 0x01  descriptor valid since cycle 312
  cycle 757  no tag match
  cycle 758  end status 3 (NOT_RESIDENT)

Only ``qry_data[58]`` reached the register. In the netlist the decode of
``qry_data[57:56]`` is plain logic in front of it, and the simulator's
optimizer had moved that logic into four temporaries that the generated
model computes only at time 0. They read the testbench's interface, which
the bench class writes through a virtual interface, and no later event
evaluated them again. The same build with that optimization turned off
passed all 10 runs from seed 1, with the RTL's cycle counts. The RTL is not
affected, because it reads ``qry_data`` only inside the port register's
clocked process. Lane 7's configuration lay inside the 16-cycle window in
which the bench expects NOT_RESIDENT, so lane 7 never showed as a failure.

Fix
---

Both faults are the testbench's. In ``tb/pld_tb.sv`` a process now copies
every input that the bench drives into a plain variable of the testbench
module, at time 0 and again in the same time step as every change, and
the top's ports take those variables. The lanes' assertions are turned off
at time 0 and on again once ``qry_ready`` first rises after the core reset.
A continuous assignment or an ``always`` copy was itself computed only at
time 0, and a copy on the falling clock edge delayed ``pm_req`` by half a
cycle and failed ``test=reset_min``, so neither was kept.

The RTL and the netlists are unchanged. While the assertions are off, a
fault that shows only before the engine first comes up is caught by the
bench's own checks alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - build, runs from seeds 1 to 3 and all ones
     - old testbench
     - new testbench
   * - synthesized netlist, 10 runs each
     - 0 of 40
     - 40 of 40
   * - final netlist, 10 runs each
     - 0 of 40
     - 40 of 40
   * - RTL, 10 runs each
     - assertions fire at time 0 from three starts
     - 40 of 40
   * - RTL, plain runs
     - 10 of 10
     - 10 of 10, the same figures (15,856 postings per kcycle)

These figures come from the simulator run by hand with the command's own
options on copies of its builds. The command's verdict is in "Top
sign-off, second whole run".
