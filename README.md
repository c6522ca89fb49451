# Anthracite-PLD

Anthracite-PLD decodes Elias-Fano posting lists for one HBM3 channel of a
search query accelerator, in ASAP7 at 1.4 GHz. The channel writes lists and
configuration into the engine through a 256-bit AXI4-Stream, a 64-bit query
port starts decodes and forward skips, and eight lanes return their postings
on eight 128-bit result slots. The top, `pld_top`, holds the always-on fill
distributor, dispatcher, collector and power sequencer on VDD. Eight
hardened lane partitions, `pld_lane`, each with ten SRAM macros, sit on the
switched rail VDD_DEC and enter the top through AND clamps.

![Routed top: eight lanes around the spine](doc/pld_top_routed.png)

The picture is the final top of release 1.3, after its functional ECO
(lanes as hardened blocks, the spine's signal wires on M2 to M7), drawn by
`make doc-pictures`.

Release 1.3 is commit 415b63c. It mends the lane's stream window, so that a
used-up high word frees its place at once and a stream of one posting a
word passes four words in five cycles, not three (design review J5, run
record "Lane stream window"). The lane is a new run from its changed RTL.
The top's own stages, unchanged, build the top again from the lane's new
views, and release 1.2's functional ECO runs on that top as before, so that
a data payload does not wait for STOP and NOT_RESIDENT queries (design
review J4, run record "Functional ECO of the payload wait"). The ECO's RTL
and testbench changes are patches in `eco/` that make applies to copies,
and the top's `rtl/` files stay as frozen. The lane is **signed off**:
SIGNOFF PASS, 28 checks, in `make signoff` in a clean checkout (run record
"Release 1.3 sign-off run"). The ECO'd top is **not signed off**:
its sign-off, run again alone on the same build after the
first attempt was stopped by the out-of-memory killer, ends SIGNOFF OPEN
with 29 checks passed and its mutant check open on a `tool:` row of
`signoff/pending` (see Open items). Every own check of `make signoff`
passed on the lane and the ECO'd top, the drop per rail after the top's
report was there (run record "Release 1.3 sign-off run"). Both levels are routed to GDS at full size at 714 ps with no
router violation. The release notes ("Anthracite-PLD release notes" in
doc/) give what changed and every open, waived or unchecked item of each
release.

## Targets

Figures at the slow corner (SS) with 5% OCV and the specification's
uncertainty, on extracted parasitics of the final layouts, from the run of
`make signoff` at commit 415b63c (run record "Release 1.3 sign-off run")
unless the row says otherwise. The top is the ECO'd top of release 1.3.
Every figure that crosses an SRAM rests on its typical-only view and is an
estimate.

| target | specification | measured |
|---|---|---|
| core clock, lane | 714 ps | sign-off slack +16.7 ps setup, +9.8 ps hold over every mode and corner |
| core clock, top | 714 ps | sign-off slack +24.6 ps setup, +5.7 ps hold over every mode and corner |
| flat timing, both levels | no negative slack | setup +10.0 ps, hold +6.2 ps over every mode and corner (`make flat-timing`) |
| port registers | within 30 ps of their mean arrival | within 13.6 ps at SS, 8.1 ps at TT and 5.2 ps at FF, with insertion 593, 440 and 354 ps (`make check-clocks`) |
| partition utilization | 63% | 63.3% of the core in sign-off (cells 6,573 um2, macros 12,640 um2), 61.1% at placement (`make check-floorplan`) |
| channels between partitions | at most 12 um | 5.76 um |
| SLVT share | at most 28% of cells | lane 21.8%, top 17.1% (fill and taps left out, `make check-vt`) |
| static IR drop | 3% a rail at 1.25 times peak (top 2.0%, lane 0.4% at peak) | at 1.25 times peak, VDD 1.171%, VDD_DEC 2.272%, VSS 2.453% over both levels (`make check-ir`). Sign-off: top VDD 0.94%, VDD_DEC 1.46%, VSS 1.71%, lane 0.353% and 0.256% at peak |
| idle standard-cell power | at most 15% of peak | 13.3% (idle 30.0 mW, peak 225.7 mW, both levels, `make check-idle-power`) |
| forward skip | at most 18 cycles | 17 cycles (bench `test=skip_latency`) |
| engine rate | at least 7,200 postings per kcycle and unit of D | 7,922 (15,844 per kcycle at D = 2, bench `test=workload`) |
| fill progress (release 1.2 ECO) | a payload waits only for the queries that read its half, `fill_tready` 1 by cycle max(h, e) + 2 | longest wait past max(h, e) 2 cycles (bench `test=fill_progress` in the ECO'd top's sign-off, goal at most 2); 256 cycles on release 1.1 |
| stream window (release 1.3) | one posting a high word streams four words in five cycles (interface, "Stream window") | 1.254 cycles a word in the steady part at D = 2 (bench `test=stream_window`, at most 1.25 with one cycle for rounding); 1.667 on release 1.2 |
| isolation | no unknown in the top with every lane output unknown, correct decode after power-up | no unknown in the top's 11,220 registers or outputs, decode correct on every lane after power returns, on the final netlists (`make xsim-isolation`) |
| cells | about 300,000 placed cells, with estimates of 34,000 a lane, 25,000 in the top | 46,569 a lane and 59,924 in the top after routing, 432,476 in all (plan, "Size") |
| outline | frozen at RTL freeze | lane 212.544 x 146.880 um (31,218 um2), die 867.456 x 394.560 um (342,263 um2) |

The decode width is 2, the width whose lane comes nearest the cell estimate
(run record "Lane synthesis and the decode width"). About 7,300 flops of
the sampler, word ranks and word window stay at every width, so D = 2 is
only 7 to 9% smaller than D = 4. With the clock tree, scan and repair, the
engine holds 44% more placed cells than the specification's figure, and
nothing was cut or padded to move it.

## Open items

This is listed in `signoff/pending`, under `pld_top` for the top that the
top's own stages build as the ECO's start, and under `pld_top_eco` for the
ECO'd top, which draws the same mutants outside the patched logic and
leaves the same survivors:

- The mutation check catches 25 of 30 mutants at the top, against 26, with
  the main testbench, and 18 of 20 in control logic. The row is a `tool:`
  row, and the release 1.2 and 1.3 runs tried it again with the command as
  installed (1.6d), with and without the release bars, with the same draw
  and survivors. The one mutant drawn in the ECO's logic is caught by
  `test=fill_progress`. Two survivors hold an SRAM enable on, so
  all they change is a macro's pins in cycles whose reads no output uses.
  The command sets such survivors aside by its own rule, but it does not try
  at this design's size. Our own check stands in: the four-state testbench
  of `make xsim-bench` has a watcher in every macro model, which fails on
  both of the command's mutated designs (run record "Top mutants and the
  set-aside rule"). Two more survivors (the collector's slot 6 stage loading
  in every cycle, and the pm_clk alive flag one cycle early) change no
  output in any run, and the command's proofs leave them undecided. Our own
  proofs of `make survivor-proofs` stand in: each shows its mutant's cone
  equal to the RTL with every input free, on the frozen and the patched RTL
  (run record "Proofs of two top mutant survivors"). The last holds a lane's
  stream end open while postings are left. It changes no cycle of any run,
  with the new lists of long empty runs on every lane, because a high-word
  read in flight also holds the stream open, and since the lane stops a
  stream at the bits its half holds no input is left that shows it (design
  review J1 and J2). Three attempts have missed the bar.

