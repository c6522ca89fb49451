Release 1.0 sign-off run
========================

``make signoff RELEASE=1 SIGNOFF_JOBS=11`` ran from a clean checkout of
commit 9624c3d, beside the project's limits so that the lock check ran, in
an empty environment with ``FLOW_HOME`` and ``PYTHON_EXE`` set. It rebuilt
both levels to GDS and every hand-off view, ran the sign-off command on the
lane and then on the top with the release bars, and then every own check.
A release run compares its figures with ``runs/signoff.csv`` and may not
write it, so the record check compared them with the figures of run record
"Top sign-off, fourth whole run".

The final netlists, DEFs and the lane's fast view came out byte for byte
the same as in the fourth whole run at commit aae593d, so every figure of
that run stands.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
   * - both levels to GDS, abstracts and plain SDCs (``make handoff``)
     - 17:37
     - 12 min
   * - sign-off command, lane
     - 17:49
     - 12 min
   * - sign-off command, top
     - 18:01
     - 2 h 14 min
   * - own checks
     - 20:15
     - 11 min

Lane
----

::

   PASS  mutants      2 of 2 items passed, 646 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pld_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

::

   FAIL  mutants      1 of 2 items passed, 561 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  slack        54 of 54 items passed, 2666 s
   PASS  ir           3 of 3 items passed, 6187 s
   PASS  routing      6 of 6 items passed, 8052 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL pld_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's one pending item,
its mutant check (a ``tool:`` row, run record "Top mutants and the set-aside
rule"), turns the verdict from OPEN to FAIL. Every other check passed,
among them lock, equiv, rtl, gatesim, crossings, drc, lvs, grid, clocks,
sdc, exceptions and levels. Setup slack +24.2 ps and hold +8.6 ps over
every mode at SS, TT and FF, cell area 8,250.5 um2, 684.1 mW at peak, the
same as in the fourth whole run.

Own checks
----------

Every own check passed: floorplan, slack, SLVT (lane 23.2%, top 16.6%),
equivalence of both final netlists, the four-state reset, isolation and
testbench runs, the testbench on the top's netlist, the scan shift of all
nine chains, the clock check at SS, TT and FF (port registers within
11.6, 8.6 and 6.5 ps of their mean, insertion 660.2, 484.3 and 385.7 ps),
flat timing, drop per rail (VDD 1.149%, VDD_DEC 2.138%, VSS 2.418% at 1.25
times peak against 3%), idle power 13.1% of peak and the UPF check.
``make`` ended with status 2, from the top's FAIL alone, after 168 min.
