Release 1.1 sign-off run
========================

``make signoff RELEASE=1 SIGNOFF_JOBS=12`` ran in a clean checkout beside
the project's limits, so that the lock check ran. It rebuilt both levels to
GDS and every hand-off view, ran the sign-off command on the lane and then
on the top with the release bars, and then every own check. The run started
at commit b412215. The top's figures in ``runs/signoff.csv`` were renewed
by a ``--record`` run of the top's checks that carry them, on the same
layout, which ended 33 minutes into this run. Commit 8a99d96 added that
file alone, and the checkout was fast-forwarded to it at 04:38, while the
top's sign-off was running and before its record check, which reads the
file when it runs. Every other file of the two commits is the same, so
8a99d96 is the release commit.

The final netlists and DEFs of both levels are byte for byte those of the
``make handoff`` build at commit 94c6fc1 that the ``--record`` runs and the
extra DRC seeds read, and the GDS files hold the same layout (KLayout's
layout comparison; the files differ only in their time stamps).

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
   * - both levels to GDS, abstracts, plain SDCs and manifest (``make handoff``)
     - 04:05
     - 14 min
   * - sign-off command, lane
     - 04:19
     - 13 min
   * - sign-off command, top
     - 04:32
     - 2 h 24 min
   * - own checks
     - 06:56
     - 13 min

Lane
----

::

   PASS  drc          3 of 3 items passed, 658 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 22888 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 706 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pld_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

::

   FAIL  mutants      1 of 2 items passed, 550 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  lvs          7 of 7 items passed, 1571 s
           note: traced to their pins, and not checked inside: pld_lane
   PASS  drc          3 of 3 items passed, 3167 s
           note: the deck ran on 696 of the die's 3480 windows; --seed draws others
           note: 733585 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  slack        54 of 54 items passed, 3244 s
   PASS  ir           3 of 3 items passed, 7368 s
   PASS  routing      6 of 6 items passed, 8628 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL pld_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's one pending item,
its mutant check (a ``tool:`` row), turns the verdict from OPEN to FAIL. The
draw and the five survivors are those of release 1.0 (design review J1).
Every other check passed. Setup slack +24.9 ps and hold +7.8 ps over every
mode at SS, TT and FF, cell area 8,297.2 um2, 694.1 mW at peak, drop
VDD 0.919%, VDD_DEC 1.462% and VSS 1.703% at peak against the top's 2%.

Own checks
----------

Every own check passed: floorplan (lane 61.0% and top 75.2% at
placement), slack, SLVT (lane 20.6%, top 19.6%), equivalence of both final
netlists, the four-state reset, isolation and testbench runs (eleven runs),
the testbench on the top's netlist, the scan shift of all nine chains, the
clock check at SS, TT and FF (port registers within 7.9, 6.7 and 5.9 ps of
their mean, insertion 638.8, 466.0 and 368.9 ps), flat timing (setup
+16.0 ps, hold +8.4 ps), drop per rail (VDD 1.148%, VDD_DEC 2.158%, VSS
2.460% at 1.25 times peak against 3%), idle power 13.1% of peak (29.1 of
223.1 mW) and the UPF check. ``make`` ended with status 2, from the top's
FAIL alone, after 183 min.

Hand-off
--------

``make handoff`` wrote ``build/handoff/MANIFEST.txt`` with 39 files, commit
b412215 and a clean checkout, and its check of the folder passed. Every
plain SDC holds its ``set_units`` line and passed its timing comparison in
every mode at every corner.

Extra DRC seeds
---------------

The lane's DRC ran again on this layout with ``--seed 2`` and ``--seed 3``
(``signoff run signoff/pld_lane.toml --only drc --seed N``, each with its own
``--out``). Both passed, on 66 windows each, with 23,689 and 23,525 markers
in rules that stock blocks also break. With the signing run's draw the
three runs checked 124 of the lane's 330 windows, 37.6% of its area
(``scripts/drc_windows.py``).

The top's DRC ran again on the same layout with ``--seed 2`` and
``--seed 3``, side by side at ``-j 5`` each, in a later session (the build
of this run, ``signoff run signoff/pld_top.toml --only drc --seed N``). Each
took 83 to 84 minutes of wall time, and both passed:

::

   seed 2: PASS  drc  3 of 3 items passed, 4997 s
           note: the deck ran on 696 of the die's 3480 windows; --seed draws others
           note: 733554 markers lie in 15 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc  3 of 3 items passed, 5059 s
           note: 720614 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` names a window by the centre of its small
shapes and finds 688, 689 and 690 distinct windows in the three draws of
696 (a few windows of each draw share a centre with another). Together
they checked 1,372 of the top's 3,480 windows, 39.4% of the die. Earlier
attempts, on the release 1.0 layouts and on these, had been stopped at
160, 156 and 177 windows to leave the machine to the sign-off runs.
