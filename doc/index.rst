Anthracite-PLD documents
========================

Anthracite-PLD is an Elias-Fano posting-list decoder engine for one HBM3
channel, in ASAP7 at 1.4 GHz, with a top on VDD and eight decode lanes on
the switched rail VDD_DEC.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Anthracite-PLD interface
     - what is seen at the ports of the top and the lane: list encoding,
       fill stream, query port, result slots, power handshake and resets
   * - Anthracite-PLD plan
     - units and data flow, pipeline, memories, clocks and modes, power
       intent, clock structure, floorplan, power grid, test and own checks
   * - Anthracite-PLD design review
     - the faults found in the plan, their fixes and the runs that cover
       them
   * - Anthracite-PLD integration notes
     - views, clocks, resets, port budgets, bumps, the switched rail and
       scan, for chip integration
   * - Anthracite-PLD static IR drop
     - drop of VDD, VDD_DEC and VSS at each level and added, against the
       limit, with drop maps and the bump map
   * - Anthracite-PLD isolation simulation
     - the final netlists with every lane output unknown while the rail is
       off, and decoding after power returns
   * - Anthracite-PLD release notes
     - releases 1.1 and 1.0: contents, changes, the sign-off verdict of
       each level, and every open, waived or unchecked item
