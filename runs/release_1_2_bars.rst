Release 1.2 with the release bars
=================================

``make signoff RELEASE=1 SIGNOFF_JOBS=12`` ran in a clean checkout beside
the project's limits, so that the lock check ran, and compared the figures
of both levels with ``runs/signoff.csv``, whose rows for the ECO'd top the
release 1.2 run had written (run record "Release 1.2 sign-off run"). The
checkout was at commit 1ff07af for a first attempt and at commit e1b442a
for the run that this record gives. The commits between them add the
survivor proofs and change documents, ``signoff/pending`` text and the tool
check's list, and no RTL, constraint or layout script.

First attempt
-------------

The first attempt started at 12:30. Its lane sign-off passed with the
release bars (29 checks), and the ECO'd top's sign-off was killed by the
kernel's out-of-memory killer at 13:51, after its placement check, with
14.1 GiB resident. Two extra DRC runs and an integration dry run were
running beside it then. The own checks that followed passed, except the
drop per rail, which reads the top's sign-off report and found none, so
``make`` ended with exit 2. The second run below started with nothing else
beside it.

The run
-------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
   * - both levels to GDS, the ECO, abstracts, plain SDCs and manifest
       (``make handoff``; every stage ran again, since the tool check's
       list is among the layout stages' inputs)
     - 14:17
     - 13 min
   * - sign-off command, lane
     - 14:30
     - 20 min
   * - sign-off command, ECO'd top
     - 14:50
     - 2 h 29 min
   * - own checks
     - 17:19
     - 11 min

``make handoff`` wrote its manifest (39 files, commit e1b442abe708,
checkout clean) and checked the folder against it. The final DEFs and
netlists of the lane, of release 1.1's top and of the ECO'd top are byte
for byte those of the release 1.2 run, so the figures of
``runs/signoff.csv`` stand. The GDS files of the lane and of the ECO'd top
have the same size, and compared record by record they differ only in the
library's and the structures' time stamps (246 and 273 records).

Verdicts
--------

::

   SIGNOFF PASS pld_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pld_top_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The lane's mutant check caught 27 of 30 (90%, bar 85%) over all modules and
18 of 20 in control logic (90%, bar 70%), with nine mutants set aside by
the command's rule and redrawn. The ECO'd top's mutant lines are those of
the release 1.2 run, with the same draw and survivors (paths shortened):

::

   FAIL  mutants      1 of 2 items passed, 1020 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 10 (all): pld_lane_buffer.sv:53: ...read_sel stuck at 1 in 'write_sel | read_sel'
           note: survivor 12 (all): pld_collect.sv:42: u_collect.in_valid[6] stuck at 1 ...
           note: survivor 21 (all): pld_sram_256x64.sv:11: u_lane3.u_pointers.g_half[1].u_sram.ce stuck at 1 ...
           note: survivor 23 (all): pld_sync.sv:14: u_reset_sync.settled stuck at 1 in 'if (rst) begin' ...
           note: survivor 27 (all): pld_lane_ctrl.sv:526: u_lane4.u_ctrl.done stuck at 1 in '~st_active | done' ...

With the release bars a pending row does not keep a check open, so the
top's verdict is SIGNOFF FAIL on this check alone, as in the release runs
of 1.0 and 1.1. The row ``pld_top_eco:mutants`` stays a ``tool:`` row.
Survivors 12 and 23 are proved to change no output by ``make
survivor-proofs`` (run record "Proofs of two top mutant survivors"), which
this run's own checks include.

The other checks of the ECO'd top passed with the figures of the release
1.2 run: frozen (60 placement and 49 clock tree exceptions), DRC on 696 of
3,480 windows with 740,418 markers in 16 stock rules not judged, LVS,
placement, power, electrical, corners, slack (54 items, setup +21.6 ps and
hold +8.1 ps), payload wait (2 cycles, goal at most 2) and the record
check against ``runs/signoff.csv`` (25 of 25 items).

Own checks
----------

Every own check passed: floorplan, slack of both final stages, SLVT (lane
20.6%, top 19.6%), the equivalence of the lane's and the ECO's final
netlists, the four-state reset, isolation and testbench runs, the twelve
testbench runs on the ECO's netlist, the scan shift of all nine chains
(longest 8,811), clocks at SS, TT and FF, flat timing, drop per rail
(1.149%, 2.158% and 2.460% at 1.25 times peak against 3%), idle power
(13.1% of peak), the UPF check and the survivor proofs (2 of 2 on the
frozen and on the patched RTL). ``make`` ended with exit 2 after 193
minutes, because the ECO'd top's verdict is SIGNOFF FAIL.

Extra DRC seed on the ECO's layout
----------------------------------

``signoff run signoff/pld_top_eco.toml --only drc --seed 2 -j 4`` ran on
the layout of the release 1.2 run, beside the first attempt, in 105
minutes:

::

   PASS  drc          3 of 3 items passed, 6314 s
           note: the deck ran on 696 of the die's 3480 windows; --seed draws others
           note: 741859 markers lie in 16 rules that stock blocks break too, and are not judged

Its 47 V1.S.4 markers lie where the signing draw found 48, in the west of
the spine. ``scripts/drc_windows.py`` counts 688 distinct windows in the
signing draw and 689 in this one, and 1,077 of the top's 3,480 (30.9%)
together. Every draw at the top so far, the three on the layout of release
1.1 and these two, checked windows in that part of the spine, and the
three on release 1.1 found no V1.S.4 marker, so the markers come from the
ECO's routing. A run of ``--seed 3`` was stopped after 24 windows, to give
the memory back to this run.

Not checked
-----------

* The layouts did not change, so no ``--record`` run followed.
* The lane's extra seeds ran on its layout of release 1.1, which the lane
  keeps byte for byte.
* No pattern generation or stuck-at coverage, and scan does not reach the
  ECO's 49 new registers.
