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

The picture is the final top at commit aae593d, after its ECO stage (lanes
as hardened blocks, the spine's signal wires on M2 to M7), drawn by
`make doc-pictures`.

Release 1.0 is commit 9624c3d. The lane is **signed off**: SIGNOFF PASS
with the release bars, 29 checks, in one run of `make signoff RELEASE=1`
from a clean checkout of that commit (run record "Release 1.0 sign-off
run"). The top is **not signed off**: in the same run it ends SIGNOFF FAIL
with 29 checks passed and its mutant check failed, which is its one item on
`signoff/pending`, a `tool:` row (see Open items). Without the release bars
the same top ends SIGNOFF OPEN (run record "Top sign-off, fourth whole run",
commit aae593d, the same layouts netlist for netlist). Every own check of
`make signoff` passed. Both levels are routed to GDS at full size at 714 ps
with no router violation. The release notes ("Anthracite-PLD release 1.0"
in doc/) list the contents and every open, waived or unchecked item.

## Targets

Figures at the slow corner (SS) with 5% OCV and the specification's
uncertainty, on extracted parasitics of the final layouts, from the run of
`make signoff RELEASE=1` at commit 9624c3d (run record "Release 1.0
sign-off run") unless the row says otherwise. Its layouts and sign-off
figures are the same as those of the run at commit aae593d (run record
"Top sign-off, fourth whole run"). Every figure that crosses an SRAM rests
on its typical-only view and is an estimate.

| target | specification | measured |
|---|---|---|
| core clock, lane | 714 ps | sign-off slack +17.0 ps setup, +9.3 ps hold over every mode and corner |
| core clock, top | 714 ps | sign-off slack +24.2 ps setup, +8.6 ps hold over every mode and corner |
| flat timing, both levels | no negative slack | setup +13.4 ps, hold +9.3 ps over every mode and corner (`make flat-timing`) |
| port registers | within 30 ps of their mean arrival | within 11.6 ps at SS, 8.6 ps at TT and 6.5 ps at FF, with insertion 660, 484 and 386 ps (`make check-clocks`) |
| partition utilization | 63% | 63.7% with taps (sign-off), 62.0% of cells and macros |
| channels between partitions | at most 12 um | 5.76 um |
| SLVT share | at most 28% of cells | lane 23.2%, top 16.6% (fill and taps left out, `make check-vt`) |
| static IR drop | 3% a rail at 1.25 times peak (top 2.0%, lane 0.4% at peak) | at 1.25 times peak, VDD 1.149%, VDD_DEC 2.138%, VSS 2.418% over both levels (`make check-ir`). Sign-off: top VDD 0.919%, VDD_DEC 1.44%, VSS 1.677%, lane 0.271% and 0.257% at peak |
| idle standard-cell power | at most 15% of peak | 13.1% (idle 29.4 mW, peak 223.8 mW, both levels, `make check-idle-power`) |
| forward skip | at most 18 cycles | 17 cycles (bench `test=skip_latency`) |
| engine rate | at least 7,200 postings per kcycle and unit of D | 7,928 (15,856 per kcycle at D = 2, bench `test=workload`) |
| isolation | no unknown in the top with every lane output unknown, correct decode after power-up | no unknown in the top's 11,171 registers or outputs, decode correct on every lane after power returns, on the final netlists (`make xsim-isolation`) |
| cells | about 300,000 placed cells, with estimates of 34,000 a lane, 25,000 in the top | 46,509 a lane and 57,836 in the top after routing, 429,908 in all (plan, "Size") |
| outline | frozen at RTL freeze | lane 212.544 x 146.880 um (31,218 um2), die 867.456 x 394.560 um (342,263 um2) |

The decode width is 2, the width whose lane comes nearest the cell estimate
(run record "Lane synthesis and the decode width"). About 7,300 flops of
the sampler, word ranks and word window stay at every width, so D = 2 is
only 7 to 9% smaller than D = 4. With the clock tree, scan and repair, the
engine holds 43% more placed cells than the specification's figure, and
nothing was cut or padded to move it.

## Open items

These are listed in `signoff/pending`:

- The mutation check catches 25 of 30 mutants at the top, against 26, with
  the main testbench. The row is a `tool:` row, because the sign-off
  command does not apply its own rule for such survivors at this size. Two survivors hold an SRAM enable on, so all they change is a
  macro's pins in cycles whose reads no output uses. The command sets such
  survivors aside, but it does not try at this design's size. Our own
  check stands in: the four-state testbench of `make xsim-bench` has a
  watcher in every macro model, which fails on both of the command's
  mutated designs (run record "Top mutants and the set-aside rule"). Of
  the other three, two are equivalent (a count reload of an unchanged
  value, and the pm_clk alive flag one cycle early while the request-low
  timer still blocks the power-up), and the command's proofs leave them
  undecided. The last ends a lane's stream while it is still open, which
  only a descriptor whose count exceeds its postings can show, and the
  interface leaves that result open (interface, "Stream window").

Known weaknesses:

- The lane's LEF closes M6 over the lane apart from its edges, so the top
  crosses the lanes on M7 only.
- A data payload for half 0 also waits for STOP and NOT_RESIDENT queries to
  its lane that are accepted after its header, so a steady stream of those
  can hold it (interface, "Flow control of the fill stream").
- The clock's pin is on the north edge in the channel between lanes 1 and
  2, not with the west ports; the chip's clock must reach it there
  (integration notes, "Clocks").
- Later commits than 9624c3d change documents and run records, and add
  `make check-tools`.

The design review ("Anthracite-PLD design review" in doc/) has a row for each fault found
in the plan and the routed design, with its fix and the run that covers it.
The RTL was frozen at commit e1c1979. The fill and query port data
registers lost their reset after the freeze (design review row H2).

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
early sign-off check of both placed layouts, the floorplan, feed point,
slack and router violation, and SLVT checks, the equivalence proofs of the
final netlists, the four-state reset and isolation checks and the scan
shift simulation through every chain. It ends with a line of passed and
failed checks.

`make signoff` builds both levels and their hand-off views from this
checkout, runs the sign-off command on the lane and then on the top with
`--record`, and then the project's own checks of what the command does not
measure. `make signoff RELEASE=1` applies the release bars in place of
`--record`. The release run took 2 h 48 min at `SIGNOFF_JOBS=11` (the
default is 10) and 18 GB of disk, most of it in the top's sign-off.

| target | what it does |
|---|---|
| `make lane-gds`, `make top-gds` | one level from RTL to GDS (the top with the lane's views and GDS) |
| `make lane-abstract`, `make top-abstract` | LEF and Liberty of a level, from its final layout |
| `make top-eco` | scripted repairs on the routed top |
| `make check-tools` | every command, platform and module that the build needs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, plain SDC of each mode and corner, UPF, and the bump, pin and scan chain tables of both levels in `build/handoff`, with `MANIFEST.txt` (commit, clean or not, each file's size and SHA-256), which it then checks the folder against (11 min 48 s and 7.0 GB from a clean checkout, run record "Hand-off build from a clean checkout") |
| `make plain-sdc` | each mode's SDC written out plain at each corner, with its units, and timed against the original |
| `make signoff` | the above, the sign-off command on both levels with `--record` and every own check; `RELEASE=1` applies the release bars instead |
| `make check-clocks` | skew, insertion delay and clock-pin slew by level, mode and corner |
| `make flat-timing` | the top and its eight lanes timed flat, every mode and corner |
| `make check-ir`, `make check-idle-power` | drop per rail over both levels, idle against peak power |
| `make check-upf` | each level's UPF against its final netlist: clamp gates, pass nets and every lane output |
| `make xsim`, `make scan-shift` | the four-state and scan shift simulations |
| `make check-floorplan`, `make check-slack`, `make check-vt` | the floorplan, slack and SLVT checks |
| `make equiv` | the last netlists against the RTL |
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
