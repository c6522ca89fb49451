Anthracite-PLD design review
============================

The plan was checked for faults that can be shown with a concrete case,
in normal operation, at the limits, in mode changes and against the budgets.
Every fault below is fixed in the plan. DR-1 to DR-15 and E1 to E5 are
serious because they corrupt data, deadlock the engine, switch off running
lanes or miss a target. The others are minor. F1 to F5 come from the same
check of the lane's new outline (212.544 x 146.880 um), which the routing
runs called for (run records "Lane route 2" and "Lane route 3"). G1 comes
from the same check of the change to the top grid that the first measured
drop called for. H1 to H7 come from reading the routed top's run records,
constraints and flow, and the same check of the changes that followed,
among them the clock's entry on the north edge. J1 to J4 come from reading
release 1.0's documents, run records and interface, and the same check of
the lane change that J2 called for and of the top's functional ECO that J4
called for (release 1.2). J5 is a fault of the stream window found by a
bench measurement, fixed in release 1.3.

Bench runs are named by the plusargs of the top-level testbench. A cell
marked planned names a run or script that does not exist yet, or a check
that runs only once the layout is routed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Rail off with ``pm_req`` and ``pm_ack`` at 1. A ``pm_rst_n`` pulse
       clears the ``pm_req`` port register, the core sees a request to power
       up and unclamps an unpowered lane. Releasing both resets together
       opens the same window for 28 to 42 ``clk`` cycles.
     - serious
     - The ``pm_req`` port register has no reset. A power-up needs the
       ``pm_clk`` domain out of reset and the synchronized request low for
       the full latency. A request that rises during a power-up returns the
       sequencer to parked.
     - ``test=resets``, ``test=reset_min,seed=3``, ``test=power``
   * - DR-2
     - After a core reset with ``pm_req`` low, a sequencer that leaves its
       reset state only on a falling request never powers up, and
       ``qry_ready`` stays 0. One that powers up on a low level raises
       ``pm_ack`` with no request.
     - serious
     - The reset state is parked and takes the power-up path while the
       request is low. The ack flag is set only with the request high.
     - ``test=resets``, ``test=reset_min,seed=3``
   * - DR-3
     - A data packet ends at t0 + 3 and its configuration packet at t0 + 4,
       just after the request rises. The lanes park before the last words
       land and the descriptor still becomes valid, or a configuration
       packet accepted while parked validates a list whose data is gone.
     - serious
     - No header of any kind is accepted from the request until the
       power-up ends. Parking waits for an empty fill pipeline and zero
       counts, then clears every descriptor. Lists are sent again after a
       power-up.
     - ``test=power``
   * - DR-4
     - A SKIP past the last posting (L = 8, last posting 100,000, target
       200,000), a list with n = 0, or the target 2^32 - 1 reads a pointer
       entry that was never written or belongs to the other half.
     - serious
     - The descriptor holds the last bucket. The dispatcher compares the
       full bucket with it and sends an end-only command. Bucket 0 starts
       at bit 0 without a pointer read.
     - ``test=limits``
   * - DR-5
     - The kit's SRAM models OR each write into the old word and give X
       after a cycle without a read. A refilled half decodes as old OR new,
       and a fill after a power-up reads X.
     - serious
     - Project models with plain writes for both macros. Every macro
       output is qualified by a registered read-valid.
     - ``test=random,seed=1``, ``test=random,seed=2`` (each refills a half
       at least twice), isolation simulation (planned)
   * - DR-6
     - Both halves use one single-port pointer macro. A skip on half 0
       reads it in the cycle that a sample of half 1 is written, and one of
       the two is lost. Pointer beats in the fill stream also cost about 12%
       of the fill bandwidth.
     - serious
     - One pointer macro a half, set-bit samples in entries 0 to 127 and
       cleared-bit samples in 128 to 255, taken by the lane from the high
       words as they are written.
     - ``test=races``, ``test=random,seed=1``, ``test=random,seed=2``
      
   * - DR-7
     - Half 0 holds list A. A data packet for half 0 starts, then a SKIP
       for A decodes a mix of old and new words. ``busy`` comes back 3 to 7
       cycles late, so a header just after a query sees the half idle.
     - serious
     - A data header invalidates its half's descriptor in the cycle it is
       accepted. The in-use counts of the dispatcher hold the payload (see
       E1).
     - ``test=races``
   * - DR-8
     - A query sent right after its list's packets gets only an end beat,
       which looks the same as an empty result.
     - serious
     - The end beat carries a status. A descriptor takes effect after the
       fixed delay given in "Anthracite-PLD interface", section "Fill
       stream".
     - ``test=races``
   * - DR-9
     - Without a base, 2,000 postings near 10^8 need L = 11 and about 36
       bits a posting, and 10,000 postings near 2^31 do not fit in a half.
     - serious
     - The descriptor holds a base document. The bucket is taken from
       target - B, and the merge adds B.
     - ``test=limits``
   * - DR-10
     - In a third to a half of random skips the result lies beyond the
       sampled word, and the first plan read one word only.
     - serious
     - A word walk in ``pld_lane_ctrl``, outside the skip bound.
     - ``test=random,seed=1``, ``test=random,seed=2``
   * - DR-11
     - List 3, 5, 9, 10, 17, 30, 31, 40, 63, 64 with L = 3. SKIP 33 gives
       bucket 4, which is empty, so taking the bucket as the high part
       returns 32 instead of 40.
     - serious
     - The select returns the first set bit after the cleared bit and the
       number of cleared bits before it.
     - ``test=limits``, ``test=random,seed=1``, ``test=random,seed=2``
      
   * - DR-12
     - On the same list, selecting cleared bit b instead of b - 1 turns
       SKIP 16 into 30 instead of 17 and SKIP 2 into 9 instead of 3. Bucket
       0 has no cleared bit before it.
     - serious
     - The bucket, entry and rank formulas are specified, and bucket 0
       starts at index 0.
     - ``test=limits``, ``test=random,seed=1``
   * - DR-13
     - A lane has about six VDD_DEC bumps at 10 to 16 mA each. Scaled from
       a measured ASAP7 grid, the top's drop on VDD_DEC exceeds a 1.8%
       share, while a lane share of 0.6% was three times a measured block
       drop.
     - serious
     - IR budget split 2.0% top and 0.4% lane at peak. Wide and dense M8
       and M9 over the lanes, a bump array aligned to the regions, and a
       grid-only IR estimate before the first layout of the top.
     - grid-only IR estimate of the top (run record "Top grid, IR estimate
       before layout"), sign-off IR check on the top and the lane (planned)
   * - DR-14
     - The result port registers sat behind per-slot valid gates while the
       west port registers ran free. Gated branches showed 84 ps of skew on
       ASAP7, against a 30 ps window at the port registers.
     - serious
     - Port registers are never gated, and the tree balances the west and
       east groups.
     - skew script on the port registers, with the clock tree (planned)
   * - DR-15
     - A growth allowance of 25% gives 63.5 to 66.6% utilization at
       200 x 145 µm, and the macro row left 9.5 µm for every gap.
     - serious
     - Allowance of 30 to 50%, the macro row budgeted, lane 206 x 145 µm,
       die 842 x 383 µm, spine 93 µm.
     - ``scripts/check_floorplan.py`` at placement, and after routing
       (planned)
   * - DR-16
     - A stage whose clock gate follows its own valid never loads, one that
       follows the incoming valid repeats its beat, and gated flops never
       see a synchronous reset.
     - minor
     - Valid registers run free, data registers are gated on the incoming
       valid, and every gate of the top is enabled in reset. The lane clock
       gates stay off in a core reset, since the rail may be off then; the
       power-up that follows clocks each lane through its own reset.
     - ``test=skip_latency`` (one query, then idle), four-state reset
       simulation (planned)
   * - DR-17
     - A query accepted just before the request rises is not yet visible as
       ``busy`` when the drain looks, so its end beat is lost at parking.
     - minor
     - The drain waits on the in-use counts (see E3).
     - ``test=power``
   * - DR-18
     - Held fill data and a ``scan_in`` driven from a QN output keep lane
       inputs high while the rail is off.
     - minor
     - Lane-facing registers are cleared before the rail goes off, and
       ``scan_in`` passes an AND with the rail-on flag.
     - isolation simulation (planned)
   * - DR-19
     - A core reset in mid-packet lets a payload beat be parsed as a
       header.
     - minor
     - The stream source restarts at a packet boundary on ``rst_n``, as
       "Anthracite-PLD integration notes" require.
     - ``test=resets``
   * - DR-20
     - A beat whose postings all fall below the target, sent with count 0,
       reads as an end beat. STOP had no stated framing.
     - minor
     - Count 0 marks only the end beat, and STOP gets its own end beat.
     - ``test=limits`` (SKIP 45 into bucket 40 to 45), ``test=races``
       (STOP on a busy and an idle lane)
   * - DR-21
     - A select keyed on a bit cursor makes a two-cycle loop and halves the
       rate.
     - minor
     - The select works by index, from word ranks kept as each word
       arrives.
     - ``test=workload`` rate figure
   * - DR-22
     - Pointer beats and headers keep a fill-bound workload under 90% of 8D
       at D = 4.
     - minor
     - No pointers in the fill stream. The workload decodes resident lists
       several times each.
     - ``test=workload`` rate figure
   * - DR-23
     - The register-to-macro budget of 590 ps needs SLVT flops, and the
       pointer-to-high-word stage is macro to macro.
     - minor
     - Budgets of 550, 420 and 400 ps. The select and the multiply use LVT
       or SLVT paths, and the multiply may take one reserve cycle.
     - placed timing at the slow corner (run records "Lane placement 2"
       and "Top placement")
   * - E1
     - One in-use bit cannot cover two open commands on a half. A second
       SKIP on the half sets the bit again, the first SKIP's REPLACED end
       beat clears it while the second streams, and a waiting data packet
       then overwrites the banks.
     - serious
     - A 4-bit in-use count a lane and half. Misses and STOP count on half
       0, end beats return their half, and ``qry_ready`` is 0 while a count
       is full. Since release 1.2 they also count on the lane's free count,
       so that half 0 is busy only for the queries that read it (J4).
     - ``test=races``, ``test=limits``
   * - E2
     - A configuration packet whose header the source holds across a
       power-down is accepted after the power-up and validates SRAM
       contents that were lost.
     - serious
     - Written flags a half and region, cleared at parking. A descriptor
       becomes valid only over written regions.
     - ``test=power``
   * - E3
     - A query accepted in the cycle that the request rises is dispatched
       after the drain test passes. Its command meets a lane in reset, and
       its count never returns to zero.
     - serious
     - The drain waits until the query port register and the dispatch
       stage are empty and their count updates are visible.
     - ``test=power``
   * - E4
     - A ``pm_ack`` left high after a power-up, or one raised by a core
       reset without a request, lets the power manager switch off running
       lanes.
     - serious
     - A separate ack flag, set only while parked with the synchronized
       request high. The power manager raises ``pm_req`` only while
       ``pm_ack`` is 0.
     - ``test=power``, ``test=resets``
   * - E5
     - A descriptor update that is still pending lands after a data header
       for the same half and revalidates a half that is being overwritten.
     - serious
     - The data header cancels the pending update of its half.
     - ``test=races``
   * - F1
     - The lanes now stand every 218.304 um, 18.304 um off the 50 um bump
       pitch. A pad clears a channel only with its centre outside a band
       of 21.76 um (the 16 um pad and the 5.76 um channel), and the three
       channels' bands cover the whole pitch, so no full bump grid fits and
       the top's floorplan stops.
     - serious
     - The bump grid keeps the best offset and leaves out the bumps of the
       one column whose pads would cross a channel, over the lanes only.
       Each lane keeps at least six VDD_DEC bumps.
     - top floorplan (bump table in its log), sign-off grid and ir at the
       top
   * - F2
     - The top's placed utilization check expected 81% (lanes 78% of the
       die). The lanes are now 73.0% of the larger die, so the check fails
       on a correct placement.
     - minor
     - The expected utilization follows the new die in the top's settings.
     - ``make check-floorplan``
   * - F3
     - The grid-only IR estimate was made on the old die. On the new one
       the inner lanes lie 47.1 um from their nearest bump column (44.9 um
       before), and one column is left out.
     - minor
     - The estimate is run again on the new floorplan before the top is
       routed.
     - ``make top-ir-estimate``, sign-off ir at both levels
   * - F4
     - The plan's size table, the bump table and the spine height still
       gave the old outline.
     - minor
     - Sizes re-derived from the floorplan scripts' output in the plan.
     - the plan, "Floorplan"
   * - F5
     - On the routed lane, 16 supply pins of the scan stitch's input
       buffers were on no net (the buffers come after the grid's global
       connection), and the GDS was written in the DEF's database unit
       while the kit's cells are in a quarter of it, so every cell stood
       at a quarter of its place.
     - serious
     - The route stage connects every supply pin after fill. The GDS
       stream reads the DEF in the cell layouts' database unit and stops
       on layouts of different units.
     - lane sign-off grid and lvs
   * - G1
     - The first measured drop of the top read 2.09% on VSS and 1.91% on
       VDD_DEC against the top's 2.0%. A lane draws 80 mW at peak, where
       the estimate before layout had taken 51 mW, and its current reaches
       the bumps through M8 and M9 straps that cover a fifth of each layer
       for each net.
     - serious
     - The lanes' M8 straps are 2.0 um wide on a 6 um pitch in place of
       1.6 um on 8 um, and the spine grid's M8 pieces leave the channels,
       where they overlapped the lanes' bridges. M9 keeps the spine's
       pitch, so the VSS straps still join across the lane-spine edges. The
       estimate with the measured powers reads 1.49% and 1.48%.
     - sign-off ir at the top, run records "Top grid, first measured drop
       and the lanes' M8 straps" and "Top sign-off, second whole run"
   * - H1
     - The top's port registers sat 884 ps behind ``clk`` at SS and 527 ps
       at FF. No common path is credited against the port budgets'
       reference, so the 5% derates took about 45 ps from every port path
       at SS and added about 26 ps of hold at FF, and hold repair after the
       tree strung 2,942 buffers. Of the insertion, 267 ps was the trunk
       from the west pin to the spine's middle and 121 ps the wire and
       buffer from each lane gate at its relay to its lane's clock pin.
     - serious
     - ``clk`` enters on the north edge in the channel between lanes 1
       and 2, with one buffer where it meets the spine, and each lane gate
       stands at its lane's clock pin. Insertion 660 ps at SS and 386 ps at
       FF, 2,448 hold buffers after the tree. The chip's clock must reach
       the new pin (integration notes, "Clocks").
     - run record "Top clock entry, lane gates and port registers", make
       check-clocks, sign-off clocks and slack
   * - H2
     - Every ``fill_tdata`` and ``qry_data`` bit passed an AND with the
       synchronous reset before its port register. The reset synchronizer
       was on every port path (-57.9 ps in "Top routing, third run"), and
       hold repair strung its buffers behind the AND.
     - serious
     - The data and last-beat registers of both ports take no reset. Each
       is read only behind its port's valid register, which keeps its
       reset.
     - every bench run, ``make xsim`` (four-state reset and isolation on
       the final netlist), equivalence on the final netlist
   * - H3
     - Setup repair at global route took out the buffers of 15
       ``fill_tdata`` ports, and ``buffer_ports`` passes over ``scan_mode``
       under case analysis. Only the ECO stage gave them back.
     - minor
     - Placement adds a buffer to every input that ``buffer_ports`` passes
       over and holds every port buffer through the later repairs. The ECO
       stage moves and adds none on the final layout.
     - sign-off electrical on the route stage's output, ECO stage summary
   * - H4
     - The own drop-per-rail check added the levels on VDD and VDD_DEC
       only. The top's VSS drop alone was 2.09% in one run, and ground
       drop takes from every supply.
     - serious
     - VSS is a rail of its own in ``make check-ir``, the top's VSS and
       the lane's VSS added, at 1.25 times peak against 3%.
     - ``make check-ir`` on the whole sign-off run's reports
   * - H5
     - Synthesis flattened the clamp modules, so the UPF named instances
       that no netlist holds, and its isolation signal left out the
       ``scan_mode`` term. In the routed top, 281 lane output pins fed a
       repeater on VDD before any clamp, whose input floats while the
       lanes are off.
     - serious
     - Synthesis keeps each clamp as a level of its own and writes its
       cells under the instance's path. The floorplan holds the 1,152
       clamp cells and the 1,136 lane output nets, so no repair buffers
       a lane pin before its clamp. The UPF names each clamp gate and
       each clamp's pass net (``~clamp_enable | scan_mode``).
     - ``make check-upf`` on both levels' final netlists (seen to fail on
       a misspelled and on a wrong clamp name)
   * - H6
     - Five top mutants survived the main bench (25 of 30 against 26): two
       SRAM enables stuck on, a collector count that reloads an unchanged
       value, the pm_clk alive flag one cycle early and a lane's stream
       end taken while its stream is still open.
     - serious
     - The interface gives every output's value in every cycle, the rule
       for enabling a macro and the cycle at which a power-up starts after
       each reset, and the bench checks the outputs in every cycle and the
       power-up cycle after a ``pm_clk`` reset. The macro rule is checked
       by a watcher bound into the macro models, which the four-state runs
       take and the sign-off bench may not hold. It fails on both SRAM
       survivors in the command's own mutated design. These are the kind
       of survivor that the command sets aside, but it does not try at
       this size, so the pending row is a ``tool:`` row. The count reload
       and the early alive flag are equivalent, and the early stream end
       needs a descriptor whose count exceeds its postings. Still 25 of 30.
     - sign-off mutants at both levels, ``make xsim-bench``, run record
       "Top mutants and the set-aside rule"
   * - H7
     - With the clamps held at the lanes, setup at global route fell to
       -136.6 ps. Each chain's first top flop took lane 7's scan_out where
       that path reaches the west port register, 750 um from lane 7's
       clamp, so its scan input sat behind the clamp enable's path out to
       relay 3 and then the whole spine.
     - serious
     - Each chain's top segment starts at lane 7's clamp and runs west
       along one band of the spine to its scan_out port register. Setup at
       global route +19.0 ps.
     - ``make scan-shift``, sign-off slack
   * - J1
     - H6 took the surviving stream-end mutant (``done`` stuck at 1 in
       ``~st_active | done`` of a lane's ``fin``) to need a descriptor
       whose count exceeds its postings. Read alone, the term lets ``fin``
       rise while the low-bit pipeline is empty and postings are left,
       which a list with a long run of empty high words gives, and no
       bench run put such a gap in front of every lane.
     - serious
     - The bench run ``test=gaps`` loads on every lane and half a list of
       128-posting clusters between runs of 1 to 47 empty high words and
       decodes and skips across each run. ``fin`` also needs every start
       stage idle, and a high-word read in flight keeps one busy, so the
       mutant changes no cycle of any run on any lane (counted on a copy
       of the RTL). A stream variant that ends after eight cycles without
       a posting fails in ``test=gaps`` on every lane. Only an over-long
       descriptor let a stream wait with postings left and no read in
       flight, so with J2 no input is left that shows the mutant. This
       rests on the rule of "Stream window" and on the count above, not on
       a proof.
     - bench ``test=gaps``, sign-off mutants at the top
   * - J2
     - A descriptor with n above the set bits that its half's high region
       holds (a mis-sized record) made the stream read past the packet's
       last word, up to word 255, and return postings formed from an older
       list's words, or from never written words after a power-up. A DECODE
       with m <= k < n walked from a sample that was never taken.
     - serious
     - The lane counts the set and cleared bits of the words that the last
       high-region packet wrote. The stream stops at the last of those set
       bits, and a DECODE or SKIP that starts past them ends at once with
       ENDED, in the cycle of an end-only command. The interface gives the
       outcome ("Descriptor that does not match its data"), and the model
       follows it. This is an RTL change after freeze.
     - bench ``test=limits`` (four lanes, n = m + 1 to 65,536, an over-long
       last bucket and an empty high packet, then a well-formed list on the
       same lane), model tests, run record "Lane descriptor bound and the
       top's result port hold buffers"
   * - J3
     - The hand-off held no file list, so a receiver could not tell which
       files and which commit it held, and the plain SDCs gave no units, so
       their figures needed the libraries to be read.
     - minor
     - ``make handoff`` writes ``MANIFEST.txt`` (commit, clean or not, each
       file's size and SHA-256) and checks the folder against it. Each
       plain SDC states ``set_units -time ps -capacitance fF`` ahead of its
       first clock, and ``make plain-sdc`` fails a file without it.
     - ``make handoff`` and ``make plain-sdc`` from a clean checkout, run
       record "Release 1.1 sign-off run"
   * - J4
     - A data payload for half 0 waited for STOP and NOT_RESIDENT queries,
       which read nothing from the half, because both counted on half 0's
       in-use count. A host that kept such queries to the lane in flight
       back to back, for example polling for the list that it was loading,
       held the fill stream and the channel as long as they came. The
       payload that it held was the one that would end the NOT_RESIDENT
       answers. In ``test=fill_progress`` on release 1.1 the payload waited
       256 cycles behind STOP traffic and 245 behind the polling.
     - serious
     - A functional ECO on the routed top. The collector reports the end
       beats of STOP and NOT_RESIDENT queries also on a free count a lane,
       which rises and falls at the same edges as half 0's count, and half
       0 is busy only while its count holds more than the free ones. So a
       payload waits only for the DECODE and SKIP queries that match its
       half and were accepted at or before its header, and ``fill_tready``
       is 1 by cycle max(h, e) + 2 ("Flow control of the fill stream").
       ``qry_ready``, the drain and power-down are unchanged. The same
       cases were worked through the change: a STOP that cuts a waited
       stream (REPLACED end beat counts on the stream's half), a query at
       the header edge, 14 open queries (the 4-bit free count holds them),
       a core reset and a power-down (every count clears or drains).
     - bench ``test=fill_progress`` (patch in ``eco/``), the bound checked
       on every data payload of every run, model tests, ECO equivalence
       proof, run record "Functional ECO of the payload wait"
   * - J5
     - A used-up high word left the stream window's slot 0 only once the
       next word was in slot 1, and the fetch-ahead counts every slot. On
       sparse words one of the four places held a word with no postings
       left, so a stream of one posting a word passed three words in five
       cycles, 1.667 cycles a word against the 1.25 of "Stream window".
     - minor
     - A used-up word leaves slot 0 at once, and an empty slot 0 takes the
       next word as it arrives. This is an RTL change after freeze, made by
       a new run of the lane and a new build of the top from its views,
       with the top's functional ECO on it as before.
     - bench ``test=stream_window`` (three lanes and halves, steady
       spacing held to 1.25 cycles a word; 1.254 after the change, 1.667
       before), run record "Lane stream window"
