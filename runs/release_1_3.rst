Release 1.3 sign-off run
========================

``make signoff SIGNOFF_JOBS=12`` ran in a clean checkout of commit 5b5d7cb
beside the project's limits, with ``--record``, because the new lane and
the top built from its views had no figures in ``runs/signoff.csv``. The
build folder started empty.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
   * - both levels to GDS, the functional ECO, abstracts, plain SDCs and
       manifest (``make handoff``, every stage from synthesis)
     - 02:14
     - 29 min
   * - sign-off command, lane
     - 02:43
     - 26 min
   * - sign-off command, ECO'd top: killed, see below
     - 03:09
     - 11 min
   * - own checks of ``make signoff``
     - 03:20
     - 22 min
   * - sign-off command, ECO'd top, again, alone
     - 03:34
     - 3 h 27 min

While the lane's sign-off ran, the checkout was moved forward to commit
415b63c, whose only change is the ECO'd top's list of bench runs, so that
both of the top's sign-off runs read it (see below). ``make`` reads no file
in ``designs/``, and the build did not change.

Integration dry runs of ``.ci/run`` ran beside the build and the lane's
sign-off. With the second one still running, the kernel's out-of-memory
killer stopped the top's sign-off at 03:20, after its crossings check, and
``make`` went on to the own checks, of which only the drop per rail failed,
since it reads the top's sign-off report. The dry run was stopped, and the
same command line, ``signoff run signoff/pld_top_eco.toml -j 12
--record``, ran again on the same build folder with nothing beside it but
the end of the own checks. ``make check-ir`` then ran again on its report.

The bench list of the ECO'd top
-------------------------------

At 5b5d7cb the ECO'd top's bench named thirteen runs, with
``stream_window``, and the sign-off command's design check takes at most
twelve. An integration dry run at that commit failed the check::

   FAIL  design       13 of 14 items passed, 10 s
           fail bench/runs: 13 runs (at most 12)

Commit 415b63c takes the run out of the ECO's list again. The lane's and
``pld_top``'s benches keep it, each with twelve runs.

Verdicts
--------

::

   SIGNOFF PASS pld_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's mutant check caught 27 of 30 and 18 of 20 in control logic,
with the survivors of release 1.2 (2, 18, 30, 100 and 102).

The ECO'd top's second sign-off run ended at 07:00::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 696 of the die's 3480 windows; --seed draws others
           note: 736772 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           3 of 3 items passed
   PASS  sdc          33 of 33 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN pld_top_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

with lock, size, structure, equiv, coverage, rtl, gatesim, crossings, grid,
macros, parasitics, electrical, corners, power, placement, constrained,
clocks and exceptions passed too. The mutant check drew the mutants of
release 1.2 and left the same survivors (10, 12, 21, 23, 27, and 103 and
109 in control logic). Its routing check re-checked, in smaller pieces,
two strips of the die (its tiles 17 and 21) in which its first pass had
found markers, among them M2 corner spacing at x 109 um, y 206 um, where
the ECO's cells stand, and passed. Its figures: setup +24.6 ps, hold +5.7
ps, 695.9 mW at peak, payload wait 2 cycles, and 0.94% on VDD, 1.46% on
VDD_DEC and 1.71% on VSS at peak. The signing DRC draw found 40 V1.S.4
markers, 32 of them at x 100 to 120 um, y 190 to 215 um, among the cells
that the ECO added and resized, as in release 1.2.

Own checks
----------

Every own check of ``make signoff`` passed: floorplan, slack of every
stage, SLVT (lane 21.8%, top 17.1%), the equivalence of both final
netlists (the ECO's against the patched RTL), the four-state reset,
isolation and testbench runs, the testbench on the ECO's netlist, the scan
shift of all nine chains (longest 8,811), the clock check at SS, TT and FF,
flat timing (+10.0 ps setup, +6.2 ps hold), idle power (13.3% of peak),
the UPF check and the survivor proofs. The drop per rail failed at first,
because the top's report did not exist when it ran, and passed when run
again on that report: VDD 1.171%, VDD_DEC 2.272% and VSS 2.453% at 1.25
times peak.

.. list-table:: Main figures, release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - lane sign-off slack, setup and hold
     - +19.2 ps, +9.3 ps
     - +16.7 ps, +9.8 ps
   * - ECO'd top sign-off slack, setup and hold
     - +21.6 ps, +8.1 ps
     - +24.6 ps, +5.7 ps
   * - flat timing, setup and hold
     - +16.0 ps, +8.4 ps
     - +10.0 ps, +6.2 ps
   * - port registers from their mean at SS, TT, FF
     - 8.0, 6.8, 6.0 ps
     - 13.6, 8.1, 5.2 ps
   * - lane cells after routing, synthesized cells
     - 45,606, 40,126
     - 46,569, 40,428
   * - top cells after routing
     - 59,515
     - 59,924
   * - SLVT share, lane and top
     - 20.6%, 19.6%
     - 21.8%, 17.1%
   * - idle standard-cell power
     - 13.1% of peak
     - 13.3% of peak
   * - drop at 1.25 times peak, VDD, VDD_DEC, VSS
     - 1.149%, 2.158%, 2.460%
     - 1.171%, 2.272%, 2.453%
   * - lane mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20, the same survivors
