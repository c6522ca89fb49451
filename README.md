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

The picture is the final top of the run record "Top sign-off, second whole
run", after its ECO stage (lanes as hardened blocks, the spine's signal
wires on M2 to M7), drawn by `make doc-pictures`.

The design is **not signed off**. Both levels are routed to GDS at full size
at 714 ps with no router violation, and each has had whole sign-off runs.
The lane passes, and the top's open items are listed below and in
`signoff/pending`.

## Targets

Figures at the slow corner (SS) with 5% OCV and the specification's
uncertainty, on extracted parasitics of the final layouts, unless the row
says otherwise. Every figure that crosses an SRAM rests on its typical-only
view and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 714 ps | sign-off slack +17.0 ps setup, +9.3 ps hold over every mode and corner | "Lane sign-off, second whole run" (SIGNOFF PASS) |
| core clock, top | 714 ps | sign-off slack, corners and electrical checks pass in every mode and corner; flow setup +6.4 ps, hold +26.2 ps at SS | "Top sign-off, second whole run" (run B) |
| hold at FF | no negative slack | lane +9.4 ps, top +6.6 ps (flow) | as above |
| flat timing, both levels | no negative slack | setup +8.3 ps, hold +6.5 ps over every mode and corner | `make flat-timing` at bc62be0 |
| partition utilization | 63% | 62.0% of cells and macros after routing (63.7% with taps, sign-off) | "Lane sign-off, second whole run" |
| channels between partitions | at most 12 um | 5.76 um | `make check-floorplan` |
| SLVT share | at most 28% of cells | lane 23.2%, top 20.8% (fill and taps left out) | `make check-vt` at bc62be0 |
| static IR drop | 3% a rail at 1.25 times peak (top 2.0%, lane 0.4% at peak) | lane 0.271% (sign-off); top VDD_DEC 1.44%, VSS 1.68%, VDD 1.15% at peak, read from the sign-off command's drop maps | "Lane sign-off, second whole run", "Top sign-off, second whole run" (run B) |
| idle standard-cell power | at most 15% of peak | 13.3% (idle 29.9 mW, peak 224.4 mW, both levels) | `make check-idle-power` at bc62be0 |
| forward skip | at most 18 cycles | 17 cycles | bench `test=skip_latency` |
| engine rate | at least 7,200 postings per kcycle and unit of D | 7,928 (15,856 per kcycle at D = 2) | bench `test=workload` |
| isolation | no unknown in the top with every lane output unknown, correct decode after power-up | no unknown in the top's 11,171 registers or outputs, decode correct on every lane after power returns, on the final netlists of both levels | `make xsim-isolation XSIM_STAGE=final` at bc62be0 |
| cells | about 34,000 a lane, 25,000 in the top | lane 39,743 at D = 2, top 34,408 in synthesis | sign-off size check |
| outline | lane utilization sets it | lane 212.544 x 146.880 um, die 867.456 x 394.560 um | plan, "Floorplan" |

The decode width is 2, the width whose lane comes nearest the cell estimate
(run record "Lane synthesis and the decode width"). About 7,300 flops of
the sampler, word ranks and word window stay at every width, so D = 2 is
only 7 to 9% smaller than D = 4 and the lane stays 17% over the estimate.

## Open items

The lane is signed off (SIGNOFF PASS, run record "Top sign-off, second
whole run" for its rerun on the current testbench). The top's last whole
run (run B of that record) leaves these open, in `signoff/pending`:

- The mutation check catches 25 of 30 mutants at the top, against 26. The
  five survivors change nothing at a port: two SRAM enables stuck on give
  idle reads that no output uses, the collector's slot 4 count register
  reloads the value it holds, the pm_clk alive flag rises one cycle early
  only while the request-low timer still holds, and a lane's fetch stop
  needs an idle window that its four credits never leave. The command's
  set-aside analysis did not run, the design being too large for it.
- The drop per rail over both levels (own row `ir.per_rail`) has not been
  checked on a finished report. By run B's drop maps it comes to about
  2.14% on VDD_DEC and 1.44% on VDD at 1.25 times peak, against 3%.

Run B ran on the layout before the ECO stage gave 16 input ports their
buffers back. On the final layout after it, the command's electrical,
timing, DRC, LVS, grid, routing, placement and macro checks pass, run on
their own. Run B's drop, routing, levels,
goals and record checks had not reported either, so `runs/signoff.csv`
still holds the figures of the run before it (run record "Top sign-off,
second whole run"). The drop figures above are read from its drop maps,
and the own check of the drop per rail over both levels (`make check-ir`)
has not run on them.

The design review's row G1 covers the change to the top grid.

Known weaknesses:

- The lane's LEF closes M6 over the lane apart from its edges, so the top
  crosses the lanes on M7 only.
- The UPF names the RTL clamps as the isolation, but synthesis flattens the
  clamp modules, so those instance names exist only in the RTL.

The RTL is frozen at commit e1c1979. The outline that the lane's
utilization gives is a lane of 212.544 x 146.880 um and a die of 867.456 x
394.560 um.

## Building and testing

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
checkout, runs the sign-off command on the lane and then on the top, and
then the project's own checks of what the command does not measure.

| target | what it does |
|---|---|
| `make lane-gds`, `make top-gds` | one level from RTL to GDS (the top with the lane's views and GDS) |
| `make lane-abstract`, `make top-abstract` | LEF and Liberty of a level, from its final layout |
| `make top-eco` | scripted repairs on the routed top |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels in `build/handoff` |
| `make signoff` | the above, the sign-off command on both levels and every own check |
| `make check-clocks` | skew, insertion delay and clock-pin slew by level, mode and corner |
| `make flat-timing` | the top and its eight lanes timed flat, every mode and corner |
| `make check-ir`, `make check-idle-power` | drop per rail over both levels, idle against peak power |
| `make xsim`, `make scan-shift` | the four-state and scan shift simulations |
| `make check-floorplan`, `make check-slack`, `make check-vt` | the floorplan, slack and SLVT checks |
| `make equiv` | the last netlists against the RTL |
| `make synth-counts` | the lane at D = 2, 3 and 4 |
| `make doc-pictures` | the pictures in doc/ |

The project needs the machine's sign-off command `signoff`; only its
verdict SIGNOFF PASS counts as signed off. The tools for synthesis, layout,
simulation and equivalence, and which one runs each step, are listed in
tools/. Verilator, OpenROAD's viewer, KLayout's Python module and Python 3
are used as installed.

The specification is in doc/: the plan, the interface, the design review and
the integration notes. Each run that decided something has a record in
runs/, with the table of runs.
