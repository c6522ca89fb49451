Anthracite-PLD release 1.0
==========================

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
--------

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
-----------------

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
--------------------------------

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
----------------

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
--------

``make check-tools`` names anything missing, ``make handoff`` builds every
view, and ``make signoff`` builds both levels and runs the sign-off command
and every own check. The README gives the prerequisites and every target.
