Lane synthesis and the decode width
===================================

The lane was synthesized at the slow corner (SS Liberty of LVT, RVT and SLVT,
typical-only SRAM views) against ``constraints/pld_lane_func.sdc`` at 714 ps,
with registers kept by name and polarity. The first synthesis ran with the
package at ``DECODE_WIDTH = 4``. For the trial widths, ``make synth-counts``
reads a copy of the package with the constant replaced, in each trial's own
folder under ``build/pld_lane/``, so the committed package is unchanged. The
trial at the package's own width gives a netlist identical to that of
``make lane-synth``.

Results
-------

Standard cells exclude the ten SRAMs (8 x fakeram_256x128 and 2 x
fakeram_256x64, 12,640 um2). The slack is the synthesis estimate of the layout
before placement and repair.

.. list-table::
   :header-rows: 1

   * - D
     - cells
     - flops
     - cell area (um2)
     - LVT
     - RVT
     - SLVT
     - estimated miss at 714 ps
   * - 2
     - 38,981
     - 7,375
     - 5,340
     - 21.4%
     - 66.2%
     - 12.4%
     - 6 ps
   * - 3
     - 41,537
     - 7,507
     - 5,592
     - 14.3%
     - 72.5%
     - 13.2%
     - 58 ps
   * - 4
     - 42,742
     - 7,639
     - 5,791
     - 14.4%
     - 76.8%
     - 8.8%
     - 207 ps

The synthesis log of the first run (D = 4) names the latest path as
``u_ctrl.c_base[0]`` to ``u_ctrl.c_threshold[23]``, the target compare of the
skip.

Reading
-------

- Every width is over the planned 34,000 cells. D = 2 is the nearest, at
  38,981, and it takes only 9% off D = 4, not the third that the plan expected.
  About 7,400 of the cells are flops at every width, and they do not scale
  with D.
- At D = 2 and 3 the latest path runs from ``u_ctrl.c_width`` into the address
  of the low-bit SRAMs, which is the index times L stage. At D = 4 it is the
  32-bit clamp of target minus base into ``u_ctrl.c_threshold``, which was
  built as a chain of full adders 29 cells deep.
- SLVT stays at 13% or less of the cells after synthesis, against a limit of
  28%. Timing repair at placement raises it (see the placement records).

The package was then set to D = 2. The flow derives the floorplan from
whatever the package gives, so the change needed only ``make lane-place``.

Rerun on later RTL
------------------

The lane's RTL changed after the decision. The same trials on it:

.. list-table::
   :header-rows: 1

   * - D
     - cells
     - flops
     - cell area (um2)
     - LVT
     - RVT
     - SLVT
     - estimated miss at 714 ps
   * - 2
     - 39,743
     - 7,324
     - 5,392
     - 16.5%
     - 68.8%
     - 14.7%
     - 40 ps
   * - 3
     - 41,676
     - 7,456
     - 5,648
     - 25.1%
     - 57.9%
     - 17.0%
     - 27 ps
   * - 4
     - 42,658
     - 7,588
     - 5,789
     - 16.2%
     - 69.4%
     - 14.4%
     - 121 ps

D = 2 is still the nearest to 34,000 cells. Its latest path now runs from
``u_select.se_offset`` to ``u_ctrl.rd_from``. Placement and repair closed it
(run record "Lane placement 2").

Not checked
-----------

The equivalence check was not run. Its inputs (``stages/``, the register
record and the reference) are written beside each netlist.
