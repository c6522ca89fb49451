Top sign-off, third whole run
=============================

``make signoff`` ran from a clean checkout of commit 161f7cb, the design
of the top's second whole run after its ECO stage, with the locked limits
that now hold the frozen outline as a goal at each level. It rebuilt both
levels to GDS and ran the sign-off command with ``--record`` on the lane and
then on the top (``-j 10``). The layouts came out the same as those of the
second run: setup +6.4 ps and hold +6.6 ps in the flow's own reports, and
the ECO stage moved 15 port buffers and added one.

The checkout stood outside the project's parent folder, so the command
found no locked limits to compare (``lock`` N/A). ``signoff run --only
lock`` in the repository passed at both levels on the same limits.

Lane
----

::

   SIGNOFF PASS pld_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 806 s
   PASS  goals        1 of 1 items passed, 0 s     die_area_um2 31218 (at most 31219)

The lane's figures did not move, so ``runs/signoff.csv`` kept its lane rows.

Top
---

The top's run stopped 107 minutes in, with the disk full. By then 26
checks had passed, among them equiv, rtl, gatesim 20 of 20, drc, lvs, grid,
ir, electrical 19 of 19, slack 54 of 54, corners, clocks, sdc, levels and
goals (outline 342,263 um2 against 342,264).

::

   OPEN  mutants      1 of 2 items passed, 629 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  ir           3 of 3 items passed, 5173 s
   PASS  sdc          33 of 33 items passed, 6035 s
   ERROR routing      5 of 6 items passed, 6399 s
           error rules: cannot read the rule checker's report .../routing/tile17-7.rpt
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The rule checker's report of one routing tile could not be written, and
the command then failed to write its own report, so the run has no
verdict and ``make signoff`` stopped before the project's own checks. The
figures it recorded in its checkout are below. They were not copied into
``runs/signoff.csv``, because the run has no verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - second whole run (run A)
     - this run
   * - setup slack (ps)
     - +5.8
     - +7.4
   * - hold slack (ps)
     - +8.7
     - +6.4
   * - cell area (um2)
     - 8,966
     - 8,356
   * - power at peak (mW)
     - not measured
     - 684.7

The disk held the builds of four trial layouts and of older runs beside
this one. Their folders were removed, and the next whole run started on
the reworked top (run record "Top clock entry, lane gates and port
registers"). This run stays the record of the design before that work.
