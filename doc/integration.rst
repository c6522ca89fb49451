Anthracite-PLD integration notes
================================

Anthracite-PLD is delivered as one hard block, ``pld_top``, for one HBM3
channel of the accelerator. It contains eight ``pld_lane`` partitions on the
switched rail VDD_DEC, and everything at its ports is on VDD. The outline
is 867.456 x 394.560 µm. ``clk`` enters on the north edge, and every other
signal pin is on the west and east edges.
``make handoff`` collects the views below in ``build/handoff``.
The ports and their behaviour are specified in "Anthracite-PLD interface",
and the floorplan in "Anthracite-PLD plan".

Views
-----

``make handoff`` builds both levels from the checkout and copies their
views into ``build/handoff/pld_top`` and ``build/handoff/pld_lane``. Each
file comes from the final layout of its level, after the top's ECO stage.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``pld_top.gds``
     - the top with the eight lanes' GDS merged in; the SRAMs inside the
       lanes are empty cells of the kit
     - ``make top-gds`` (``flow/common/merge_gds.py``)
   * - ``pld_lane.gds``
     - one lane
     - ``make lane-gds``
   * - ``pld_top.lef``
     - abstract of the top with its pins and obstructions
     - ``make top-abstract``
   * - ``pld_lane.lef``
     - the lane abstract that the top is built from: the 533 signal pins
       on M5 along the spine edge, 304 of them with their own wire, supply
       pins on M6 and short M1 and M2 rail stubs on the east and west
       edges, the via cuts within 1 µm of the edges, and M1 to M6 closed
       elsewhere. The Liberty area of a level is the sum of its cells, not
       its outline
     - ``make lane-abstract`` (``flow/lane/abstract.tcl``, ``open_pins.py``,
       ``edge_cuts.py``)
   * - ``pld_top_slow.lib``, ``_typical.lib``, ``_fast.lib``;
       ``pld_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, each written in a session of its own
       from the func constraints without driving cells, with the clock tree
       built; there is no view of the lanes_off or shift mode
     - ``make top-abstract``, ``make lane-abstract``
   * - ``pld_top.v``, ``pld_lane.v``
     - the final netlists, with scan, the clock trees and every repair
     - route stage and ECO stage
   * - ``pld_top_slow.spef`` and the typical and fast files, the same for
       the lane
     - extracted parasitics; the kit has one extraction deck, so the three
       corners' files hold the same wires
     - lane route stage and top ECO stage (``extract_parasitics``)
   * - ``pld_top_func_slow.sdc`` and the same for the modes
       ``lanes_off`` and ``shift`` and the corners ``typical`` and
       ``fast``; ``pld_lane_func_slow.sdc`` and the same for ``shift``
       and the other corners
     - plain constraints of each mode at each corner, with every port
       budget's reference register named by its clock pin; no file is
       sourced and no helper is called. Each file states its units with
       ``set_units -time ps -capacitance fF`` ahead of its first clock,
       the units of the kit's libraries
     - ``make plain-sdc``: the mode's SDC from ``constraints/`` is read
       on the final layout with its SPEF and the clock tree built, and
       written out with ``write_sdc`` (``flow/checks/sdc_write.tcl``).
       A second session times the written file alone
       (``sdc_read.tcl``), and ``scripts/check_plain_sdc.py`` fails the
       file unless the worst and total setup and hold slack, the slack
       through every input and at every endpoint and the count of
       unconstrained endpoints match the first session within 0.1 ps,
       and that holds no units line or holds it after a timing command
   * - ``bumps.csv``, ``pins.csv``
     - the top's bump pads (net and centre) and signal pins (edge, layer
       and place)
     - top floorplan stage (``flow/top/bumps.py``, ``flow/top/pins.py``)
   * - ``scan_chains.txt`` (both levels)
     - one line a scan element: chain, position from ``scan_in`` and
       instance, with names unescaped. In the top's file each lane segment
       is one line (``u_laneN/scan_in[k]`` to ``u_laneN/scan_out[k]``), so
       a top chain's length adds eight times the lane chain's from the
       lane's file: 8,713 to 8,723 flops
     - scan stitch stage
   * - ``pld_top.upf``, ``pld_lane.upf``
     - the two power domains, the clamps as isolation with each clamp gate
       and pass net named as in the final netlist, and the power states.
       The per-instance lines (``set_isolation -update -instance``) are not
       taken by every reader, and 1,064 of the 1,136 clamp gates take the
       pass net through one to five buffers on VDD that repair added;
       ``make check-upf`` traces through them
     - ``upf/``, checked against the final netlists by ``make check-upf``
   * - ``MANIFEST.txt``
     - the commit, whether the checkout was clean (with its changed files
       if not), and every file of the hand-off with its size in bytes and
       its SHA-256
     - ``make handoff`` (``scripts/handoff_manifest.py``), which then checks
       the folder against it and fails on a file missing from either or
       changed

