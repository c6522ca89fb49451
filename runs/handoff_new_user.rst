Hand-off build from a clean checkout
====================================

The hand-off was built from a clean clone of commit 9624c3d by following
only the README and the integration notes, in an empty environment with
``FLOW_HOME`` and ``PYTHON_EXE`` set as the README says, at the default of
4 threads.

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - exit
   * - ``make handoff``, empty build folder, RTL to every view
     - 11 min 48 s
     - 0
   * - ``make handoff`` again, nothing changed
     - 7 s
     - 0, nothing rebuilt
   * - ``make check-upf``
     - 4 s
     - 0

The build folder took 7.0 GB. The layouts came out the same as those of
run record "Top sign-off, fourth whole run" (46,509 cells a lane and 57,836
in the top, SLVT 23.2% and 16.6%), and every reference pin of the
integration notes' table was written again at SS, TT and FF. All 15 plain
SDCs passed their comparison with a largest difference of 0.000 ps. Every
file of the hand-off table was present and not empty.

What the reading found
----------------------

The integration notes were wrong or silent in these places, which the
commit after this build corrects in the notes and the plan:

- The lane LEF's signal pins are all on M5, not on M4 and M5, and the LEF
  also holds short M1 and M2 rail stubs on its east and west edges.
- The scan port budget is 142 ps, not 142.8, because the constraint
  divides 714 by 5 in integers.
- The plain SDCs hold no ``set_units`` line, so a timer whose first library
  is in ns would read their ps figures as ns.
- The chip's UPF readers may refuse the per-instance isolation lines
  (``set_isolation -update -instance``), which ``make check-upf`` takes,
  and most clamp gates take the pass net through repair buffers.
- The scan chain tables' columns and the way a top chain's length is
  found were not described.
- The lowest east pin stands at y = 148.9 µm, not 149.
- The Liberty area of a level is the sum of its cells, not its outline.

Two points were met in the build itself:

- With ``FLOW_HOME`` left unset the first step stopped with a path that
  names no variable. ``make check-tools`` now names it.
- ``build/handoff`` holds no list of its own files, so the views reach the
  chip without the notes. This is left as it is.

The SDCs' missing units are left as they are in release 1.0 and listed in
its release notes.
