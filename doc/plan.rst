Anthracite-PLD plan
===================

Anthracite-PLD decodes Elias-Fano posting lists for one HBM3 channel of the
search query accelerator. The channel delivers one 256-bit beat in every cycle
of the 1.4 GHz core clock (714 ps). The engine is built in ASAP7 as two
levels. The top, ``pld_top``, holds the always-on logic on VDD. Eight
identical lane partitions, ``pld_lane`` (instances ``u_lane0`` to
``u_lane7``), sit on the switched rail VDD_DEC. Each lane decodes one list
while a second list fills.

What is seen at the ports, the list encoding, the packet and query formats
and the outcome of racing requests are specified in "Anthracite-PLD
interface".

Units and data flow
-------------------

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - contains
   * - ``pld_fill``
     - fill distributor: header parsing, engine registers, descriptor
       updates, written flags and the fill relay to the lanes
   * - ``pld_dispatch``
     - dispatcher: query port register, descriptor lookup, bucket, pointer
       entry and rank, in-use counts and the command bus
   * - ``pld_collect``
     - collector: clamps, result relay and the eight result port registers
   * - ``pld_power_seq``
     - power sequencer: handshake in the ``pm_clk`` domain, drain, park and
       power-up in the ``clk`` domain

.. list-table:: Units of the lane
   :header-rows: 1

   * - unit
     - contains
   * - ``pld_lane_buffer``
     - eight 256x128 macros, the four banks of the list buffer
   * - ``pld_lane_pointers``
     - two 256x64 macros of sampled pointers, one a half, and the sampler
       that fills them while the high words are written
   * - ``pld_select``
     - popcount-and-select network over the two-word high window
   * - ``pld_unpack``
     - extraction of D low-bit fields of 0 to 24 bits a cycle
   * - ``pld_merge``
     - document numbers B + ((h << L) | low) and the compare with the target
   * - ``pld_lane_ctrl``
     - command register, stream cursor, word walk and end-of-stream logic

Fill
   A data packet is written into one region of one half of one lane, one
   word a cycle, through the fill tap of the lane's column. A configuration
   packet writes descriptor records into the fill distributor. A record
   takes effect after the fixed delay given in "Anthracite-PLD interface",
   section "Fill stream", so that every data word ahead of it is already in
   the lane.

Query
   The dispatcher registers the query, looks its tag up in the lane's two
   descriptors and computes the bucket, the pointer entry, the sample and
   the rank by the rules of "Anthracite-PLD interface", section "Query
   port". It sends one command a cycle on the command bus. A miss, a bucket
   past the last bucket and a DECODE index of n or more go to the lane as
   end-only commands, so that every end beat is made in the lane and the end
   beats of a lane keep their order.

Decode
   The lane reads the sampled pointer, then the high word that it names,
   and selects the target's cleared bit and the first set bit after it. It
   then reads the low bits, merges and compares. When the sampled word does
   not hold the target rank, the word walk reads the following words until
   it does. The walk lies outside the skip bound.

Results
   Each lane drives its own result slot through a clamp and two relay
   stages to the east port registers. There is no back-pressure.

Engine state
~~~~~~~~~~~~

The top keeps the state below. The counts replace the single in-use bit of
each lane and half, which cannot cover two commands that are open on one
half at the same time.

