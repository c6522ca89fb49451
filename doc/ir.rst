Anthracite-PLD static IR drop
=============================

The engine has three supply nets. VDD feeds the spine's cells, VDD_DEC the
eight lanes and their SRAMs, and VSS both. The top's grid on M8 and M9
takes each net from its bumps (130 on a 50 µm pitch) to the spine's cells
and to the lanes' M6 pins, and each lane's own grid takes VDD_DEC and VSS
from those pins to its cells and SRAMs. The lane's VDD is the top's
VDD_DEC and the lane's VSS is the top's VSS, so on those two rails the
drops of both levels add.

The specification's limit is 3% of the 0.7 V supply on each rail at 1.25
times peak power, which is 2.4% at the peak workload. Of that, the top's
grid may take 2.0% and the lane's grid 0.4%. Sign-off judges each level
against its share, and ``make check-ir`` adds the levels on each rail and
judges the sum at 1.25 times peak against 3%.

Power model
-----------

The drop is static, at the power of the peak workload at the typical
corner, where every lane decodes and skips while the fill writes every
cycle, and each 256x128 SRAM counts as 4 mW and each 256x64 as 2 mW, active
every cycle. The top takes each lane as one load of the 80.23 mW of the
lane's own run (642 mW on VDD_DEC, 42.2 mW of spine cells on VDD, 684 mW
in all), and feeds each net at its bumps, at four points along every M9
strap under a pad (152 points on VDD, 432 on VDD_DEC and 580 on VSS). The
lane is fed at its 84 M6 pin shapes of each net, taken as ideal.

Results
-------

All figures are from run record "Top sign-off, fourth whole run", on commit
aae593d, at the peak workload.

.. list-table:: Worst static drop of each net
   :header-rows: 1

   * - level
     - net
     - drop
     - worst node (x, y in µm)
     - level's share
   * - top
     - VDD
     - 0.919% (6.43 mV)
     - ``hold29392`` at the west edge of the spine (2.835, 164.430)
     - 2.0%
   * - top
     - VDD_DEC
     - 1.440% (10.08 mV)
     - the supply node of ``u_lane3`` (761.184, 283.604)
     - 2.0%
   * - top
     - VSS
     - 1.677% (11.74 mV)
     - the supply node of ``u_lane4`` (106.272, 111.244)
     - 2.0%
   * - lane
     - VDD
     - 0.271% (1.89 mV)
     - ``clkbuf_4_8__f_clk`` (100.386, 23.490)
     - 0.4%
   * - lane
     - VSS
     - 0.257% (1.80 mV)
     - ``clkbuf_4_12__f_clk`` (126.684, 40.500)
     - 0.4%

.. list-table:: Drop per rail, both levels added
   :header-rows: 1

   * - rail
     - adds
     - at peak
     - at 1.25 times peak
     - limit
   * - VDD
     - top VDD
     - 0.919%
     - 1.149%
     - 3%
   * - VDD_DEC
     - top VDD_DEC and lane VDD
     - 1.711%
     - 2.138%
     - 3%
   * - VSS
     - top VSS and lane VSS
     - 1.935%
     - 2.418%
     - 3%

``make check-ir`` took these sums from both levels' reports in the same
run::

  VDD      sum      0.919%, at 1.25 times 1.149% against 3%: PASS
  VDD_DEC  sum      1.711%, at 1.25 times 2.138% against 3%: PASS
  VSS      sum      1.935%, at 1.25 times 2.418% against 3%: PASS
  drop per rail: PASS

Every rail is within the limit. VSS has the least margin, 0.58 points at
1.25 times peak. A static drop scales with the current, so each figure at
1.25 times peak is the peak figure times 1.25.

The sign-off command passed its ir check at both levels in this run. The
lane's report gives::

  drop/VDD  pass  0.27071 % (at most 0.4), 1.89 mV at clkbuf_4_8__f_clk (100.386, 23.49)
  drop/VSS  pass  0.25729 % (at most 0.4), 1.8 mV at clkbuf_4_12__f_clk (126.684, 40.5)

and the top's report gives::

  drop/VDD      pass  0.919 % (at most 2), 6.43 mV at hold29392 (2.835, 164.43)
  drop/VDD_DEC  pass  1.44 % (at most 2), 10.1 mV at u_lane3 (761.184, 283.604)
  drop/VSS      pass  1.6774 % (at most 2), 11.7 mV at u_lane4 (106.272, 111.244)

The tables above give the same figures, read from the run's drop tables by
the script that draws the maps, with one more digit.

Each lane is one node in the top's tables. The lanes of the upper row sit
at 1.415 to 1.440% on VDD_DEC and those of the lower row at 1.210 to
1.306%. On VSS the west column is the worst, lane 4 at 1.677% and lane 0 at
1.598%, and the other six lanes lie between 1.234 and 1.494%.

Drop maps
---------

The maps show the drop of every supply pin of a net in percent of 0.7 V,
the colour scale running from 0 to the net's worst drop. Grey is where the
net has no pin in the table. On the top that is all of each lane, which
appears only as its supply node on VDD_DEC and VSS. The net's bumps are
drawn as open squares and the worst node is ringed.

.. figure:: ir_top_VDD.png

   Top, VDD. The drop is highest at the west edge, about 66 µm from the
   nearest VDD bump (33.7, 222.3).

.. figure:: ir_top_VDD_DEC.png

   Top, VDD_DEC, one node a lane.

.. figure:: ir_top_VSS.png

   Top, VSS. The spine's cells and the eight lane nodes.

.. figure:: ir_lane_VDD.png

   Lane, VDD (the top's VDD_DEC). The SRAM row is grey but for one node an
   SRAM and the cells of the pair channels.

.. figure:: ir_lane_VSS.png

   Lane, VSS.

.. figure:: bumps_top.png

   Bump map of the top: 17 VDD and 17 VSS bumps over the spine, 6 VDD_DEC
   and 6 VSS over each lane, and none on a channel or a lane-spine edge.

The maps are generated files and are not edited. ``make doc-ir`` writes
them with ``scripts/drop_picture.py`` from the drop tables of a sign-off
run (``IR_REPORTS_TOP`` and ``IR_REPORTS_LANE`` name its two ir folders),
the top's floorplan summary and its bump table. The script fails on a
missing or empty table, a table without its columns, a value that is not a
number and a pin far from its net's level. Each call prints the worst drop and its
place, for example::

  pld_top VSS: worst drop 1.67757 % (11.74 mV) at u_lane4 (106.272, 111.244), 2698618 pins, ground net, scale 0 to 1.678 %

Not checked
-----------

* The drop is static only. No dynamic drop was analysed.
* Current density is not judged. The sign-off run writes each segment's
  current beside the drop tables.
* SRAM power is the specification's figure, not a measurement, and the
  activity comes from a run without cell delays, so glitch power is left
  out.
* The top sees a lane as one node and the lane takes its pins as ideal, so
  the sum per rail adds two worst cases that need not lie at the same
  place.
