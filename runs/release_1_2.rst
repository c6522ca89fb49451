Release 1.2 sign-off run
========================

``make signoff SIGNOFF_JOBS=12`` ran in a clean checkout of commit b9f359b
beside the project's limits, so that the lock check ran. It rebuilt both
levels to GDS, the functional ECO on the routed top and every hand-off
view, ran the sign-off command with ``--record`` on the lane and then on
the ECO'd top (``signoff/pld_top_eco.toml``), and then every own check on
the lane and the ECO'd top. ``make`` ended with exit 0 after 164 minutes.
The run wrote the rows of ``runs/signoff.csv`` for ``pld_top_eco`` and the
lane's rows again, unchanged. The release bars (``RELEASE=1``) were not
applied, since the ECO'd top had no recorded figures for them to compare.

The rebuilt top of release 1.1, which the ECO starts from, is byte for
byte the final DEF and netlist of the release 1.1 run, and so are the
lane's. The ECO's DEF is byte for byte that of the ECO stage in the
working build, so the frozen table, which was written from that build,
matched.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
   * - both levels to GDS, the ECO, abstracts, plain SDCs and manifest (``make handoff``)
     - 08:49
     - 13 min
   * - sign-off command, lane
     - 09:02
     - 12 min
   * - sign-off command, ECO'd top
     - 09:14
     - 2 h 10 min
   * - own checks
     - 11:24
     - 9 min

Verdicts
--------

::

   SIGNOFF PASS pld_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pld_top_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The ECO'd top's mutant lines show the draw of release 1.1 outside the
patched logic and the same survivors (paths shortened):

::

   OPEN  mutants      1 of 2 items passed, 741 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 10 (all): pld_lane_buffer.sv:53: ...read_sel stuck at 1 in 'write_sel | read_sel'
           note: survivor 12 (all): pld_collect.sv:42: u_collect.in_valid[6] stuck at 1 ...
           note: survivor 21 (all): pld_sram_256x64.sv:11: u_lane3.u_pointers.g_half[1].u_sram.ce stuck at 1 ...
           note: survivor 23 (all): pld_sync.sv:14: u_reset_sync.settled stuck at 1 in 'if (rst) begin' ...
           note: survivor 27 (all): pld_lane_ctrl.sv:526: u_lane4.u_ctrl.done stuck at 1 in '~st_active | done' ...
           note: survivor 103 (control): pld_lane_ctrl.sv:341: u_lane1.u_ctrl.first_issue stuck at 1 ...
           note: survivor 109 (control): pld_lane_ctrl.sv:606: u_lane7.u_ctrl.send_group inverted ...

The control draw caught 18 of 20 (90%, bar 70%). One mutant of the draw
lies in the patched logic (6, the free count held from rising), and
``test=fill_progress`` caught it. The row ``pld_top_eco:mutants`` stays a
``tool:`` row, as ``pld_top:mutants`` does. The lane's mutant check passed
(90% and 90%).

Checks of the ECO'd top
-----------------------

::

   PASS  frozen       7 of 7 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  rtl          6 of 6 items passed, 207 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 216 s
   PASS  slack        54 of 54 items passed, 4214 s
   PASS  drc          3 of 3 items passed, 2811 s
           note: the deck ran on 696 of the die's 3480 windows; --seed draws others
           note: 740418 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 4483 s
   PASS  routing      6 of 6 items passed, 7792 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared

The frozen check counted 417 cells added, 46 removed, 53 resized, 14
moved and 859 nets rerouted. The payload wait goal read
``bench_payload_wait_cycles`` = 2 against at most 2.

.. list-table:: Figures (SS with 5% OCV unless the row says otherwise)
   :header-rows: 1

   * - figure
     - release 1.1 top
     - release 1.2 top
   * - setup slack, every mode and corner
     - +24.9 ps
     - +21.6 ps
   * - hold slack
     - +7.8 ps
     - +8.1 ps
   * - flat timing of both levels, setup and hold
     - +16.0 ps, +8.4 ps
     - +16.0 ps, +8.4 ps
   * - port registers from their mean at SS, TT, FF
     - 7.9, 6.7, 5.9 ps
     - 8.0, 6.8, 6.0 ps
   * - placed cells
     - 59,144
     - 59,515
   * - cell area
     - 8,297.2 um2
     - 8,341.9 um2
   * - power at peak, typical corner, with the lanes
     - 694.1 mW
     - 694.2 mW
   * - drop of both levels at 1.25 times peak (VDD, VDD_DEC, VSS)
     - 1.148%, 2.158%, 2.460%
     - 1.149%, 2.158%, 2.460%
   * - idle standard-cell power
     - 13.1% (29.1 of 223.1 mW)
     - 13.1% (29.2 of 223.3 mW)
   * - SLVT share, top
     - 19.6%
     - 19.6%
   * - stock-rule DRC markers not judged
     - 733,585 in 15 rules
     - 740,418 in 16 rules

The drop and idle figures of both levels barely move, since the ECO adds
fewer than 500 cells to the spine. The lane passed with the same figures
as in release 1.1 (setup +19.2 ps, hold +9.3 ps).

Own checks
----------

Every own check passed: floorplan (on the placement of release 1.1, which
the ECO keeps), slack of both final stages, SLVT, the equivalence of the
lane's and the ECO's final netlists (the ECO's against the patched RTL),
the four-state reset, isolation (11,220 top registers watched) and
testbench runs, the twelve testbench runs on the ECO's netlist, the scan
shift of all nine chains (longest 8,811), clocks at SS, TT and FF, flat
timing, drop per rail, idle power and the UPF check on the ECO's netlist.
``make handoff`` wrote its manifest (39 files, commit b9f359b, checkout
clean) and checked the folder against it.

DRC of the change
-----------------

The markers that the command does not judge rose by 6,833 over release
1.1's signing run. Its windows are nearly the same (the two draws together
name 697 distinct windows, ``scripts/drc_windows.py``), so most of the rise
lies in the windows that differ. One rule is new: 48 markers of V1.S.4,
clustered at x 104 to 116 um and y 170 to 215 um around cells that the ECO
resized and the legalizer shifted (``_41216_``, ``_43406_``, ``_43458_``).
The command counts V1.S.4 among the rules that stock blocks break, and the
router found no violation, but these markers come from the ECO's routing.

Not checked
-----------

* The release bars were not applied in this run.
* The extra DRC seeds of release 1.1 ran on its layout, not on the ECO's.
* No pattern generation or stuck-at coverage, and scan does not reach the
  ECO's 49 new registers.