.. list-table::
   :header-rows: 1

   * - state
     - per
     - rule
   * - in-use count, 4 bits
     - lane and half
     - Incremented when the dispatcher sends a command and decremented when
       that command's end beat reaches the collector. STOP and end-only
       misses count on half 0. The lane returns the half of every end beat
       on ``res_half``. ``qry_ready`` is 0 while any count is full.
   * - written flag
     - lane, half and region
     - Cleared when a data header for the region is accepted, set when that
       packet's last beat is accepted, cleared in a core reset and at
       parking.
   * - descriptor valid
     - lane and half
     - Cleared when a data header for the half is accepted, in a core reset
       and at parking. A pending update sets it only over written regions, by the rule of
       "Anthracite-PLD interface", section "Fill stream".
   * - pending update
     - lane and half
     - Loaded by a configuration record and applied after the fixed delay.
       A data header for the same half, accepted first, cancels it.
   * - parked flag
     - engine
     - Set at the end of parking and by a core reset, cleared as the last
       step of a power-up.
   * - ack flag
     - engine
     - Set only while the parked flag and the synchronized ``pm_req`` are
       both 1. Cleared with the parked flag and in a core reset. It drives
       ``pm_ack`` through a synchronizer and the ``pm_ack`` port register.

The payload of a data packet waits with ``fill_tready`` low until the
count of its half is zero, with a query still in the port register or the
dispatch stage counted as open. Because misses and STOP count on half 0, a
packet for half 0 can also wait for those.

Pipeline and skip latency
-------------------------

The skip bound is given in "Anthracite-PLD interface", section "Result
slots". We plan the forward skip path in 16 register stages and hold the
rest of the bound in reserve.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - total
   * - query port register (loaded by the accepting edge)
     - 1
     - 1
   * - dispatch, bucket, sample entry and rank
     - 1
     - 2
   * - command transport along the spine
     - 2
     - 4
   * - lane command register and pointer address
     - 1
     - 5
   * - pointer read and high-word address
     - 1
     - 6
   * - high-word read
     - 1
     - 7
   * - cleared-bit select, first set bit, index
     - 2
     - 9
   * - index times L to low-bit address
     - 1
     - 10
   * - low-bit read
     - 1
     - 11
   * - unpack, merge and compare
     - 1
     - 12
   * - lane output register
     - 1
     - 13
   * - clamp and result transport along the spine
     - 2
     - 15
   * - result port register
     - 1
     - 16

With the query accepted at edge t, the result port register is loaded at
edge t + 15 and the first posting is on the slot in the cycle after that
edge. The multiply stage may take one reserve cycle if it does not close.

As built, the path takes two of the reserve cycles and the result port
register loads at edge t + 17, against the bound of 18. The dispatcher has a
lookup stage (descriptor select, tag compare and the narrow compares) and a
command stage (bucket subtract and shift, entry, sample and rank), because
one stage missed 714 ps at placement by about 500 ps. The lane takes nine
edges from its command register to its output register, one more than
planned. The bench's ``test=skip_latency`` run measures 17 cycles.

Each column sees two command stages and two result stages, so every lane
has the same latency. Every lane port is registered on both sides of the
boundary, so a boundary path holds only wire and, for outputs, the clamp.

Stage budgets
~~~~~~~~~~~~~

The macros have only a typical view, 218 ps clock to output and 50 ps setup
and hold, which sign-off derates by 10% to 240 ps and 55 ps. After 20 ps of
setup uncertainty a cycle leaves 694 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - logic budget
     - note
   * - register to macro
     - about 550 ps
     - after an LVT flop's clock to output and the macro's setup
   * - macro to register
     - about 420 ps
     - after the macro's clock to output and a flop's setup
   * - macro to macro
     - about 400 ps
     - 694 - 240 - 55 ps, in the pointer-to-high-word stage only, which
       holds the 4:1 sample select and the word address

The select and the multiply need LVT or SLVT paths. A transport stage
crosses about half of the 840 µm spine.

Streaming rate
--------------

A lane streams D postings a cycle across word edges while every high word
holds at least 2D postings. Sparser words pass at the rate of its four-word
read-ahead, as "Anthracite-PLD interface" gives in its sections "Sustained
rate" and "Stream window". It decodes from a two-word window on the high
bits and a 256-bit window on the low bits, and selects the next D set bits
by index from word ranks kept as each word arrives, so its only loop is one
compare and shift a cycle. The engine peaks at 8D postings a cycle, which
at about 8 bits a posting and D = 4 matches the fill rate of 256 bits a
cycle. The fill stream carries no pointers.