## DRC and LVS as run

The sign-off command's DRC runs its deck on a sample of each level's 10 um
windows, a fifth of them, and does not judge the markers that lie in rules
that stock blocks also break. In the release 1.3 run it ran on 66 of the
lane's 330 windows and on 696 of the top's 3,480, with 22,890 markers in
10 such rules at the lane and 736,772 in 16 at the top not judged, and
passed at both levels (run record "Release 1.3 sign-off run"). Among the
top's are 40 V1.S.4 markers, 32 of them west of the spine among the cells
that the ECO added and resized, where release 1.2's layout had them too,
and the router flagged none. Only the signing draw has run on the layouts
of release 1.3. The draws with other seeds on earlier layouts (release 1.1
and 1.2, run records "Release 1.1 sign-off run" and "Release 1.2 with the
release bars") passed, but they do not cover these layouts.

There is no LVS deck for ASAP7 here. The command's LVS traces the GDS's
metal and vias to the cells' pins and extracts no device, and checks wells,
device layers, port labels, shorts and opens. At the top it takes the lanes
as traced to their pins and does not look inside them. In the release 1.3
run it found no short and no open at either level, and every port's label
on its pin.

## Known weaknesses

- The lane's LEF closes M6 over the lane apart from its edges, so the top
  crosses the lanes on M7 only.
- The 49 registers that the functional ECO added (the free counts, their
  end-beat flags and one dispatch-stage flag) are on no scan chain, so
  scan does not reach them.
- The clock's pin is on the north edge in the channel between lanes 1 and
  2, not with the west ports; the chip's clock must reach it there
  (integration notes, "Clocks").
- The top's layout has 40 V1.S.4 markers in the signing draw, a rule that
  the sign-off command does not judge, 32 of them among the cells that the
  ECO added and resized.
- Hold repair at global route can put more buffers on a path than its hold
  check needs. The top's ECO stage takes them off only on paths that need
  the setup (run record "Lane descriptor bound and the top's result port
  hold buffers").

The design review ("Anthracite-PLD design review" in doc/) has a row for
each fault found in the plan and the routed design, with its fix and the
run that covers it. The RTL was frozen at commit e1c1979. Three changes
came after the freeze: the fill and query port data registers lost their
reset (design review row H2), the lane's descriptor bound (row J2), and
release 1.3's stream window mend in the lane (row J5), each built by new
runs. Release 1.2's change to the top, which ends a data payload's wait
for STOP and NOT_RESIDENT queries (row J4), is a functional ECO: the top's
RTL and `tb/` stay as they are for it, and the change is a patch in `eco/`
that make applies to copies.

## Building and testing

The flow needs the machine's EDA tools, which the notes in tools/ list with
their versions and the step each one runs, OpenROAD's viewer, KLayout's
Python module, Verilator and Python 3.11 or later. The constraints source
the sign-off command's SDC helper from its installation in /opt/signoff;
the hand-off SDCs are written out plain and source nothing. Two variables
must be set, as `.ci/run` sets them: `FLOW_HOME`, the OpenROAD flow
scripts' folder that holds the ASAP7 platform (/opt/orfs/flow), and
`PYTHON_EXE`, a Python with KLayout's module (/opt/eda/bin/python3).
`make check-tools` then names anything that is missing.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels
beside the flow at full size: synthesis, floorplan, grid, placement, scan,
clock trees, routing, the top's ECO stage and GDS at both levels, then the
functional ECO of release 1.2 on the routed top and its GDS, the early
sign-off check of both placed layouts, the floorplan, feed point, frozen
table, slack and router violation, and SLVT checks, the equivalence proofs
of the final netlists (the ECO's against the patched RTL), the four-state
reset and isolation checks, the scan shift simulation through every chain
and the proofs of two top mutant survivors. The function checks also run on
the ECO's configuration, with the patched RTL and testbench. It ends with a
line of passed and failed checks.

`make signoff` builds both levels, the top's functional ECO and their
hand-off views from this checkout, runs the sign-off command on the lane
and then on the ECO's top (`signoff/pld_top_eco.toml`) with `--record`,
and then the project's own checks of what the command does not measure, on
the lane and the ECO's top. `make signoff RELEASE=1` applies the release
bars in place of `--record`. The release 1.2 run took 2 h 44 min at
`SIGNOFF_JOBS=12` (the default is 10) and 22 GB of disk, most of it in the
top's sign-off.

| target | what it does |
|---|---|
| `make lane-gds`, `make top-gds` | one level from RTL to GDS (the top with the lane's views and GDS) |
| `make lane-abstract`, `make top-abstract` | LEF and Liberty of a level, from its final layout |
| `make top-eco` | scripted repairs on the routed top |
| `make eco-sources`, `make eco-synth` | the RTL and testbench patches of `eco/` applied to copies, and the patched RTL synthesized |
| `make eco-plan`, `make top-eco-functional`, `make eco-gds` | the functional ECO: its changed cones found against the routed top, the change made on the routed database, its GDS |
| `make eco-frozen`, `make check-eco-frozen` | the frozen table of the ECO's sign-off configuration written from the cells it changed, and checked against them |
| `make check-tools` | every command, platform and module that the build needs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, plain SDC of each mode and corner, UPF, and the bump, pin and scan chain tables of both levels in `build/handoff`, with `MANIFEST.txt` (commit, clean or not, each file's size and SHA-256), which it then checks the folder against (11 min 48 s and 7.0 GB from a clean checkout, run record "Hand-off build from a clean checkout") |
| `make plain-sdc` | each mode's SDC written out plain at each corner, with its units, and timed against the original |
| `make signoff` | the above, the sign-off command on the lane and the ECO's top with `--record` and every own check; `RELEASE=1` applies the release bars instead |
| `make check-clocks` | skew, insertion delay and clock-pin slew by level, mode and corner |
| `make flat-timing` | the top and its eight lanes timed flat, every mode and corner |
| `make check-ir`, `make check-idle-power` | drop per rail over both levels, idle against peak power |
| `make check-upf` | each level's UPF against its final netlist: clamp gates, pass nets and every lane output |
| `make xsim`, `make scan-shift` | the four-state and scan shift simulations |
| `make check-floorplan`, `make check-slack`, `make check-vt` | the floorplan, slack and SLVT checks |
| `make equiv` | the last netlists against the RTL |
| `make survivor-proofs` | proofs that top mutant survivors 12 and 23 change no output (`BAD=1` puts copies that differ in their place) |
| `make synth-counts` | the lane at D = 2, 3 and 4 |
| `make doc-pictures`, `make doc-ir` | the layout pictures and the drop maps in doc/ |

The project needs the machine's sign-off command `signoff`; only its
verdict SIGNOFF PASS counts as signed off. The tools for synthesis, layout,
simulation and equivalence, and which one runs each step, are listed in
tools/. Verilator, OpenROAD's viewer, KLayout's Python module and Python 3
are used as installed.

The specification is in doc/: the plan, the interface, the design review and
the integration notes. Each run that decided something has a record in
runs/, with the table of runs.
