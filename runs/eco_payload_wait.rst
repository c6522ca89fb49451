Functional ECO of the payload wait
==================================

In release 1.1 a STOP and a query that matches no half counted on half 0's
in-use count, so a data payload for half 0 waited for them although they
read nothing from the half (design review J4). Back-to-back STOPs, or polls
for the list that is being loaded (NOT_RESIDENT), held the fill stream for
as long as they came. Release 1.2 fixes this as an ECO on the routed top of
release 1.1, which ``make`` still builds as before. The lanes do not change.

Test first
----------

The testbench patch (``eco/payload_wait_tb.patch``) adds the run
``test=fill_progress``: STOPs kept back to back from 40 cycles before a
half-0 header to 240 cycles after it, on lanes 2 and 5, and back-to-back
DECODE and SKIP queries for the resident list across the header of its
replacement on lane 2, with half 1 and a quiet lane for contrast. It checks
on every data payload of every run that ``fill_tready`` is 1 by cycle
max(h, e) + 2, and prints the longest wait past max(h, e). On release 1.1
(the patch applied to a copy of ``tb/``, RTL unchanged, sign-off bench
check) five of the twelve runs fail:

::

   FAIL  bench        11 of 16 items passed, 62 s
   fill_progress: 32 data payloads, the longest wait 256 cycles after max(h, e)
   FIGURE payload_wait_cycles 256
   BENCH FAIL cycle 478: data payload for lane 2 half 0 region 0, header accepted at
     edge 476: fill_tready still 0 in cycle 478, 2 cycles after max(h, e) = 476, bound 2

The runs ``random`` (both seeds), ``races`` and ``resets`` fail on the same
check, with waits of up to 12 cycles. With the RTL patch every run passes
and the figure is 2. A copy of the patched RTL whose payload wait holds one
cycle longer fails the bound with a figure of 3 (on a copy of the first RTL patch below).

The RTL patch
-------------

A first patch moved STOP and NOT_RESIDENT queries off half 0's count onto a
free count of their own, and added the free count to the lane's open-query
sum. That changed every in-use count, the open-query limit and the relays'
activity flags: 147 changed registers, 826 new cells, 461 removed. The
routed ECO missed setup by 40.4 ps on the open-query sum (``near_q``), whose
adder had gained a fourth operand.

The patch that stands (``eco/payload_wait_rtl.patch``) leaves every count
of release 1.1 as it is. The collector also reports STOPPED and
NOT_RESIDENT end beats on a new ``end_free`` output, the dispatcher keeps a
4-bit free count a lane that rises and falls at the same edges as half 0's
count, and half 0 is busy only while its count differs from the free count
or a matching query is in the lookup or dispatch stage. Only the two fill
registers that read the busy flags change function, beside 49 new
registers.

The ECO stage
-------------

``make top-eco-functional`` (``flow/top/functional_eco.py`` and
``functional_eco.tcl``) works on ``build/pld_top/final`` of release 1.1:

* The patched RTL is synthesized with the top's own script and settings.
* Both netlists are simulated on 4,096 random patterns in three draws (even,
  and leaves biased to one in eight and seven in eight), under the same
  register, input and lane output values. Every register input, block input
  and output port whose value differs, or that the routed netlist lacks, is
  changed: 51 points (49 new registers, ``u_fill.data_wait_q`` and
  ``u_fill.ready_q``). The scan outputs are left out, as the equivalence
  check leaves them out.
* Each changed point's cone is built from the patched netlist's cells,
  reusing every routed net of the same value: 337 new cells, 250 reused
  nets, 2 inverters on a reused net. A net with several routed copies (the
  reset tree's leaves) is joined to the copy whose driver lies nearest the
  placed cell. Routed cells that no longer drive anything are removed (46).
* New cells start at the mean of the placed cells on their nets of 16 pins
  or fewer, and each new register takes the clock net of the nearest
  register of the start. They are legalized with every other cell locked.
* Repair (``repair_design``, then setup with a 40 ps margin and hold with
  5 ps) runs with every start cell and net held, except the nets that gained
  a load and their drivers, which it may resize.
* The touched nets lose their wires and are routed again, then fill,
  extraction and reports.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - routed start (release 1.1)
     - 66,102
     - +19.0
     - +25.2
     - +207.5
     - +8.5
   * - new logic placed
     - 66,393
     - -1,399.9
     - +28.3
     - -687.5
     - +7.3
   * - new logic repaired (placement estimate)
     - 66,473
     - -24.8
     - +28.3
     - +153.0
     - +7.3
   * - routed and extracted
     - 66,473
     - +19.0
     - +29.2
     - +187.5
     - +8.5

The placed figure rests on placement estimates of every net, the old ones
too, and the repaired one is still an estimate. A repair margin of 15 ps
left the routed ECO at +4.0 ps, on a path from ``outstanding_q`` through the
new compare to ``u_fill.ready_q``. With 40 ps the routed worst path is the
one of release 1.1 (+19.0 ps), so the ECO costs no setup. A second round of
repair on the extracted wires changed no cell and left 625 nets without
wires behind its own undo, so it was taken out.

The router found no violation and no antenna fault. The stage reports 417
cells added (337 from the plan and 80 from repair), 46 removed and 722 nets
routed again. The ECO is deterministic: a second run gave a byte-identical
DEF.

Equivalence and the frozen table
--------------------------------

``make equiv-top EQUIV_STAGE=final`` proves the ECO's routed netlist equal
to the patched RTL (exit 0, with scan held off and the scan outputs left
out). The sign-off command's frozen check compares the ECO with the DEF of
release 1.1. Its first run failed on 60 placement changes (46 removed cells
and 14 resized cells that the legalizer shifted) and 49 clock tree sinks
(the new registers). The stage now writes the cells it removed, resized or
clocked, and ``make eco-frozen`` turns them into the frozen table's
exceptions (``signoff/pld_top_eco_frozen.toml``), which
``make check-eco-frozen`` holds to the ECO. The command counted 417 cells
added, 46 removed, 53 resized, 14 moved and 859 nets rerouted.

Not checked here
----------------

* The whole sign-off of the ECO'd top and the own checks on it are in run
  record "Release 1.2 sign-off run".
* The cone search rests on random simulation. A changed point that it
  missed would leave the netlist unequal to the patched RTL, which the
  equivalence proof would show.
* The new registers are not on a scan chain, so scan does not reach them
  (49 of 11,212 registers of the top).
* The router's own check found no violation, but the sign-off deck found
  48 V1.S.4 markers around resized and shifted cells, a rule that the
  command does not judge (run record "Release 1.2 sign-off run").
