Top grid, first measured drop and the lanes' M8 straps
======================================================

The sign-off command measured the top's power and drop for the first time
once the testbench ran on the final netlist (run record "Top gate-level
simulation: the testbench's driven inputs"). The run was
``signoff run signoff/pld_top.toml --only power,ir`` on the layout of
commit 0838842::

  total   685.2 mW on the run test=workload, mode func, corner TT
          (each pld_lane with the 80.23 mW of its own run)
  drop/VDD      1.2001 % (at most 2), 8.4 mV at the west edge
  drop/VDD_DEC  1.9131 % (at most 2), 13.4 mV at u_lane3
  drop/VSS      2.0881 % (at most 2), 14.6 mV at u_lane4   fail

The grid-only estimate before layout had assumed 51 mW a lane and 60 mW
in the spine, and read 1.27% on VDD_DEC and 1.24% on VSS. With the measured
powers (44 mW of lane cells beside the 36 mW of SRAMs the specification
sets, and 43 mW in the spine) the same estimate reads 1.99% and 1.94%,
within 0.15 points of the command, so it serves to compare grids. The
settings now hold the measured powers.

Cause
-----

Each lane's current reaches its six VDD_DEC and six VSS bumps laterally
through the top's M8 and M9 straps, 1.6 um wide on an 8 um pitch for each
pair, so each net covers a fifth of each layer. The worst points lie
between bump rows, at lane pins about 25 um from the nearest bump of
their net. The lanes in the edge columns, with bumps on one side only,
are the worst.

Trials
------

Each trial rebuilt the floorplan and ran the estimate (about 13 s). The
two that were routed are marked with the router's result.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD_DEC
     - VSS
   * - as built: M8 and M9 1.6 um wide, spacing 2.4 um, pitch 8 um
     - 1.99%
     - 1.94%
   * - M8 and M9 2.0 um wide in the spine and the lanes, pitch 8 um
     - no grid: the lanes' grids were cut off from the spine's
     - 
   * - the lanes' M8 2.0 um wide, spacing 2.0 um, pitch 8 um
     - 1.74%
     - 1.72%; routed with 18 violations on M8
   * - the lanes' M8 2.0 um wide, spacing 1.0 um, pitch 6 um
     - 1.49%
     - 1.47%; routed with 102 violations on M8
   * - the same, with the spine grid's M8 pieces taken out of the channels
     - 1.49%
     - 1.48%

Every router violation of the two routed trials lay on M8 in the channels
between the lanes: wires wider than the layer's 2.0 um, and shorts and
spacing faults between VDD_DEC and VSS. A probe of the floorplan showed
the cause. The spine grid covers the whole core, so it also draws its
VDD and VSS straps on M8 in the channels, on its own 8 um pitch. The VDD
pieces were already removed there. A VSS piece (1.6 um at y 252.2 um in
the channel at x 650.8 um) overlapped the lanes' VSS bridge (2.0 um at y
251.68 um) into a wire 2.12 um wide, and on the 6 um pitch such pieces met
the VDD_DEC bridges too. The VSS pieces in the channels feed no cell and
now go with the VDD ones, with their vias.

The last row is built. M8 runs within each region only, and the lanes of a
row are bridged across the channels on M8 at the same pitch, so its pitch
over the lanes is free of the spine's. 2.0 um is the layer's widest wire,
and 1.0 um the spacing that the layer's table asks between wires that
wide. M9 keeps its pitch, because the VSS bridges over the lane-spine edges
join straps that stand in line. Scaled by the estimate, the command's VSS
drop would come to about 1.6%. The routed result and the measured drop are
in "Top sign-off, second whole run".