D is ``DECODE_WIDTH`` in ``pld_pkg``. We planned 4 and accept 2 to 4 after
the first synthesis, and set it to 2, the width whose lane comes nearest the
estimate of 34,000 cells. A width of 2 was expected to take about a third
off the lane, but it takes only 7 to 9%, because about 7,300 flops of the
sampler, the word ranks and the word window do not depend on D (run record
"Lane synthesis and the decode width"). At D = 2 the engine peaks at 16
postings a cycle, half the fill rate at 8 bits a posting.

Memories
--------

Each lane holds ten macros, 80 in the engine. The RTL reaches them only
through ``pld_sram_256x128`` and ``pld_sram_256x64``.

.. list-table::
   :header-rows: 1

   * - macros
     - kit cell
     - holds
   * - 2
     - fakeram_256x128
     - high region of half 0, two 128-bit slices
   * - 2
     - fakeram_256x128
     - high region of half 1
   * - 2
     - fakeram_256x128
     - low region of half 0
   * - 2
     - fakeram_256x128
     - low region of half 1
   * - 1
     - fakeram_256x64
     - sampled pointers of half 0
   * - 1
     - fakeram_256x64
     - sampled pointers of half 1

Each 128-bit slice has its own address, so a read returns any 256-bit window
that starts on a 128-bit boundary, and an L-bit field that crosses a word
edge needs no second read. A half's pointer macro is never read while that
half fills, so the single port needs no arbitration. The pointer layout is
given in "Anthracite-PLD interface", section "List encoding".

A macro sees ``ce_in`` only when it reads or writes. Every path out of a
macro is qualified by a registered read-valid, because a macro that was not
read gives unknown data. Simulation uses the project's own models of both
macros with plain writes, since the kit's models OR each write into the old
word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
   * - ``clk``
     - 714 ps
     - func, lanes_off
   * - ``clk`` (scan shift)
     - 10 ns
     - shift
   * - ``pm_clk``
     - 10 ns, asynchronous to ``clk``
     - every mode

Every clock has 20 ps of setup and 8 ps of hold uncertainty. The crossings
are ``pm_req`` into ``clk``, the ack flag into ``pm_clk``, the two reset
synchronizers and a flag that tells ``clk`` that the ``pm_clk`` domain is
out of reset. Each goes through ``pld_sync`` or ``pld_reset_sync`` and is
bounded by a maximum delay of one ``clk`` period.

Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Every clock gate is enabled while its domain is in reset,
so that gated flops see the reset. ``rst_n`` and ``pm_rst_n`` are
synchronized in their own domains. The ``pm_req`` port register has no
reset, so it keeps the true request through a ``pm_clk`` reset. The lanes
receive a synchronous reset from the sequencer. Reset lengths and what each
reset does alone are given in "Anthracite-PLD interface", section "Resets".

.. list-table::
   :header-rows: 1

   * - mode
     - levels
     - conditions
   * - func
     - top and lane
     - lanes powered, clamps open
   * - lanes_off
     - top
     - clamps held asserted by case analysis, top timed alone
   * - shift
     - top and lane
     - ``scan_en`` = ``scan_mode`` = 1, clamps transparent, every clock gate
       enabled through its test input

Power intent and sequencing
---------------------------

The lanes and their macros, and nothing else, sit on VDD_DEC. The top's
logic, its configuration registers, the clamps and the lane clock gates sit
on VDD at the same voltage, so no level shifters are needed. The board
regulator switches VDD_DEC at the power manager's request.

* Every lane output, ``busy`` and ``scan_out`` included, enters the top
  through an AND clamp built from plain gates that forces it to 0.
* Every lane input comes from a top register that is cleared before the
  rail goes off. ``scan_in`` passes an AND with the rail-on flag. No lane
  input is high while the rail is off.
