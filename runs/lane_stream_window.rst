Lane stream window
==================

The stream cursor of ``pld_lane_ctrl`` let a used-up word leave slot 0 only
once the next word was in slot 1. The fetch-ahead counts every valid slot,
so on sparse high words one of the four places of the window held a word
with no postings left until its successor arrived, and only three places
carried new words. A stream of one posting a word passed three words in
five cycles instead of the four that "Stream window" in "Anthracite-PLD
interface" gives. The shift no longer waits for slot 1, and an emptied
slot 0 takes the next word as it arrives. This is a new run of the lane
from its RTL, and the top is built again from the lane's new views.

Test first
----------

The bench run ``test=stream_window`` loads on three lanes and halves (0/0,
5/1 and one drawn from the seed) a list of 220 high words with one set bit
each, B = 0 and L = 0, decodes it from index 0 on the idle lane, checks
every posting and the ENDED end beat, and holds the spacing of the posting
beats in the steady part (without the first 20 and the last 10) to 1.25
cycles a word, with one cycle for rounding.

.. list-table::
   :header-rows: 1

   * - RTL
     - four-state simulator
     - Verilator
   * - before the change, D = 2
     - 1.667 cycles a word (189 postings in 315 cycles), FAIL
     - 1.667, FAIL
   * - after it, D = 2
     - 1.254 (189 in 237), pass
     - 1.254, pass (seeds 1 to 9)
   * - after it, D = 4 (copy of the RTL)
     - 1.254, pass
     - 1.254, pass

Every other bench run gives the figures it gave before, among them 15,844
postings per kcycle in ``test=workload`` and 17 cycles in
``test=skip_latency``. The sign-off command's bench check passed 16 of 16
items at the top and 15 of 15 at the lane. The run is in the benches of
the lane and of ``pld_top``, each now of twelve runs. The ECO'd top's bench
keeps its own twelve, ``fill_progress`` among them, because the command's
design check takes at most twelve: an integration dry run with
``stream_window`` added there too failed that check with 13 runs.

Denser words
------------

A probe bench, a copy of this run outside the repository and not
committed, decoded lists of k postings a word at D = 2 in Verilator. Its
first part took k = 1, 2, 3, 4, 6 and 8, one DECODE from index 0 and one
SKIP to the middle of the list each, on the RTL before and after the
change. Its second part took k = 4, 5, 6, 8 and 16, twelve streams each
from random indices and by SKIP to random postings, 60 streams on the RTL
after the change only.

.. list-table::
   :header-rows: 1

   * - postings a word
     - steady rate before
     - after
   * - 1
     - 0.60 a cycle
     - 0.80
   * - 2
     - 1.20
     - 1.60
   * - 3
     - 1.80
     - 2.00
   * - 4 and more
     - 2.00
     - 2.00

From 2D postings a word up, the first part gave the same first twelve
beats and the same steady rate before and after the change. The second
posting came 7 or 9 cycles after the first in every stream. With 4 to 6
postings a word, 17 of 36 streams of the second part had one beat of a
single posting, at the second posting or the beat after it, and with 8 and
16 none had. These are sampled streams, not a proof. The run record
"Stream starts and walks" measures the start of a stream on many more, and
"Sustained rate" in the interface states the bound found there.

Lane layout
-----------

The change costs about 300 cells in synthesis. The lane flow is unchanged,
and its first run stopped at the global route on 54 tracks of overflow, over
the stage's gate of 30::

   global route: overflow 54 in 43 gcell edges ({Horizontal logic} 28 {Vertical logic} 26)
   [INFO GRT-9011] Tightest area (52.4, 53.6) (54.7, 55.9) um: 120% of what detailed routing can fill

The edges over are the ones that "Lane route 3" describes, at the mouths of
the two low-bit channels (x 140 to 190 um, y 40 to 58 um), and the same
flow on the netlist before the change has them too, with 22 tracks in 16
edges. The congestion report's sum of usage over capacity is 49 tracks now
and 52 before, so the gate's count moves more than the congestion. A trial
route past the gate finished with no router violation and no antenna
violation, so the gate now stops the stage on more than 60 tracks.

.. list-table::
   :header-rows: 1

   * - lane, same flow, 4 threads
     - before (commit fa36f0e)
     - after
   * - cells in synthesis
     - 40,126
     - 40,428
   * - placement, setup and hold at SS
     - +24.1, +43.5 ps
     - +25.9, +44.6 ps
   * - global-route overflow
     - 22 tracks in 16 edges
     - 54 in 43
   * - global route, setup at SS before and after repair
     - -31.0, +11.3 ps
     - -21.5, +7.8 ps
   * - routed, setup at SS and hold at FF
     - +16.0, +7.7 ps
     - +10.0, +9.6 ps
   * - routed cells, cell area, utilization
     - 50,068, 6,650.3 um2, 61.8%
     - 51,031, 6,702.6 um2, 62.0%
   * - router violations
     - 0
     - 0

The lane's outline, pins and macro row do not change.

Top and its ECO
---------------

The top's own stages, unchanged, built it again with the lane's new views
and routed it at +30.2 ps setup at SS and +6.3 ps hold at FF, with no
router violation. Its functional ECO then failed:

::

   eco: u_dispatch.free_q\[2\]\[3\]$_SDFFE_PP0P_ clocked from clknet_leaf_4_pm_clock_root23858, 0.237 um away
   eco: routed and extracted: cells 66924, slow setup -949.0 hold 25.4 ps, fast setup -573.5 hold 6.3 ps

The ECO clocked each new register from the nearest register of the start,
whatever its clock, and in this placement the nearest one to a new
dispatcher register was a ``pm_clk`` register. The plan now gives each new
register's clock source in the patched netlist, the stage traces the
start's leaves to their sources through buffers, and a register joins the
nearest leaf of its own source. All 49 new registers join ``clk`` leaves,
and the ECO ends as its start, with 337 cells added, 48 by repair, 47
removed, 682 nets routed again and no router violation:

::

   eco: routed and extracted: cells 66882, slow setup 30.2 hold 25.4 ps, fast setup 188.7 hold 6.3 ps

The frozen table of the ECO's sign-off configuration was generated again
from the new start (144 cells changed), after ``make check-eco-frozen``
had failed on the old one.
