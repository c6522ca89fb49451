Proofs of two top mutant survivors
==================================

The top's mutant check leaves survivors 12 and 23 undecided: its own
equivalence proof of each stops at a 20 s CPU limit, and it does not try
them further at this design's size (run record "Top mutants and the
set-aside rule"). Both change no output in any testbench run. We proved
each equal to the RTL on its own cone, with ``make survivor-proofs`` at
commit 8d221de, on the frozen RTL and on the ECO's patched copy.

Each proof builds a miter of the unit and a copy of it that carries the
mutant, on the same inputs, and asserts that every output of the two is
equal in every cycle. Every register starts at zero, as in the command's
own proofs, and every input of the cone is free, resets and clocks
included. Since the rest of the top is the same in both designs and sees
only these outputs, equal outputs of the cone mean equal outputs of the
top.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - cone
     - engine
     - frozen RTL
     - ECO's RTL
   * - 12
     - the collector's slot 6 stage loads in every cycle
       (``in_valid[6]`` stuck at 1 in ``else if (in_valid[k])``)
     - relay station of column 2 and the collector, slots 2 and 6 from the
       relay, the other six free
     - k-induction, z3, depth 6
     - PASS, 27 s
     - PASS, 44 s (``end_free`` compared too)
   * - 23
     - the first stage of the pm_clk alive synchronizer has no reset
       (the core reset stuck inactive in the logic of ``u_sync_alive.meta``)
     - power sequencer, with clk and pm_clk free and unrelated
     - PDR
     - PASS, 3 s
     - PASS, 3 s

Why they hold
-------------

Survivor 12: the relay's result stage loads its data only when its clamped
valid is set, and that load sets its valid register for the next cycle,
which the collector's stage sees as ``in_valid``. So the relay's data
changes only in cycles whose ``in_valid`` is set, and loading it in the
other cycles copies the value that the stage already holds.

Survivor 23: after a core reset the alive flag can come out of the
synchronizer one cycle early. The sequencer reads it only in PARKED,
together with the request-low timer, which the same reset clears and which
takes four cycles to run out, so the early cycle is never seen.

Checks that fail
----------------

``make survivor-proofs BAD=1`` puts a copy that does differ in place of
each mutant: the collector stage that loads in every cycle on every slot,
where six slots have free data, and the alive synchronizer whose second
stage is held at 1. Both proofs fail (a counterexample in the base case),
and the target exits with an error:

::

   FAIL  copy that differs, in place of survivor 12 (collect_slot6_load), proof FAIL, rtl
   FAIL  copy that differs, in place of survivor 23 (alive_sync_reset), proof FAIL, rtl
   survivor proofs: 0 of 2 proved equivalent

What this does not change
-------------------------

The command's figure stays 25 of 30 (bar 26), since its draw and its
verdicts are its own, and the row ``pld_top:mutants`` stays a ``tool:``
row. Had the command proved these two, it would have replaced them with
other mutants, whose verdicts nobody has seen. The mutant copies are made
by text edits that name the mutated line, which we read from the command's
mutant notes. The command mutates the synthesized netlist, so the copies
are our reading of its change, not its own mutated design. Survivors 10 and
21 (SRAM enables) and 27 (a lane's stream end) are not covered by these
proofs.
