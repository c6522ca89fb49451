Anthracite-PLD release notes
============================

Release 1.3
-----------

Release 1.3 is the engine at commit 415b63c. It mends the lane's stream
window: a used-up high word now leaves its place at once, so a stream of
one posting a word passes four words in five cycles instead of three
(design review J5, run record "Lane stream window"). This is an RTL change
to the lane after the freeze, made by a new run of the lane. The top's own
stages, unchanged, build the top again from the lane's new views, and
release 1.2's functional ECO runs on that top as before, from the same
patches in ``eco/``. Its sign-off comes from ``make signoff`` in a clean
checkout, with the top's sign-off run again alone after it was killed
(run record "Release 1.3 sign-off run"). The lane is signed off. The ECO'd
top is not: it ends SIGNOFF OPEN with 29 checks passed and its mutant
check open on the ``tool:`` row of release 1.2, with the same draw and
survivors.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- Lane: a used-up word leaves slot 0 of the stream window even while slot 1
  is empty, and an empty slot 0 takes the next word as it arrives. On one
  posting a high word the steady spacing goes from 1.667 to 1.254 cycles a
  word at D = 2 and D = 4. Words of 2D postings or more stream as before.
  The lane gains about 300 cells in synthesis.
- Testbench: the run ``test=stream_window`` decodes lists of 220 words of
  one posting each on three lanes and halves and holds the steady spacing
  to 1.25 cycles a word. It fails at 1.667 on release 1.2. It is in the
  benches of the lane and of the top that the ECO starts from. The ECO'd
  top's bench keeps its twelve runs, the most that the sign-off command
  takes.
- Interface: "Sustained rate" holds D postings a cycle only where every
  high word holds at least 2D postings, and gives the start of a stream;
  "Stream window" gives the turnover of a place; and six other statements
  are closed (the walk's rate, pending configuration updates, list memories
  after a core reset, the ``pm_clk`` reset's hold-off of a power-up, and
  withdrawn queries).
- Lane flow: the global-route stage stops on more than 60 tracks of
  overflow, up from 30. The new netlist leaves 54 at the channel mouths,
  which the detailed router clears.
- Functional ECO: a new register joins the nearest leaf of its own clock's
  tree. On the new start the nearest register to one new register was a
  ``pm_clk`` one, and the ECO missed setup by 949 ps before this.
- The ECO's frozen table is generated again from the new start (144 cells).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

- ``pld_lane``: SIGNOFF PASS, 28 passed, 6 not applicable (frozen,
  antenna, rebuilt, levels, faults, record), with ``--record``; lane
  mutants 27 of 30 and 18 of 20, with the survivors of release 1.2.
- ``pld_top_eco``: SIGNOFF OPEN, 29 passed, mutants open (25 of 30
  against 26) on its ``tool:`` row, 4 not applicable (antenna, rebuilt,
  faults, record), with ``--record``. Setup +24.6 ps, hold +5.7 ps, 695.9
  mW at peak, payload wait 2 cycles.
- Own checks: every one passed. Flat timing +10.0 ps setup and +6.2 ps
  hold, port registers within 13.6 ps of their mean at SS, SLVT 21.8% and
  17.1%, idle power 13.3% of peak, drop at 1.25 times peak VDD 1.171%,
  VDD_DEC 2.272%, VSS 2.453%.

Open, waived and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Open, on the pending list:

- ``pld_top_eco:mutants`` (``tool:``), beside ``pld_top:mutants`` for the
  top that the ECO starts from. With the lane of release 1.3 the command
  draws the same mutants and leaves the same five survivors (10, 12, 21, 23
  and 27), 25 of 30 against 26, 18 of 20 in control logic. The causes, the
  stand-ins and the three missed attempts are those of release 1.2 below.

Not checked, or checked in part:

- DRC: the signing draw ran on 66 of the lane's 330 windows and on 696 of
  the top's 3,480, with 22,890 and 736,772 markers in stock rules not
  judged, 40 of them V1.S.4 at the top (32 among the ECO's cells west of
  the spine). No other seed has run on the layouts of release 1.3.
