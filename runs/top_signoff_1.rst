Top sign-off, first whole run
=============================

We ran the sign-off command over the final top of commit 94f556f (the
routed top after its ECO stage, with the lane of "Lane sign-off, second
whole run" as a hardened block) in every mode and at every corner. The
lane's own run had passed on the same GDS.

A first run with four cores (``-j 4``) was stopped after 56 minutes, with
212 of the 696 DRC windows done, since it would not have ended within the
working session. The configuration fixes below came from it. The whole run
recorded here was then started again on the same layout with twelve cores
(``signoff run signoff/pld_top.toml -j 12 --record``).

Failures and what followed
--------------------------

structure
  Three bits of the query word, ``qry_data[59]``, ``[62]`` and ``[63]``,
  are read by nothing. The interface leaves them ignored, so they are now
  listed as unread inputs with that reason, and the check passes (7 of 7
  items).

crossings
  The configuration had no crossing entries. The four crossings (the power
  handshake both ways through its synchronizers, both reset synchronizers
  and the pm_clk domain's alive flag) now have theirs, and the check passes
  (8 of 8 items).

equiv and rtl, macros
  ::

    fail macros: 8 of 3128 macro inputs differ from the synthesised netlist:
      u_lane0/scan_in[0], u_lane0/scan_in[1], ... and 3 more

  The stitch puts the top's own flops of chain j in front of lane 0, so
  lane 0's ``scan_in`` comes from the last of them and not from the scan
  port register as in the RTL. Only test mode reads it. The configuration
  cannot list an instance pin as inserted, so the items stand in
  ``signoff/pending``. The equivalence check proves the final netlist equal to the RTL
  with that pin tied to 0 in both copies. A stitch that appends the top's
  flops after lane 7 would leave the lane pins as in the RTL, and is the
  fix for the next layout.

gatesim, power and ir
  ::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
      cycle 1218: slot 1: query 1 DECODE 56 on lane 1 half 0 accepted at 1208
      ended NOT_RESIDENT after 0 of 3055 postings, expected ENDED
    fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error:
      pld_lane_ctrl.sv:600: Assertion failed in pld_tb.dut.u_u_lane3.u_ctrl
    error run: the workload test=workload fails on the final netlist

  Every run fails on both netlists of the top, with the lanes as RTL, in
  the command's zero-delay two-state simulation. Queries to lanes 1, 2, 3,
  5 and 6 end NOT_RESIDENT, while lanes 0 and 4 decode. On the final
  netlist the runs first stop at time 0 on the lanes' own assertions,
  which see their random start before the core reset reaches them. The
  power and drop checks need the workload on the final netlist and were
  not measured. The equivalence check proves both netlists equal to the RTL, and the
  four-state simulations of the final netlists pass: the reset check, the
  isolation check with the routed lanes (decode correct on every lane
  after power returns) and the probe testbench. The sign-off testbench
  itself, all 10 runs, passes on the final top netlist with the lanes as
  RTL in the four-state simulator with the kit's cell models (``make
  xsim-netbench XSIM_STAGE=final``, 71 s), where the workload gives 15,844
  postings per kcycle. The failure therefore lies in the command's
  two-state simulation of this netlist, and the rows stand with reasons
  starting with ``tool:``. The lane clock gates are the only latch cells at
  the top, and their model is the likely difference.

mutants
  25 of 30, against 26, as in the pending row of the earlier runs.

drc
  ::

    fail rule/V4.S.1-2-3: 18 of 'Min. spacing between V4 : 33nm' at
      (152.89, 247.72) in pld_top, (153.76, 247.72) in pld_top, ... and 15 more

  All 18 lie at y 247.72 um, the lower edge of the upper lane row, where
  the top's via to a lane pin stands beside the lane's own via. The lane's
  abstract keeps its metal within 1 um of the edges but not its cuts, so
  the top's router could not see them. The deck ran on 696 of the die's
  3,480 windows, and 617,422 markers lie in 15 rules that stock blocks
  break too.

Checks that pass
----------------

These passed in the whole run: lock, size, design, structure (7 items),
bench (14), coverage, crossings (8), placement, grid (9 items, with the
bumps' feed points), LVS (7 items) and macros (7 items). equiv and rtl pass
every item but those in ``signoff/pending``.

Figures
-------

Timing on the command's own extraction passes in every mode and at every
corner::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  corners      14 of 14 items passed

The flow's figures for the same layout, on its extracted parasitics in
func: setup +9.5 ps at SS, hold +29.0 ps at SS and +9.2 ps at FF, no
router violation, port registers within 5.2 ps of their mean arrival.
Flat timing of the top with its eight lanes (``make flat-timing``): setup
+8.7 ps and hold +9.2 ps over func, lanes_off and shift at SS and FF.

The run had not reported routing, clocks, sdc, constrained, exceptions,
levels, goals and record when this record was written, 70 minutes in, and
it ended with the working session, so those checks and the run's verdict
are not known, and the command's run table has no row for the top yet.

Not done or not checked
-----------------------

- Power and drop at the top were not measured by the command, so the sum
  of the drops per rail (``make check-ir``) cannot run, and the grid-only
  estimate stands in.
- The SRAM views are typical only, so slack through a macro is an estimate.

Later finding
-------------

The gate-level failures were the testbench's, not the command's: the
simulator computed the netlist's query-lane decode from the bench's
virtual interface only at time 0. Run record "Top gate-level simulation:
the testbench's driven inputs" gives the trace and the fix.
