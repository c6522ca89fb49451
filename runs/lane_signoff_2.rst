Lane sign-off, second whole run
===============================

The lane of commit 94f556f, with the channel strap pairs of "Lane sign-off,
first whole run" and its scan enable tree repaired for slew, passes every
check of the sign-off command (``signoff run signoff/pld_lane.toml -j 4
--record``, 29 minutes beside other runs)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pld_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Runs between the two
--------------------

The lane of the new grid first failed the electrical check: seven ``SE``
pins of the select network's flops reached 335 ps of slew at SS against the
320 ps limit, in the func and shift modes. A repair margin of 10% on slew
and load made it 345 ps, because the flow never saw the net. ``scan_en`` is
held by case analysis in both modes, and timing gives a constant net no
slew, so the repair left its tree alone. The route stage now lifts the case
on ``scan_en`` while it repairs and sets it again afterwards, and the top's
route stage does the same for ``scan_en`` and ``scan_mode``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - setup / hold slack, worst mode and corner (ps)
     - +15.6 / +9.3
     - +17.0 / +9.3
   * - static drop (VDD)
     - 0.694%
     - 0.271% (lane share 0.4%)
   * - utilization, cells, taps and macros over the core
     - 
     - 63.7%
   * - power at the workload (typical corner)
     - 80.2 mW
     - 80.2 mW
   * - router violations / DRC markers judged
     - 0 / 0
     - 0 / 0
   * - wire length
     - 393,290 um
     - 397,446 um

The flow's own figures for the same lane, on its extracted parasitics in
the func mode: setup +13.4 ps at SS, hold +25.7 ps at SS and +9.4 ps at FF,
23 tracks of global-route overflow before detailed routing, 50,971 cells.

Not done or not checked
-----------------------

- The DRC deck ran on 66 of the lane's 330 windows. 22,432 markers lie in
  10 rules that stock blocks break too, which the command does not judge.
- The SRAMs have typical views and no layout, so slack through a macro,
  power and drop are estimates, and the macros are black boxes in LVS.
- The mutation check set aside 9 mutants by its own rule (idle RAM pins,
  unused reads, order of words, scan mode) and left two survivors of the
  drawn set, above its bar.