- The bench run ``test=stream_window`` is not in the ECO'd top's bench,
  which has the command's most of twelve runs. It runs in the benches of
  the lane and of the top that the ECO starts from.
- The interface's figures for streams over words of 2D postings or more
  rest on 72 sampled streams at D = 2 (run record "Lane stream window").
- LVS, pattern generation, current density, the top's power with the lanes
  off and the extraction corners, as in 1.1.
- Scan does not reach the ECO's 49 new registers.

Known weaknesses
~~~~~~~~~~~~~~~~

- The lane's global route leaves 54 tracks of overflow at the mouths of
  the low-bit channels, which the detailed router clears.
- The lane's LEF closes M6 over the lane apart from its edges.
- The clock's pin is on the north edge, in the channel between lanes 1 and
  2 (integration notes, "Clocks").
- The engine has more placed cells than the specification's "about
  300,000" (plan, "Size").
- The ECO's 49 new registers are on no scan chain.
- Hold repair at global route can put more buffers on a path than its hold
  check needs.

The weakness of release 1.2 in which sparse streams passed three words in
five cycles is fixed by this release.

Release 1.2
-----------

Release 1.2 is the engine at commit b9f359b. It changes the top's logic by
a functional ECO on the routed top of release 1.1, so that a data payload
no longer waits for STOP and NOT_RESIDENT queries (design review J4). The
lanes do not change. The frozen RTL and flow stay as they are, and make
still builds release 1.1's top from them byte for byte (the clean run below
gave the same final DEF and netlist as release 1.1's). The RTL and
testbench changes are patches in ``eco/``, which make applies to copies,
and the ECO is a scripted stage on release 1.1's routed database with a
sign-off configuration of its own (``signoff/pld_top_eco.toml``). Its
sign-off comes from one ``make signoff`` in a clean checkout (run record
"Release 1.2 sign-off run"). The lane is signed off. The ECO'd top is not:
it ends SIGNOFF OPEN on its mutant check alone, with the draw and survivors
of release 1.1, on a ``tool:`` row. A later ``make signoff RELEASE=1`` in
a clean checkout of commit e1b442a applied the release bars to the same
layouts, byte for byte. The same checks passed, and the top's mutant check
failed, since the release bars let no pending row keep a check open (run
record "Release 1.2 with the release bars").

Changes since 1.1
~~~~~~~~~~~~~~~~~

- Top (design review J4): a STOP, or a DECODE or SKIP that matches no half,
  is assigned to no half. The collector also reports STOPPED and
  NOT_RESIDENT end beats on a free count a lane, and half 0 is busy only
  while its in-use count holds more than the free ones. A payload waits
  only for the DECODE and SKIP queries that match its half and were
  accepted at or before its header, and ``fill_tready`` is 1 by cycle
  max(h, e) + 2 (interface, "Flow control of the fill stream"; integration
  notes, "Fill stream flow control"). ``qry_ready``, the drain and
  power-down are unchanged. The model follows it.
- Testbench (patch in ``eco/``): the run ``test=fill_progress`` keeps STOPs
  and polls for the list being loaded back to back across half-0 headers,
  checks the bound on every data payload of every run and prints
  ``payload_wait_cycles``. On release 1.1 it fails with 256 cycles, and
  ``random``, ``races`` and ``resets`` fail on the same check. The bench
  has twelve runs.
- ECO stage (run record "Functional ECO of the payload wait"): 51 changed
  registers found by random simulation against the routed netlist, 337
  cells added from the patched netlist's cones with 250 routed nets reused,
  80 more by repair, 46 dead cells removed, 722 nets routed again, no
  router violation. Setup +19.0 ps at SS and hold +8.5 ps at FF, as at the
  start. The equivalence check proves the ECO's netlist equal to the
  patched RTL.
- Hand-off: the top's GDS, netlist, SPEF, abstract, timing views and plain
  SDCs come from the ECO'd top.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict with ``--record``
     - checks
   * - ``pld_lane``
     - SIGNOFF PASS
     - 28 passed, 6 not applicable (frozen, antenna, rebuilt, levels,
       faults, record)
   * - ``pld_top_eco``
     - SIGNOFF OPEN
     - 29 passed, mutants open on its ``tool:`` row, 4 not applicable
       (antenna, rebuilt, faults, record)

