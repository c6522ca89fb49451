Top sign-off, fourth whole run
==============================

``make signoff`` ran from a clean checkout of commit aae593d, with the
reworked top (run record "Top clock entry, lane gates and port
registers"), the clamps named through the flow, the port data registers
without reset and the main testbench's checks of every output in every
cycle. It rebuilt both levels to GDS, ran the sign-off command with
``--record`` on the lane and then on the top (``-j 12``), and then every
own check. The checkout stood beside the project's limits, so the lock
check ran at both levels. The top's layout came out the same as the fourth
trial of that record, netlist for netlist.

A first start of this run at 13:02 ended in the lane's sign-off when the
disk filled, with the third whole run (run record "Top sign-off, third
whole run"). It was started again at 13:25 on an empty build folder.

Lane
----

::

   SIGNOFF PASS pld_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed     27 of 30 caught, 18 of 20 in control logic
   PASS  goals        1 of 1 items passed     die_area_um2 31218 (at most 31219)

Top
---

::

   SIGNOFF OPEN pld_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 610 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  slack        54 of 54 items passed, 4675 s
   PASS  electrical   19 of 19 items passed, 4671 s
   PASS  ir           3 of 3 items passed, 5142 s
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed     engine_rate_per_width 7928, bench_max_skip_cycles 17, die_area_um2 342263

The one open item is the mutant check, on the pending list with the five
survivors' causes (design review row H6). Every other check of the
command passed, among them lock, equiv, rtl, gatesim 20 of 20, crossings,
drc, lvs, grid, clocks, sdc, exceptions and levels. The electrical check
passed on the route stage's own port buffers: the ECO stage moved and
added none.

.. list-table:: Against the third whole run (commit 161f7cb)
   :header-rows: 1

   * - figure
     - third run
     - this run
   * - setup slack, worst of every mode and corner (ps)
     - +7.4
     - +24.2 (``fill_tdata[48]`` to its port register, SS)
   * - hold slack (ps)
     - +6.4
     - +8.6 (FF)
   * - cell area (um2)
     - 8,356
     - 8,251
   * - power at peak (mW)
     - 684.7
     - 684.1
   * - drop at peak, VDD / VDD_DEC / VSS
     - 1.15% / 1.44% / 1.68% (drop tables)
     - 0.919% / 1.44% / 1.677%
   * - port register insertion, SS / FF (ps, flow)
     - 884 / 527
     - 660 / 386

The better port slack is the clock's: the port paths lose less to the
derates behind 660 ps of insertion than behind 884.

Own checks
----------

Every own check passed, and ``make signoff`` ended with status 0 after
2 h 42 min (18 GB of build, 23.7 GB of memory at most).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - pass at both levels; the top's pins on the north (``clk``), west and
       east edges, on M4, M6 and M7
   * - ``make check-slack``
     - placed and final slack of both levels without a listed miss (top
       final +31.0 ps setup at SS, +9.3 ps hold at FF)
   * - ``make check-vt``
     - SLVT 23.2% of 46,509 lane cells, 16.6% of 57,836 top cells
   * - ``make equiv``
     - both final netlists EQUIVALENT to the RTL
   * - ``make xsim``, ``make xsim-netbench``
     - four-state reset on RTL and netlist, isolation on the final netlists,
       every bench run in four states on the RTL and the final netlist
   * - ``make scan-shift``
     - lane 8 chains, top 9 chains (longest 8,723)
   * - ``make check-clocks``
     - pass; top port registers within 11.6 ps of their mean at SS (west
       668.9 ps, east 657.4 ps) and 6.5 ps at FF (390.2 and 384.2 ps);
       worst clock slew 87.1 ps at the clock entry buffer
   * - ``make flat-timing``
     - setup +13.4 ps, hold +9.3 ps over every mode and corner
   * - ``make check-ir``
     - VDD 1.149%, VDD_DEC 2.138%, VSS 2.418% at 1.25 times peak, against 3%
   * - ``make check-idle-power``
     - idle 29.4 mW against peak 223.8 mW of standard cells, 13.1%
   * - ``make check-upf``
     - 0 failures at both levels

::

   VSS      pld_top VSS                   1.677%      11.7 mV
   VSS      pld_lane VSS                  0.257%       1.8 mV
   VSS      sum                           1.935%, at 1.25 times 2.418% against 3%: PASS
   drop per rail: PASS
   idle share 13.1% of peak
   idle power: PASS

The run's figures are the rows of ``runs/signoff.csv``. The drop per rail
passed on a finished report of the top, so ``ir.per_rail`` left the
pending list. The lane was also run with ``signoff run --release`` on the
same lane layout: SIGNOFF PASS, 29 checks. The top was not, since its
mutant check is open.