What the integrator provides
----------------------------

Clocks
   ``clk`` is the channel's clock at 1.4 GHz (714 ps). In shift mode it
   carries the 10 ns scan shift clock. Its pin is on M7 on the north edge
   at x = 433.744 µm, in the 5.76 µm channel between lanes 1 and 2, and the
   chip's clock tree must reach it there. The channel holds no cells, so the
   pin's wire runs 147 µm to the block's first clock buffer, and our timing
   drives it with a BUFx2_ASAP7_75t_R as every other port. ``pm_clk`` is the power manager's
   10 ns clock and is asynchronous to ``clk``. Our constraints allow 20 ps
   of setup and 8 ps of hold uncertainty on every clock.

Resets
   ``rst_n`` and ``pm_rst_n`` are asynchronous and low active, and each is
   synchronized inside. ``rst_n`` must stay low for at least 16 cycles of
   ``clk`` and ``pm_rst_n`` for at least 4 cycles of ``pm_clk``. Either can
   be asserted alone. At power-on ``rst_n`` must stay low until ``pm_rst_n``
   has been low for 4 cycles of ``pm_clk`` (40 ns, 56 cycles of ``clk``),
   because the core reads flags of the ``pm_clk`` domain as it leaves reset.

Fill stream source
   The source must restart at a packet boundary whenever ``rst_n`` is
   asserted, because it is reset with the engine. It must finish a packet
   that it has started, since a power-down waits for that packet. Lists
   sent before a power-down must be sent again after it.

