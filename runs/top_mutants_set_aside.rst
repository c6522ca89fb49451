Top mutants and the set-aside rule
==================================

The top's mutant check stayed at 25 of 30 (bar 26) in the fourth whole
sign-off run, with the same five survivors as before. This record tries the
survivors against the command's own rules for replacing a mutant, on the
sources of commit 16a2ca2 (the RTL and testbench of the signing run at
aae593d).

Larger patience
---------------

``signoff run --only mutants -j 8`` ran on a copy of the top's
configuration with ``patience = 4``. The result was the same draw and the
same verdict:

::

   OPEN  mutants      1 of 2 items passed, 637 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

Each proof still ran under a 20 s CPU limit (``mutants/proofs/*.log.cmd``),
so patience does not reach it, and the set-aside analysis was not tried at
all. The proof of survivor 23 (the pm_clk alive flag one cycle early) was
repeated by hand with the command's own engine and script and no limit:
its bounded search found no difference in 8 time frames
and the proof had not ended after 40 minutes of CPU time, when it was
stopped. A longer CPU limit alone would therefore not have replaced it.
The proof of survivor 12 was not repeated.

The SRAM enables
----------------

Survivors 10 and 21 hold an SRAM's chip enable on:

- 10: ``read_sel`` stuck at 1 in lane 1's low bank, half 0, slice 1.
- 21: ``ce`` stuck at 1 at the pointer macro of lane 3, half 1.

Each macro then reads in cycles whose data no register takes, since every
path out of a macro is qualified by a registered read-valid. All they
change is the macro's pins in those cycles, which is what the command sets
aside as "reads that no output uses". The interface's rule for enabling a
macro ("Lane memories") makes them faults, because idle power rests on it.

The main testbench was built again on the command's own mutated design
(``mutants/mutated.v`` with its other files, the build line of
``mutants/bench0``), with the macro watchers bound into the macro models,
and run with ``+signoff_mutant=N``:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result
   * - none
     - ``test=idle``, ``test=workload``
     - BENCH PASS
   * - 10
     - ``test=idle``, ``test=workload``
     - BENCH FAIL from cycle 232 of the idle run
   * - 21
     - ``test=idle``, ``test=workload``
     - BENCH FAIL from cycle 377 of the idle run

::

   BENCH FAIL cycle 232: lane 1: low macro of half 0 slice 1 enabled in cycle 225 with no write or read of its own
   BENCH FAIL cycle 377: lane 3: pointer macro of half 1 enabled in cycle 370 with no write or read of its own

The sign-off command's design check refuses a bench that binds into the
design, so these watchers run only in the four-state runs of
``make xsim-bench``, which ``make signoff`` includes.

At the lane, whose design is smaller, the same rule ran: the lane's
mutant check in run record "Release 1.0 sign-off run" notes "set aside by
rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins,
unused reads or order of words, or scan mode".

Result
------

The bar allows four survivors. Two of the five are of the kind that the
command's rules set aside, and its analysis did not run at this size, so
the pending row now starts with ``tool:`` and names the four-state
testbench as the check that stands in. The other three stay survivors with
their causes: two equivalent mutants whose proofs are undecided, and an
end of stream that needs a descriptor with more postings than set bits.
Not run: the command's set-aside analysis itself, which no setting of the
configuration starts at this size.