* The UPF describes both domains and names the RTL clamps as the isolation.

Power-down
   It starts when the synchronized ``pm_req`` rises. The distributor accepts
   no new header of any kind and the dispatcher accepts no query. The packet
   in progress and every stream finish. The sequencer then waits until the
   fill pipeline is empty, the query port register and the dispatch stage
   are empty with their count updates visible, and every in-use count is
   zero. It then asserts the clamps and the lane reset, stops the lane
   clocks, clears every descriptor's valid bit and every written flag, and
   sets the parked flag. The ack flag follows because the request is high.

Power-up
   It starts when ``pm_req`` has been low for the full synchronizer latency
   and the ``pm_clk`` domain is out of reset. The sequencer runs the lane
   clocks with the lane reset held for the lane's minimum reset length,
   releases the reset, then the clamps, accepts traffic again and clears
   the parked flag and the ack flag. If ``pm_req`` rises during the
   power-up, the sequencer returns to the parked state with the clamps
   still asserted.

After a core reset the sequencer starts parked with the lanes clamped and in
reset. It takes the power-up path only when the request is low, and the ack
flag stays 0 because the request is low. A ``pm_clk`` reset alone leaves the
lanes as they are.

The power manager raises ``pm_req`` only while ``pm_ack`` is 0 and lowers it
only while VDD_DEC is on and stable. With the ack flag set only while parked
with the request high, a ``pm_ack`` left over from an earlier power-down or
from a core reset can never let the power manager switch off running lanes.
The handshake itself is specified in "Anthracite-PLD interface", section
"Power handshake".

Clock structure
---------------

``clk`` enters on the north edge in the channel between lanes 1 and 2
(M7, x = 433.744 um) and comes down that channel to a buffer at the spine's
upper row. From there a balanced tree drives the eight lane clock gates and
every register of the top. The clock does not enter with the west ports
because a west entry needs a trunk of 434 um to the spine's middle, and
that trunk took 267 ps at SS before the tree began. Each lane gate stands
at its lane's clock pin and drives it alone.

.. list-table:: Insertion delay of ``clk`` at SS, late arrival, final layout
   :header-rows: 1

   * - segment
     - west entry
     - north entry
   * - pin to the start of the tree
     - 267 ps (five trunk buffers)
     - 79 ps (the channel wire)
   * - tree to the lane 0 clock gate
     - 270 ps
     - 343 ps
   * - clock gate to the lane's clock pin
     - 121 ps (134 um, with a buffer at the pin)
     - 32 ps
   * - the lane's own tree (its timing view)
     - 252 ps
     - 252 ps
   * - the top's port registers
     - 884 ps
     - 660 ps

The lanes set the tree's depth, since their registers sit a gate and a
lane tree behind their column tap. Every other register of the top is
balanced to the lanes' registers, as the boundary paths between relay and
lane need. The figures are from run record "Top clock entry, lane gates and
port registers".

* The port registers are never behind a clock gate. They must lie within
  30 ps of their mean arrival, at the slow and at the fast corner.
* Each lane's clock passes through a ``pld_clock_gate`` at its clock pin,
  so an idle lane's whole tree stops. The enable precedes the first command or
  fill write by the gate's latency. It stays on while either count of the
  lane is not zero, while a fill word or the lane's last beat is in flight,
  during the reset sequence and for a short hold-off.
* The top's relay flops at a lane are balanced against the lane's internal
  insertion delay, taken from its Liberty view.
* Relay and result stages gate their data registers on the incoming valid,
  while their valid registers run free, so that a stage can both load and
  empty.

``pm_clk`` drives only the few flops of the handshake and its reset
synchronizer, next to the west pins.

Floorplan
---------

The outline follows the data flow. Two rows of four lanes flank a
west-to-east spine that holds the top's logic. The fill stream and the
query port enter at the west, and the result slots leave at the east.