Fill stream flow control
   The fill port makes progress whatever the query port does. A data
   payload waits only for the DECODE and SKIP queries to its half that were
   accepted at or before its header, and ``fill_tready`` is 1 two cycles
   after the last of their end beats at the latest, or two cycles after the
   header when there is none ("Anthracite-PLD interface", section "Fill
   stream", "Flow control of the fill stream"). Polling the query port for
   the list being loaded, which answers NOT_RESIDENT, and sending STOPs do
   not hold the fill stream, as they could in release 1.1.

   A payload that waits for a long stream still waits for that stream's end
   beat. Any later query to the lane, a STOP for instance, cuts the stream,
   and its REPLACED end beat comes before any beat of that query. So a host
   that keeps querying the lane ends the wait, and the bound counts from
   that end beat.

Descriptors
   A descriptor must describe the list whose data packets were sent for
   its half. Where its count n is larger than the postings that the half's
   high region holds, as after a mis-sized record, a lane decodes only the
   postings that the last data packet for the high region wrote and ends
   each query with ENDED ("Anthracite-PLD interface", section "Query
   port", "Descriptor that does not match its data"). It never returns a
   posting from words that the packet did not write, it takes the next
   query as usual, and the other half and the other lanes are not
   affected.

Power manager
   The power manager follows the four-phase handshake of "Anthracite-PLD
   interface", section "Power handshake".

   * It raises ``pm_req`` only while ``pm_ack`` is 0, and holds it high
     until ``pm_ack`` is 1.
   * It switches VDD_DEC off only while ``pm_ack`` is 1.
   * It lowers ``pm_req`` only while VDD_DEC is on and stable.
   * It drives ``pm_req`` from a register on ``pm_clk``, and ``pm_clk``
     runs whenever the engine is used.
   * If VDD_DEC is off when ``rst_n`` is released, it holds ``pm_req`` at 1,
     since with ``pm_req`` = 0 the lanes power up from the seventh ``clk``
     edge after the release.

   A power-down has no upper bound in time, because the drain waits for
   the fill source to finish its open packet and for every open query to
   end. After ``pm_req`` falls, ``pm_ack`` falls at the third ``pm_clk``
   edge after the power-up's edge S + 25 ("Anthracite-PLD interface",
   section "Power handshake"). "Stable" is the board regulator's own
   settled state, which this block does not sense.

Scan controls
   ``scan_en`` and ``scan_mode`` must be 0 in functional use.

Port budgets
------------

The budgets below are the external delays in our constraints. They count
from the clock's arrival at one reference register, not from the clock
pin. The reference is the register whose arrival is nearest the mean
arrival of all the block's registers on that clock, found on the built
tree by the sign-off command's helper ``at_mean_arrival``. The hand-off
SDC names that register's clock pin in every port delay
(``-reference_pin``), so the chip's timer needs no helper and counts each
budget from the block's own tree. The register nearest the mean is
another one at each corner, so each mode has a file for each corner. In
every mode of a level it is the same register at a given corner:

.. list-table:: Reference pins of the ``clk`` budgets
   :header-rows: 1

   * - corner
     - ``pld_top``
     - ``pld_lane``
   * - SS
     - ``u_desc_table.stage_base_q[0][30]$_SDFFE_PP0P_/CLK``
     - ``f_data[184]$_DFFE_PP_/CLK``
   * - TT
     - ``u_relay1.lane_cmd_base[8]$_SDFFE_PP0P_/CLK``
     - ``u_rank.w1_bits[52]$_DFFE_PP_/CLK``
   * - FF
     - ``u_collect.stage_data_q[59]$_SDFFE_PP0P_/CLK``
     - ``u_rank.w1_bits[216]$_DFFE_PP_/CLK``

The ``pm_clk`` budgets of the top count from
``u_power_seq.pm_alive_q$_DFF_P_/CLK`` at every corner. The pins are those
that ``make plain-sdc`` wrote on the layouts of the run record "Top
sign-off, fourth whole run" (commit aae593d). An input delay is the latest
arrival after the edge, and an output delay is the time the receiver needs
before the next edge. The earliest arrival and the hold requirement outside are
both 0. Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 5 fF in
our timing, which the chip's own drivers and loads replace.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``fill_*``
     - ``clk``
     - 320 ps
     - 320 ps (``fill_tready``)
   * - ``qry_*``
     - ``clk``
     - 285 ps
     - 285 ps (``qry_ready``)
   * - ``pm_req``, ``pm_ack``
     - ``pm_clk``
     - 5 ns (``pm_req``)
     - 5 ns (``pm_ack``)
   * - ``res_*``
     - ``clk``
     -
     - 360 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - a fifth of the period, 142 ps in func and lanes_off (the constraint
       divides 714 by 5 in integers) and 2 ns in shift
     - the same as the input delay
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pm_clk``
     - 2 ns in every mode
     - 2 ns in every mode
   * - ``scan_en``, ``scan_mode``
     - none
     - held by case analysis, 0 in func and lanes_off, 1 in shift
     -
   * - ``rst_n``, ``pm_rst_n``
     - none
     - asynchronous: at most 714 ps from the pin to the first synchronizer
       stage
     -

Every port has a register next to it, so these paths hold only the port
wiring and one flop inside. The west port registers stand in a strip along
the west edge and the east ones in the east region, and every one of them
lies within 30 ps of the group's mean clock arrival at SS, TT and FF.

.. list-table:: Clock insertion delay of ``clk``, mean arrival after the ``clk`` pin, final layout
   :header-rows: 1

   * - corner
     - ``pld_top`` port registers
     - ``pld_top`` all registers (budget reference)
     - ``pld_lane`` all registers (budget reference)
   * - SS (0.63 V, 100 C)
     - 660 ps
     - 665 ps
     - 255 ps
   * - TT (0.70 V, 25 C)
     - 484 ps
     - 487 ps
     - 191 ps
   * - FF (0.77 V, 0 C)
     - 386 ps
     - 387 ps
     - 154 ps

The figures are from ``make check-clocks`` on the layouts of the run record
"Top sign-off, fourth whole run" (commit aae593d), where no port register
lies more than 11.6 ps from the port registers' mean at SS, 8.6 ps at TT
and 6.5 ps at FF. The Liberty views of the top include this insertion in
their arcs.

Pins
----

Signal pins stand only along the spine, on the west and east edges between
y = 148.9 and 245.7 µm, on M4 and M6 on every second track. ``clk`` is on M7 on
the north edge. The supply pins are on M9, one under each bump pad. The
top's LEF closes every layer that the top uses over the whole block.

Bumps and supplies
------------------

The block takes three supplies, VDD and VDD_DEC at the same voltage
(0.70 V nominal, 0.63 to 0.77 V over the corners) and VSS. The bump array
is 130 bumps on a 50 µm pitch with 16 µm pads: 17 VDD, 48 VDD_DEC and 65
VSS. VDD_DEC and VSS bumps lie over the lanes, VDD and VSS bumps over the
spine, and no pad crosses a channel or a lane-spine edge. ``make handoff``
copies the bump table (``bumps.csv``, net and centre of each pad). The map
and the static drop of each rail are in "Anthracite-PLD static IR drop",
and the grid in "Anthracite-PLD plan", section "Power grid and bumps".

Power
-----

At the typical corner the block draws 684 mW in the peak workload, every
lane decoding and skipping while the fill writes every cycle: 80.2 mW in
each lane with its SRAMs (642 mW on VDD_DEC) and 42.2 mW in the top's
cells on VDD. Standard cells alone draw 223.8 mW at peak and 29.4 mW idle
(lanes powered, clocks running, no queries), 13.1% of peak. With the lanes
off, the board's regulator has switched VDD_DEC off, and the top's own
draw in that state was not measured. The figures are from run record "Top sign-off,
fourth whole run" (the sign-off power check and ``make check-idle-power``),
with each SRAM counted at the specification's 4 mW or 2 mW.

Switched rail and isolation
---------------------------

VDD_DEC feeds the lanes and their macros and nothing else. VDD must stay on
whenever the engine is used. Every lane output enters the top through a
clamp built from plain gates on VDD, and every lane input is 0 while the
rail is off. The block's ports therefore need no isolation outside, and no
level shifters are needed. The UPF describes both domains and names these
clamps as the isolation, so the chip's UPF can take the block as it is.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7 on ``clk``, each through one chain of every lane and
       then part of the top
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8 on ``pm_clk``
   * - ``scan_en``
     - shift enable
   * - ``scan_mode``
     - 1 in shift mode: enables every clock gate and holds the clamps open

The chains use SDFH flops, which have only a QN output, so a bit is
inverted at every flop and a chain of odd length returns its input
inverted. The pattern tools must follow each chain's length, which comes
with the netlist. Chains 0 to 7 pass through every lane, and the lanes'
scan inputs are held at 0 while the rail is off. Scan tests must therefore
run with VDD_DEC on and the lanes powered up (``pm_req`` low after a core
reset). The 49 registers that release 1.2's functional ECO added to the
top (the dispatcher's free counts and their flags, and the collector's
free end-beat flags) are on no chain, and the chain lengths are those of
release 1.1.

Status of the views
-------------------

Both levels are routed and streamed to GDS, and the top's views are those
of release 1.2's functional ECO. ``make handoff`` built every view above,
with its manifest, in a clean checkout in run record "Release 1.2 sign-off
run" (release commit b9f359b), and every plain SDC passed its comparison
in every mode at every corner. The ECO keeps the top's ports, pins and
outline of release 1.1. The lane is signed off (SIGNOFF PASS). The ECO'd
top ends SIGNOFF OPEN, with its mutant check as the one open item, listed
in the README and in ``signoff/pending``. The Liberty views of the lane
rest on a typical-only SRAM model, so the top's timing figures across the
lanes are estimates.
