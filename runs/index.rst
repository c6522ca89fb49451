Runs
====

Each row is a run that decided something, with its record below. Slack is
setup and hold at the slow corner in the func mode, with 5% derates and the
specification's uncertainty, at placement with ideal clocks and estimated
wires, so overflow and router DRC counts do not exist yet. The macros have a
typical view only, so every slack that crosses a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - Lane synthesis and the decode width
     - 3deff8b
     - synthesis, D = 2, 3, 4
     - -6, -58, -207 (estimate)
     -
     -
     - not routed
     - not routed
     - 5,340, 5,592, 5,791 um2 of cells
   * - Lane placement 1
     - 3deff8b
     - placement, D = 4
     - +18.8
     - 0
     - +44.3
     - not routed
     - not routed
     - 59.4% utilization (fails 63%)
   * - Lane placement 2
     - 3deff8b
     - placement, D = 2
     - +21.3
     - 0
     - +42.3
     - not routed
     - not routed
     - 6,455 um2 of cells, 61.1%
   * - Top floorplan
     - b49082e
     - floorplan and grid
     -
     -
     -
     - not routed
     - not routed
     - die 839.808 x 381.888 um
   * - Top grid, IR estimate before layout
     - b49082e
     - grid only
     -
     -
     -
     -
     -
     - VDD_DEC 1.44%, VDD 0.99% of the supply
   * - Top placement, first run
     - b49082e
     - placement
     - -90.8
     - -16,624
     - +13.0
     - not routed
     - not routed
     - 5,369 um2 of cells in synthesis
   * - Top placement, second run
     - 656fa43
     - placement
     - -12.4
     - -86.4
     - +22.0
     - not routed
     - not routed
     - 8,199 um2 of placed cells, 80.6% of the die with the lanes
   * - Top placement, third run
     - d2cdd6c
     - placement
     - -30.1
     - -121.2
     - +75.7
     - not routed
     - not routed
     - 34,965 cells in synthesis, 81% of the die with the lanes
   * - Top placement, fourth run
     - cb447ab
     - placement
     - -20.4
     - -47.9
     - +40.0
     - not routed
     - not routed
     - 34,408 cells in synthesis
   * - Lane clock tree and routing, first run
     - b40ab30
     - global route (fails)
     - +6.8 after the tree, -891 at global route
     - 0 after the tree
     - +26.0 at SS, +9.5 at FF after the tree
     - 16,383 tracks
     - not routed
     - 6,579 um2 of cells, 61.5%
   * - Top scan, clock tree and global routing, first run
     - d13908e
     - global route (fails)
     - -57.2 after the tree, -570.3 at global route
     - -3,152 after the tree
     - +23.3 at SS, +4.3 at FF after the tree
     - 674,068 tracks
     - not routed
     - 8,218 um2 of cells
   * - Lane floorplan for routing, trials
     - 5eedb12
     - global route (fails, scratch only)
     - +10.1 extracted, best trial
     -
     - +9.0 at FF
     - 13 to 22 tracks
     - 1 with the overflow stop lifted
     - 212.544 x 146.880 um outline in trial
   * - Lane route 3
     - 3028829
     - detailed route and GDS
     - +12.1 extracted
     - 0
     - +25.4 at SS, +9.6 at FF
     - 11 tracks
     - 0
     - 6,651 um2 of cells, 61.8%, 212.544 x 146.880 um
   * - Top routing, second run
     - 67bf555
     - detailed route and GDS
     - -7.1 extracted
     - -75.5
     - +21.5 at SS, +7.1 at FF
     - 0
     - 6,428 (shorts at the lanes' pins)
     - 8,693 um2 of cells
   * - Lane sign-off, first whole run
     - e9b96e1
     - sign-off
     - +15.6 (sign-off, every mode and corner)
     - 0
     - +9.3
     - 11 tracks
     - 0
     - drop 0.705%, over the lane's 0.4%
   * - Top routing, third run
     - 94f556f
     - detailed route, ECO and GDS
     - +9.5 extracted
     - 0
     - +29.0 at SS, +9.2 at FF
     - 0
     - 0
     - 67,203 cells after the ECO stage
   * - Lane sign-off, second whole run
     - 94f556f
     - sign-off, SIGNOFF PASS
     - +17.0 (sign-off, every mode and corner)
     - 0
     - +9.3
     - 23 tracks
     - 0
     - drop 0.271%, 63.7% utilization
   * - Top sign-off, first whole run
     - 94f556f
     - sign-off (open, see the record)
     - flow +9.5, flat +8.7
     - 0
     - flow +9.2 at FF, flat +9.2
     - 0
     - 0 router, 18 V4 spacing markers in the deck
     - 867.456 x 394.560 um die

   * - Top routing, fourth run
     - 0838842
     - detailed route, ECO and GDS
     - +6.1 extracted
     - 0
     - +25.7 at SS, +6.2 at FF
     - 0
     - 0 router
     - 70,961 cells after the ECO stage
   * - Top gate-level simulation: the testbench's driven inputs
     - c2d69d3
     - sign-off gate-level check, 20 of 20
     -
     -
     -
     -
     -
     - testbench change only
   * - Top grid, first measured drop and the lanes' M8 straps
     - bc62be0
     - drop measured, grid rebuilt and routed
     - +6.4 extracted
     - 0
     - +26.2 at SS, +6.6 at FF
     - 0
     - 0 router
     - 65,140 cells after the ECO stage
   * - Top sign-off, second whole run
     - bc62be0, ECO 1084bc2
     - sign-off (open, see the record)
     - flow +6.4, flat +8.3
     - 0
     - flow +6.6 at FF, flat +6.5
     - 0
     - 0 router, deck passes
     - drop VDD_DEC 1.44%, VSS 1.68%
   * - Top clock entry, lane gates and port registers
     - 6db99dd
     - detailed route, ECO and GDS
     - +31.0 extracted
     - 0
     - +28.7 at SS, +9.3 at FF
     - 0
     - 0 router
     - 64,786 cells after the ECO stage
   * - Top sign-off, third whole run
     - 161f7cb
     - lane SIGNOFF PASS; top stopped at the routing check (disk full), no verdict
     - sign-off +7.4
     - 0
     - sign-off +6.4
     - 0
     - 0 router, deck passes
     - 684.7 mW at peak
   * - Top sign-off, fourth whole run
     - aae593d
     - lane SIGNOFF PASS; top SIGNOFF OPEN (mutants); every own check passes
     - sign-off +24.2, flat +13.4
     - 0
     - sign-off +8.6, flat +9.3
     - 0
     - 0 router, deck passes
     - 8,251 um2 of cells, 684.1 mW at peak
   * - Top mutants and the set-aside rule
     - 16a2ca2
     - sign-off mutants only, patience 4; main testbench on the command's mutated design with the macro watchers
     -
     -
     -
     -
     -
     - 25 of 30 caught; watchers fail on survivors 10 and 21
   * - Hand-off build from a clean checkout
     - 9624c3d
     - ``make handoff``, RTL to every view, 11 min 48 s
     - 0.000 ps difference in every plain SDC
     -
     -
     -
     -
     - 46,509 cells a lane, 57,836 in the top
   * - Release 1.0 sign-off run
     - 9624c3d
     - ``make signoff RELEASE=1``: lane SIGNOFF PASS; top SIGNOFF FAIL (mutants, a tool row); every own check passes
     - sign-off +24.2, flat +13.4
     - 0
     - sign-off +8.6, flat +9.3
     - 0
     - 0 router, deck passes
     - 8,251 um2 of cells, 684.1 mW at peak
   * - Lane descriptor bound and the top's result port hold buffers
     - 94c6fc1
     - ``make handoff`` twice; lane and top ``--record`` sign-off runs
     - top ECO -9.4 then +19.8 (grown outline), +19.0 (frozen); lane sign-off +19.2
     - -198.5 then 0
     - top ECO +6.7, +8.5; lane sign-off +9.3
     - 1 track (top, frozen outline)
     - 0 router
     - lane outline 147.456 um tall, then the frozen 146.880 um
   * - Release 1.1 sign-off run
     - 8a99d96
     - ``make signoff RELEASE=1``: lane SIGNOFF PASS; top SIGNOFF FAIL (mutants, a tool row); every own check passes
     - sign-off +24.9, flat +16.0
     - 0
     - sign-off +7.8, flat +8.4
     - 1 track at global route
     - 0 router, deck passes
     - 8,297 um2 of cells, 694.1 mW at peak
   * - Functional ECO of the payload wait
     - b9f359b
     - ECO stage on the routed top of release 1.1; equivalence to the patched RTL proved
     - +4.0 (15 ps repair margin), +19.0 (40 ps), as at the start
     - 0
     - +8.5 at FF, as at the start
     - not run (incremental route)
     - 0 router
     - 337 cells added, 80 by repair, 46 removed, 722 nets routed again
   * - Release 1.2 sign-off run
     - b9f359b
     - ``make signoff``: lane SIGNOFF PASS; ECO'd top SIGNOFF OPEN (mutants, a tool row); every own check passes
     - sign-off +21.6, flat +16.0
     - 0
     - sign-off +8.1, flat +8.4
     - not run (incremental route)
     - 0 router, deck passes
     - 8,342 um2 of cells, 694.2 mW at peak
   * - Proofs of two top mutant survivors
     - 8d221de
     - ``make survivor-proofs``: survivors 12 and 23 equal to the RTL on their cones, frozen and ECO's RTL
     -
     -
     -
     -
     -
     - copies that differ fail (``BAD=1``)
   * - Release 1.2 with the release bars
     - e1b442a
     - ``make signoff RELEASE=1``: lane SIGNOFF PASS; ECO'd top SIGNOFF FAIL (mutants, a tool row); every own check passes
     - sign-off +21.6, flat +16.0
     - 0
     - sign-off +8.1, flat +8.4
     - not run (layouts of the release 1.2 run, byte for byte)
     - 0 router, deck passes; ``--seed 2`` passes
     - 8,342 um2 of cells, 694.2 mW at peak
   * - Lane stream window
     - 5b5d7cb
     - lane routed from its changed RTL, top built again from its views, functional ECO; bench ``test=stream_window`` 1.254 cycles a word (1.667 before)
     - lane +10.0, ECO'd top +30.2
     - 0
     - lane +9.6 at FF, ECO'd top +6.3 at FF
     - lane 54 tracks at global route (gate 60), top 0
     - 0 router
     - lane 6,702.6 um2 of cells; ECO'd top 8,617.5 um2, 337 cells added, 47 removed
   * - Release 1.3 sign-off run
     - 5b5d7cb, 415b63c
     - ``make signoff``: lane SIGNOFF PASS; ECO'd top SIGNOFF OPEN (mutants, a tool row), run again alone after an out-of-memory kill; every own check passes
     - lane +16.7, ECO'd top +24.6, flat +10.0
     - 0
     - lane +9.8, ECO'd top +5.7, flat +6.2
     - lane 54 tracks at global route, top 0
     - 0 router; deck passes at both levels
     - lane 6,572.5 um2, top 8,414.8 um2 of cells, 695.9 mW at peak
   * - Stream starts and walks
     - a304d4d
     - RTL probe bench at D = 2 and 4, 60,000 stream starts and 12,000 walks; no run of D postings a cycle starts later than 9 cycles after the first posting, and no first posting is off the walk formula
     -
     -
     -
     - not routed
     - not routed
     -