::

   north | lane0 R0 | ch | lane1 R0 | ch | lane2 R0 | ch | lane3 R0 |  146.880 um
         | west ports   fill, dispatch, sequencer   relays   east ports |  100.800 um
   south | lane4 MX | ch | lane5 MX | ch | lane6 MX | ch | lane7 MX |  146.880 um

Lanes 0 to 3 form the upper row from west to east and lanes 4 to 7 the
lower row. Lane k and lane k + 4 stand in column k.

Sizes
~~~~~

The first cut came from the estimate of 34,000 cells a lane. We derived the
outline again from the first synthesis at D = 2 by the same method, with a
growth allowance of 30% after the first placement showed 20% (run records
"Lane placement 1" and "Lane placement 2"). Routing then showed that 10 µm
pair channels carry too few tracks, so each channel is now as wide as the
nets on its facing pins need (run records "Lane route 2" and "Lane route
3"). Widths snap to the 0.576 µm track grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - first cut
     - from synthesis
   * - lane cells after synthesis
     - 34,000 cells at about 0.13 µm², then 39,743 cells
     - 4,420 µm²
     - 5,392 µm²
   * - lane cells placed
     - plus 30 to 50% for scan flops, hold buffers, the tree and repair
     - about 6,200 µm²
     - 7,010 µm² planned, 6,455 µm² placed
   * - lane macros
     - 8 x 16.72 x 84 µm plus 2 x 16.72 x 42 µm
     - 12,640 µm²
     - 12,640 µm²
   * - lane area
     - cells plus macros at 63% utilization
     - 29,900 µm²
     - 31,190 µm²
   * - lane width
     - nine 16.72 µm macro columns, four pair channels and a pointer
       channel, two 2.5 µm edges. A pair channel carries the 405 nets of
       its facing pins at 38.0 vertical tracks a micron and 85% use
       (12.58 µm), the pointer channel 213 nets (6.64 µm)
     - 206 µm
     - 212.544 µm
   * - lane height
     - lane area over the lane width
     - 145 µm
     - 146.880 µm
   * - die width
     - four lanes and three channels
     - 842 µm
     - 867.456 µm, channels 5.76 µm
   * - die height
     - die width over the 2.2:1 outline
     - 383 µm
     - 394.560 µm
   * - spine height
     - die height less two lanes
     - 93 µm
     - 100.800 µm

The channels are 5.76 µm against a limit of 12 µm. The macro row is 84 µm
tall and a 4.03 µm strip without rows above it carries the nets between
channels, which leaves a band of about 57 µm for the lane's logic along its
spine edge. The spine's height is set by the outline, not by its cells.
The top's cells take about 9,500 µm² after routing, 11% of the spine's
85,000 µm² of rows.

Lane
~~~~

* The macros stand in one row along the edge away from the spine.
* Each facing pair holds the same slice of the same bank kind for half 0
  and half 1, MY on the west and R0 on the east. The macros' pins are on
  their west edge in R0, so both face the pair channel, where the half
  multiplexer and the common write data sit.
* The two pointer macros stand as a stack of 84 µm beside the high-bit
  pairs, with their pins facing the pointer channel.
* The select network sits under the high-bit pairs, the unpacker under the
  low-bit pairs, and the merger and the port registers along the spine
  edge.
* The lane's 533 signal pins are on M5 along the spine edge. Its supply
  pins are on M6. Lane signals route on M1 to M5.

Top
~~~

* The lower row is the same lane mirrored about x (MX), so its pin edge
  faces the spine and the pin order along x is unchanged. Its macros become
  R180 and MX.
* The channels carry no cells and no rows. The top's cells sit only in the
  spine.
* The spine runs from the west ports through the fill distributor,
  dispatcher and sequencer, then one relay station a column (fill tap,
  command tap, the two lane clock gates, clamps and result registers), to
  the east port registers.
* The 1,056 east pins use M4 and M6 on every second track (96 nm and
  128 nm), which needs about 58 µm of the spine's 100.8 µm. The 350 west pins
  use the same layers.
* The top routes signals on M1 to M7, mostly M2, M4 and M6 along the spine.
  M8 and M9 carry the top grid.

Power grid and bumps
--------------------

Bumps on a 50 µm pitch with 16 µm pads cover the die. No pad may straddle a
lane-spine edge or a channel. The lanes stand every 218.304 µm, 18.304 µm off
the pitch, so no grid keeps every pad off all three channels. The grid has
17 columns from x = 33.7 µm and 8 rows from y = 22.3 µm, and the one column
that crosses the middle channel (x = 433.7 µm) holds spine bumps only. That
gives 130 bumps, with at least 7.4 µm of clearance in x and 14.3 µm in y.

.. list-table::
   :header-rows: 1

   * - region
     - bumps
     - nets, in a checkerboard
   * - each lane
     - 12 (4 columns, 3 rows)
     - 6 VDD_DEC, 6 VSS
   * - spine
     - 34 (17 columns, 2 rows)
     - 17 VDD, 17 VSS

A lane draws 80 mW at the peak workload (sign-off's power of the lane,
SRAMs at the figures above), so each VDD_DEC bump carries about 19 mA.

* M9 runs vertically and is cut at every lane-spine edge. M8 runs
  horizontally within each region.
* Over the lanes both layers carry VDD_DEC and VSS and reach the lanes' M6
  pins through M7 and via arrays. M8 is 2.0 µm wide (the layer's widest)
  on a 6 µm pitch for each pair, with the 1.0 µm spacing that wires so wide
  need. M9 is 1.6 µm wide on an 8 µm pitch, in line with the spine's M9,
  so that the VSS straps of both regions join across the lane-spine edges.
* The lanes of a row are bridged on M8 across the channels, and the spine
  grid's own M8 pieces in the channels are removed.
* The spine has its own M1 and M2 rails and straps on VDD.
* Sign-off feeds each net at its bump positions, at several points a bump
  across the strap under the pad.

The static drop limit is 3% on each rail at 1.25 times peak power, which is
2.4% at the peak workload. Because the drops of the two levels add, the
budget is split.

.. list-table::
   :header-rows: 1

   * - level
     - budget at peak
     - covers
   * - top grid
     - 2.0%
     - bumps to the spine's cells on VDD, bumps to the lanes' M6 pins on
       VDD_DEC
   * - lane grid
     - 0.4%
     - M6 pins to every cell and macro in the lane

Peak power comes with every lane decoding and skipping while the fill
writes every cycle. For IR analysis each 256x128 counts as 4 mW and each
256x64 as 2 mW, active every cycle. A grid-only IR estimate with the real
bump map and these currents comes before the first full layout of the top,
and after the first measured drop it is run with the measured powers to
compare grids (run record "Top grid, first measured drop and the lanes' M8
straps").

Test
----

Scan uses SDFH flops, swapped in after the floorplan. An SDFH flop has only
a QN output, which drives the next scan input, so a bit is inverted at every
flop and a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - lane chain j (0 to 7)
     - ``clk``
     - about 1,000 flops of one lane, stitched by location after global
       placement
   * - top chain j (0 to 7)
     - ``clk``
     - lane chain j of every lane from lane 0 to lane 7, then part of the
       top's own ``clk`` flops
   * - chain 8
     - ``pm_clk``
     - the top's ``pm_clk`` flops

Chains never mix ``clk`` and ``pm_clk``, and no chain ends on a
synchronizer's first stage. In shift mode ``scan_mode`` enables every clock
gate and holds the clamps transparent.

Figures and own checks
----------------------

The testbench prints these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
   * - ``FIGURE decode_width``
     - every run
     - 2 to 4
   * - ``FIGURE engine_postings_per_kcycle``
     - workload
     - at least 90% of 8D, so 7,200 per kcycle for each unit of D
   * - ``FIGURE skip_cycles``
     - only runs without competing traffic
     - at most 18, counted from the accepting edge t to the edge that loads
       the first posting into the result port register

The workload is the peak case that sets power and IR. Every lane decodes and
skips while the fill writes every cycle. Its lists are resident before the
measuring window opens and are read by several queries each, with streams of
a few thousand postings, so the decode rate and not the fill rate is
measured.

Our own scripts measure what sign-off does not.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - lane utilization and channel widths
     - 63% utilization, channels at most 12 µm
   * - SLVT share
     - at most 28% of cells
   * - idle standard-cell power (lanes powered, clocks running, no queries)
     - at most 15% of peak
   * - flat timing across both levels
     - no negative slack in any mode
   * - skew and insertion delay at the port registers
     - within 30 ps of the mean
   * - scan shift simulation
     - every chain shifts, with its inversion
   * - four-state reset simulation
     - no control output unknown after reset
   * - isolation simulation of the final netlists
     - with every lane output unknown while the lanes are off, no unknown in
       any top flop or output, and correct decoding after power returns

Size
----

The specification asks for about 300,000 placed cells. We estimated 34,000
cells a lane and 25,000 in the top's own logic, 297,000 for the engine. The
final netlists hold 429,908 standard cells, 43% over the specification's
figure. Nothing was removed or added to move the count.

.. list-table:: Standard cells of each level
   :header-rows: 1

   * - level
     - estimate
     - synthesis
     - final netlist
     - flops
   * - lane
     - 34,000
     - 39,743
     - 46,509
     - 7,324
   * - top's own logic
     - 25,000
     - 35,922
     - 57,836
     - 11,163 and 8 clock gates
   * - engine, 8 lanes and the top
     - 297,000
     - 353,866
     - 429,908
     - 69,755 and 8 clock gates

The final counts are the standard cells of each level's routed netlist,
the SRAMs and the lane instances left out, without the fill cells (326,373
in the lane, 2,637,258 in the top) and the tap cells (4,462 and 6,950). The
netlists hold no edge or decap cells. The lane's netlist is the same at
commits 161f7cb and 6db99dd, and its count equals sign-off's placed-cell
figure for the lane. The top's is the layout of commit 6db99dd. The
synthesis counts are the cell mix reports of the same builds.

The lane is 17% over its estimate after synthesis. About 7,300 flops of the
sampler, the word ranks and the word window do not scale with the decode
width, so D = 2 took only 7 to 9% off the lane (run record "Lane synthesis
and the decode width"). The top is 44% over its estimate after synthesis.
Most of its flops are in the descriptor table with its pending updates
(4,710), the relay stations (2,660), the collector (2,128), the fill
distributor (994) and the dispatcher (622).

The estimates were counts after synthesis (section "Sizes"), so they left
no room for the cells that layout adds, 17% in the lane and 61% in the top.
The counts below come from the instance names that each step gives the
cells it adds.

.. list-table:: Cells added after synthesis
   :header-rows: 1

   * - added by
     - lane
     - top
   * - timing repair buffers
     - 3,758
     - 9,225
   * - slew, load and wire-length repair buffers
     - 69
     - 7,648
   * - hold repair
     - 1,342
     - 2,781
   * - clock tree
     - 319
     - 507
   * - port and scan input buffers
     - 523
     - 1,405
   * - restructured logic, less the cells it replaced
     - 755
     - 348
   * - total
     - 6,766
     - 21,914

We now plan the engine at about 430,000 placed cells, 46,500 a lane and
57,800 in the top, and keep the gap to the specification's 300,000 open.
The lane's frozen outline holds its count, since its placed cells take
6,557 µm² (sign-off's cell area of the lane) against the 7,010 µm²
planned. The sign-off size check reads only the synthesized netlists,
against 1.5 times the ceilings of 68,000 and 50,000 cells, and passes at
both levels.