The run used ``--record``, not the release bars, because the ECO'd top had
no figures in ``runs/signoff.csv`` yet; it wrote them. The run with the
release bars then gave the lane SIGNOFF PASS (29 passed, record 22 of 22)
and the ECO'd top SIGNOFF FAIL, 30 passed and mutants failed, since the
release bars let no pending row keep a check open (record 25 of 25). The
lane's layout is byte for byte release 1.1's, which passed the release
bars. Every own check of ``make signoff`` passed on the lane and the ECO'd
top: floorplan, slack, SLVT, the equivalence of both final netlists (the
ECO's against the patched RTL), the four-state reset, isolation and
testbench runs, the testbench on the ECO's netlist, the scan shift of all
nine chains, the clock check at SS, TT and FF, flat timing, drop per rail,
idle power and the UPF check. ``make handoff`` in the same run wrote the
manifest and checked the folder against it.

.. list-table:: Main figures of the ECO'd top (SS with 5% OCV unless the row says otherwise)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, every mode at SS, TT and FF
     - +24.9 ps
     - +21.6 ps
   * - hold slack
     - +7.8 ps
     - +8.1 ps
   * - flat timing of both levels, setup and hold
     - +16.0 ps, +8.4 ps
     - +16.0 ps, +8.4 ps
   * - placed cells, cell area
     - 59,144, 8,297.2 um2
     - 59,515, 8,341.9 um2
   * - power at peak, typical corner, with the lanes
     - 694.1 mW
     - 694.2 mW
   * - drop of both levels at 1.25 times peak (VDD, VDD_DEC, VSS)
     - 1.148%, 2.158%, 2.460%
     - 1.149%, 2.158%, 2.460% against 3%
   * - idle standard-cell power
     - 13.1% of peak
     - 13.1% of peak
   * - longest payload wait past max(h, e)
     - 256 cycles (patched testbench)
     - 2 cycles, goal at most 2

Open, waived and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Open, on the pending list:

- ``pld_top_eco:mutants`` (``tool:``), beside ``pld_top:mutants`` for the
  top of release 1.1. The ECO'd top draws the same mutants outside the
  patched logic and leaves the same five survivors, 25 of 30 against 26,
  18 of 20 in control logic. The causes and the three missed attempts are
  those of release 1.1 below. The one mutant drawn in the patched logic is
  caught by ``test=fill_progress``. Survivors 12 and 23 are proved to
  change no output on their cones, on the frozen and the patched RTL
  (``make survivor-proofs``, run record "Proofs of two top mutant
  survivors").

The ECO's frozen table lists, each as an exception with its reason, the
46 cells that the ECO removed as dead logic, the 14 resized cells that the
legalizer shifted and the 49 new registers on the clock tree. The other
allowances, the timing exceptions and the estimates are those of release
1.0 below.

Not checked, or checked in part:

- DRC: the signing run's deck ran on 696 of the top's 3,480 windows, with
  740,418 markers in 16 rules that stock blocks also break not judged.
  V1.S.4 is new among them: 48 markers around cells that the ECO resized
  and shifted. ``--seed 2`` on the ECO's layout passed, found 47 V1.S.4
  markers in the same places, and with the signing draw covered 1,077 of
  the 3,480 windows (30.9%). A run of ``--seed 3`` was stopped early.
- LVS, pattern generation, current density, the top's power with the lanes
  off and the extraction corners, as in 1.1.
- Scan does not reach the ECO's 49 new registers.

Known weaknesses
~~~~~~~~~~~~~~~~

- The lane's LEF closes M6 over the lane apart from its edges.
- The clock's pin is on the north edge, in the channel between lanes 1 and
  2 (integration notes, "Clocks").
- The engine has more placed cells than the specification's "about
  300,000" (plan, "Size").
- The ECO's 49 new registers are on no scan chain, and its routing left 48
  V1.S.4 markers that the sign-off command does not judge.
- Hold repair at global route can put more buffers on a path than its hold
  check needs.

The weakness of release 1.1 in which a payload for half 0 waited for STOP
and NOT_RESIDENT queries is fixed by this release.


Release 1.1
-----------

Release 1.1 is the engine at commit 8a99d96. It changes one lane unit
after the RTL freeze, so both levels are built again, and its sign-off
comes from one ``make signoff RELEASE=1`` in a clean checkout (run record
"Release 1.1 sign-off run"). The lane is signed off. The top is not: it
ends SIGNOFF FAIL on its mutant check alone, which stays at 25 of 30
against 26 with the same survivors, on the same ``tool:`` row as in 1.0.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Lane (design review J2): a descriptor whose n exceeds the set bits that
  its half's high region holds no longer lets a stream read past the
  packet's last word. The lane counts the set and cleared bits of the
  words that the last high-region packet wrote, stops the stream at the
  last of those set bits, and ends at once a DECODE or SKIP that starts
  past them. The interface gives the outcome ("Query port", "Descriptor
  that does not match its data") and the model follows it.
- Lane floorplan: the outline stays at the frozen 212.544 x 146.880 um,
  where the larger netlist had made the script derive 147.456 um.
- Top ECO stage: hold buffers come off paths that miss setup while their
  hold slack at FF stays above 5 ps. It removed none on the release
  layout, and 658 on a build in which hold repair had buffered the result
  ports (run record "Lane descriptor bound and the top's result port hold
  buffers").
- Testbench: the run ``test=gaps`` decodes and skips on every lane and
  half lists with runs of 1 to 47 empty high words (design review J1), and
  the limits run checks the over-long descriptor's outcome, its end-beat
  cycles and a well-formed list after it on the same lane. ``quiet()`` now
  waits for a fill in progress, so the races run really waits for its
  fills. The bench has eleven runs.
- Hand-off (J3): ``MANIFEST.txt`` lists every file with its size and
  SHA-256, the commit and whether the checkout was clean, and each plain
  SDC states ``set_units -time ps -capacitance fF``.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict with the release bars
     - checks
   * - ``pld_lane``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels,
       faults)
   * - ``pld_top``
     - SIGNOFF FAIL
     - 29 passed, mutants failed, 4 not applicable (frozen, antenna,
       rebuilt, faults)

The record check passed at both levels (22 and 24 figures within 2% of
``runs/signoff.csv``). Every own check of ``make signoff`` passed in the
same run: floorplan, slack, SLVT, the equivalence of both final netlists,
the four-state reset, isolation and testbench runs, the testbench on the
top's netlist, the scan shift of all nine chains, the clock check at SS,
TT and FF, flat timing, drop per rail, idle power and the UPF check.
``make handoff`` in the same run wrote the manifest and checked the
folder against it, and every plain SDC passed its comparison.

.. list-table:: Main figures (SS with 5% OCV unless the row says otherwise)
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, every mode at SS, TT and FF
     - +19.2 ps
     - +24.9 ps
   * - hold slack
     - +9.3 ps
     - +7.8 ps
   * - flat timing of both levels, setup and hold
     -
     - +16.0 ps, +8.4 ps
   * - cell area
     - 6,520.2 um2
     - 8,297.2 um2
   * - power at peak, typical corner
     - 81.5 mW
     - 694.1 mW with the lanes
   * - drop of both levels at 1.25 times peak (VDD, VDD_DEC, VSS)
     -
     - 1.148%, 2.158%, 2.460% against 3%
   * - idle standard-cell power
     -
     - 13.1% of peak

Open, waived and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Open, on the pending list:

- ``pld_top:mutants`` (``tool:``). 25 of 30 caught at the top against 26,
  18 of 20 in control logic, with the draw of 1.0. Survivors 10 and 21 hold
  an SRAM enable on; the command sets such survivors aside by its own rule
  but does not try at this size, and the four-state testbench's macro
  watcher stands in and fails on both. Survivors 12 and 23 are equivalent
  and the command's proofs leave them undecided. Survivor 27 changes no
  cycle once the lane stops a stream at the bits written (design review J1
  and J2). Three attempts have missed the bar.

The allowances in the sign-off configuration, the timing exceptions and the
estimates are those of release 1.0 below, with their reasons.

Not checked, or checked in part:

- DRC: the command runs its deck on a sample of the die's 10 um windows,
  and does not judge markers in rules that stock blocks also break.
  In the signing run the lane's deck ran on 66 of its 330 windows
  and the top's on 696 of 3,480, a fifth of each die, with 22,888 and
  733,585 markers in 10 and 15 such rules not judged. Seeds 2 and 3 at the
  lane passed on the same layout, and the three lane runs together checked
  124 of the 330 windows (37.6%). Seeds 2 and 3 at the top, run later on
  the same layout, passed too, and the three top runs together checked
  1,372 of its 3,480 windows (39.4%) (run record "Release 1.1 sign-off
  run").
- LVS: ASAP7 has no LVS deck here. The command traces the GDS's metal and
  vias to the cells' pins and extracts no device, and at the top it takes
  the lanes as traced to their pins without looking inside them.
- The whole ``make signoff`` with ``--record`` was not run on these
  layouts. ``runs/signoff.csv`` was renewed by a whole ``--record`` run of
  the lane and by a ``--record`` run of the top's checks that carry its
  figures, and the release run's record check compared against both.
- No pattern generation or stuck-at coverage, no current density limits,
  no power of the top alone with the lanes off, one extraction deck for
  every corner, as in 1.0.

Known weaknesses
~~~~~~~~~~~~~~~~

- The lane's LEF closes M6 over the lane apart from its edges.
- A data payload for half 0 also waits for STOP and NOT_RESIDENT queries to
  its lane that are accepted after its header (interface, "Flow control of
  the fill stream").
- The clock's pin is on the north edge, in the channel between lanes 1 and
  2 (integration notes, "Clocks").
- The engine has more placed cells than the specification's "about
  300,000" (plan, "Size").
- The fill and query port data registers lost their reset after the RTL
  freeze (design review H2), and the lane's descriptor bound was added
  after it (J2).
- Hold repair at global route can put more buffers on a path than its hold
  check needs; the ECO stage takes them off only where setup needs it.


Release 1.0
-----------

Release 1.0 is the engine at commit 9624c3d: the top ``pld_top`` with
eight ``pld_lane`` partitions, routed to GDS at both levels at 714 ps in
ASAP7, with the hand-off views that ``make handoff`` builds. The commits
after it add this page, run records, corrections to the notes and the
README, and ``make check-tools``, which looks for the build's
prerequisites. None of them changes a built file.

The lane is signed off. The top is not: its sign-off ends with the mutant
check open, on a row that names a fault of the sign-off command, and every
other check passes. The verdicts below come from one ``make signoff
RELEASE=1`` from a clean checkout of commit 9624c3d (run record "Release
1.0 sign-off run"), which applies the release bars at both levels.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, 25 modules, decode width 2
     - ``rtl/``
   * - reference model and generated test cases
     - ``model/``, ``tests/cases/``
   * - self-checking top-level testbench, ten runs
     - ``tb/``
   * - four-state reset, isolation and scan shift benches
     - ``tests/``
   * - constraints of every mode of both levels
     - ``constraints/``
   * - UPF of both domains and its check
     - ``upf/``
   * - synthesis, floorplan, grid, placement, scan, clock tree, routing,
       ECO and GDS scripts
     - ``tools/``, ``flow/``, ``Makefile``
   * - own checks of what the sign-off command does not measure
     - ``flow/checks/``, ``scripts/``, ``flow/checks.mk``
   * - sign-off configuration, limits and the pending list
     - ``signoff/``
   * - hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
       plain SDC of each mode and corner, UPF, bump, pin and scan chain
       tables
     - built by ``make handoff`` into ``build/handoff`` (not committed)
   * - specification and notes: plan, interface, design review, integration
       notes, static IR drop, isolation simulation
     - ``doc/``
   * - run table and run records
     - ``runs/``

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict with the release bars
     - checks
   * - ``pld_lane``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels,
       faults)
   * - ``pld_top``
     - SIGNOFF FAIL
     - 29 passed, mutants failed, 4 not applicable (frozen, antenna,
       rebuilt, faults)

Without the release bars the top ends SIGNOFF OPEN, since its one failing
check is on the pending list (run record "Top sign-off, fourth whole
run"). The layouts of both runs are the same, netlist for netlist, and the
record check passed at both levels (22 and 24 figures within 2% of
``runs/signoff.csv``).

Every own check of ``make signoff`` passed in the same run: floorplan,
slack, SLVT, the equivalence of both final netlists, the four-state reset,
isolation and testbench runs, the testbench on the top's netlist, the scan
shift of all nine chains, the clock check at SS, TT and FF, flat timing,
drop per rail, idle power and the UPF check.

.. list-table:: Main figures (SS with 5% OCV unless the row says otherwise)
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, every mode at SS, TT and FF
     - +17.0 ps
     - +24.2 ps
   * - hold slack
     - +9.3 ps
     - +8.6 ps
   * - flat timing of both levels, setup and hold
     -
     - +13.4 ps, +9.3 ps
   * - placed cells
     - 46,509
     - 57,836
   * - power at peak, typical corner
     - 80.2 mW
     - 684.1 mW with the lanes
   * - drop of both levels at 1.25 times peak (VDD, VDD_DEC, VSS)
     -
     - 1.149%, 2.138%, 2.418% against 3%
   * - idle standard-cell power
     -
     - 13.1% of peak

Open, waived and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Open, on the pending list:

- ``pld_top:mutants`` (``tool:``). The main testbench catches 25 of 30
  mutants at the top against 26, and 18 of 20 in control logic. Two
  survivors hold an SRAM enable on, which the command sets aside by its
  own rule but does not try at this size. The four-state testbench's
  macro watcher stands in and fails on both. Two survivors are
  equivalent, and one needs a descriptor with more postings than set bits
  (design review row H6, run record "Top mutants and the set-aside rule").

Allowances in the sign-off configuration:

- ``qry_data[59]``, ``[62]`` and ``[63]`` are unread inputs, because the
  query word leaves these bits ignored (interface, "Query port").
- Scan inputs that only the netlists have are held at 0 in the netlist
  simulations (``scan_en``, and ``scan_mode`` at the top).

Timing exceptions, each with its reason in the constraints:

- Outside shift, the paths into the lanes' ``scan_in`` pins and through
  their ``scan_out`` pins are false, because every lane's ``scan_en`` is 0
  there. The probe testbench asserts this in every cycle.
- Each crossing into a synchronizer's first stage, and each asynchronous
  reset input, is held to one clock period with no hold check.

Estimates:

- The SRAMs have a typical view only, which sign-off derates by 10%. Every
  slack through a macro, and the lane's Liberty views, rest on it.
- Power and drop take each 256x128 macro at 4 mW and each 256x64 at 2 mW,
  active every cycle, as the specification says.

Not checked:

- No pattern generation or stuck-at coverage: scan is checked by a shift
  simulation through every chain.
- Current density: the kit's technology files give no limits.
- The top's own power with the lanes off.
- The kit has one extraction deck, so the SPEF of every corner holds the
  same wires.

Known weaknesses
~~~~~~~~~~~~~~~~

- The lane's LEF closes M6 over the lane apart from its edges, so the top
  crosses the lanes on M7 only.
- A data payload for half 0 also waits for STOP and NOT_RESIDENT queries to
  its lane that are accepted after its header, so a steady stream of those
  can hold it (interface, "Flow control of the fill stream").
- The clock's pin is on the north edge, in the channel between lanes 1 and
  2 (integration notes, "Clocks").
- The engine has 429,908 placed cells against the specification's "about
  300,000" (plan, "Size").
- The fill and query port data registers lost their reset after the RTL
  freeze at commit e1c1979 (design review row H2).
- The plain SDCs hold no ``set_units`` line. Their figures are in ps and
  fF (integration notes, "Views").
- ``build/handoff`` holds no list of its files, so the integration notes
  must go with it.

Building
~~~~~~~~

``make check-tools`` names anything missing, ``make handoff`` builds every
view, and ``make signoff`` builds both levels and runs the sign-off command
and every own check. The README gives the prerequisites and every target.
