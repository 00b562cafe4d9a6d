# Mindanao-SCHED

Mindanao-SCHED is the stateful-register hazard scheduler of one SmartNIC
match-action pipeline. It takes one 128-bit descriptor per cycle from the
match stage, issues each register operation to the stateful ALU array only
after every older operation on the same register index has written back,
and retires every descriptor with its result on one of 16 reorder queues in
arrival order. It is a flat ASAP7 block with 12 two-port SRAM macros, built
for an 820 MHz core clock and a 250 MHz AHB-Lite control port, with an
850 MHz speed grade made by timing ECO on the routed base.

![routed block, coloured by unit](runs/first_route_units.png)

The routed block of the first full pass (run first_route): CSR bridge
(purple) at the west edge, per-context state (blue), admission (red) around
the index-table SRAMs, ready queue (green), reorder (orange) toward the east
pins, SRAMs in dark grey, clock tree and repair buffers in grey. The empty
strips west of each SRAM keep its pin edge free for routing.

**Status: not signed off.** The last whole sign-off run, signoff_first_pass
(layout of commit 60ab79c), ended `SIGNOFF OPEN` with five small misses,
which `signoff/pending` still lists. Each of their causes has a fix in the
flow (run records closure_setup, closure_hold, closure_clock,
closure_electrical and closure_sram_clock). The base was rebuilt with them
on the RTL of commit 2622837, and no rebuild has yet finished detailed
routing: every attempt crowded in the context state's south-west corner (run
record closure_route_density). Run signoff_base (commit 8a74e62) stalled at
711 markers; base_route_r4 (commit e275208, fewer split clock leaves) at 75;
base_pad (commit 448f6c7, a site of padding on each side of every cell)
reached one marker at round 22, with setup +38.6 ps and hold +9.8 ps on the
flow's estimates at global routing and no overflow, and held that marker to
round 52, where the session's end stopped it. The flow now reroutes the nets
of any marker that detailed routing leaves, in a stage of its own. Neither
revision has a sign-off of its own. The figures in the targets table come
from signoff_first_pass unless a row names another run. The 850 MHz grade's
constraints, sign-off configuration and first ECO round (Vt swaps) are built
and were tried on the first-pass layout.

## RTL freeze

The RTL was frozen at commit be33d5b with `READY_DEPTH` 32. After it only
the RTL's check blocks changed (commit 2622837): each check now counts only
once a reset has been seen at a clock edge, so that a run from random flop
values cannot fire it. The logic is the same, but the synthesized gate
mapping moved, so the base is rebuilt from that RTL: 52,876 synthesized
cells (53,112 before), and a die of 306.29 x 75.60 um (23,155 um2, within
the specification's 23,190 um2 outline; 306.72 x 75.60 um before), since the
floorplan sizes the core for 52% utilization of the synthesized area with
scan counted. From here on an RTL change needs a reason from a report, a
review or a failing test, and coverage stays in CI.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| descriptors accepted, no shared indices | at least 99.9% of cycles | 100% | signoff_first_pass (bench `test=workload`) |
| issues, no shared indices | at least 99.9% of cycles | 100% | signoff_first_pass (bench `test=workload`) |
| chain gap, write-back to next issue of the index | at most 7 cycles | 5 | signoff_first_pass (bench `test=chain`, and 5 under full-rate traffic in `test=ordering`) |
| chain head wait under hot woken traffic | bounded (fairness rule) | 14 cycles | signoff_first_pass (bench `test=ordering`) |
| line and branch coverage | at least 90% | 99.8% and 99.1% | mutant_91_and_assertions (RTL of 2622837) |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 90%; survivors 91 and 97 proved equivalent outside sign-off | mutant_91_and_assertions, `make mutant-proofs` |
| core clock setup, 820 MHz | SS 0.63 V 100 C, 5% OCV | WNS -3.3 ps, one endpoint (open); +38.6 ps at global routing in base_pad (flow estimate) | signoff_first_pass |
| hold | met at SS, TT and FF | -8.5 ps at FF, 25 endpoints; -2.7 ps at TT, one (open); +9.8 ps at global routing in base_pad (flow estimate) | signoff_first_pass |
| register clock-pin slew | at most 60 ps at TT | 77.7 ps, 37 of 9,975 pins over (open) | signoff_first_pass |
| Liberty slew limits | every pin | 85 clock-gate SE pins on `test_mode` at 374 ps against 320 ps (open) | signoff_first_pass |
| port registers near the mean clock arrival | within 5% of the period | 53.3 ps, passes at 820 MHz (61.0 ps bar) and at 850 MHz (58.8 ps bar) | signoff_first_pass |
| 850 MHz grade | sign-off at 1.1765 ns, at most 5% of instances touched, SLVT at most 35% | the first-pass base misses by 46.3 ps on 76 endpoints (272 cells on their paths); round 1 (57 setup swaps, 116 hold swaps, 173 cells resized, nothing moved or rerouted) closed setup at +10.2 ps in the flow on that layout; not signed off | histogram_850, vt_swap_stage, eco850_trial |
| SLVT share | at most 35% (base aims at 30%) | 15.4% at global routing | base_pad (global route) |
| starting utilization | 52% | 52.1% at the floorplan; 57.8% as sign-off counts the final core | placement_depth32, signoff_first_pass |
| outline | at most 23,190 um2, 4:1 | 306.29 x 75.60 um, 23,155 um2, 4.05:1 | signoff_base (floorplan) |
| static IR drop | at most 3% per rail (base aims at 2.8%) | 1.92% (13.4 mV) | signoff_first_pass |
| power | none set | 85.5 mW on the bench workload, 68.9 mW of it the SRAMs' stated figure | signoff_first_pass |
| DRC, routing, LVS | clean | clean (LVS traces metal to pins only, the kit has no LVS deck) | signoff_first_pass |
| instances | planned about 50,000, ceiling 100,000 | 52,876 synthesized, 58,402 at global routing | base_pad (global route) |
| ready-queue depth | 32 to 64 | 32 | first_synthesis |

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes (both revisions)
  and the Rumur models (both pass; nine planted faults are each caught).
- Full-size RTL of every unit. Its checks count only after a seen reset
  (run mutant_91_and_assertions: from random starts the old checks fired
  in 5 of 8 seeds, the new ones in none, and a forced violation still
  fires).
- Testbench and reference model; bench, coverage, mutants and gate-level
  runs pass in sign-off. Mutant 91 is proved equivalent by a unit miter
  whose environment is itself proved; `signoff` still counts it as a
  survivor, within the control bar.
- Constraints for `func` and `shift` at 820 MHz, and for `func` at
  850 MHz; sign-off configurations of both revisions, the 850 MHz one with
  its `[frozen]` table and goals (frozen check passed on a trial ECO of the
  first-pass layout: 173 cells resized, nothing moved, M8 and M9 unchanged).
  Its touched-cell goal divides by the frozen base's placed cells, taken
  from the run's own figures (placed cells less added, plus removed): 0.28%
  on that trial.
- The flow's parasitic estimates correlated with sign-off's extraction
  (run rc_correlation: the worst hundred setup paths read 45 ps optimistic,
  now 1 ps pessimistic on average).
- Scan chains re-stitched along the clock tree after it is built, with
  their members, lengths and synchronizer pairs kept; hold buffers at the
  tree fell from 4,923 to 1,916 on the same RTL (run closure_hold).
- Wide gated clock leaves split, each `scan_out` buffered, slew and hold
  margins set from the measured gaps, and a post-route stage that repairs
  setup and hold by Vt swaps on the routed block's own extraction without
  moving a cell or a wire (run vt_swap_stage).
- The ECO detailed route's million violations explained: extraction in the
  same session rewrites every routed wire (run eco_route_mechanism).
- Hand-off views of both revisions by `make handoff`, checked by reading
  the models back (run handoff_views, on the first-pass layout).
- The project's own checks (scan shift simulation through every chain,
  four-state reset simulation, SLVT share, utilization), each seen to fail
  on a bad input, run under `make signoff` on both databases.

Open:

- Neither revision is signed off. No rebuild of the base has finished
  detailed routing (run record closure_route_density): the context state's
  corner, where each entry's eight flops get a root and two BUFx16f leaves
  of clock tree, crowds M2 pin access. With padding, base_pad came down to
  one marker (an M3 spacing to a VSS via landing) that later rounds did
  not move; the reroute stage (`route_clean.tcl`) that should clear it
  has not run on a real marker yet. The misses of
  signoff_first_pass therefore stand in `signoff/pending`: setup -3.3 ps,
  hold -8.5 ps, clock-pin slew 77.7 ps, `test_mode` slew 374 ps, four
  unbuffered `scan_out` ports.
- The 850 MHz grade has no sign-off run; its rounds, sign-off and own
  checks are in `make signoff` after the base's.
- The ECO detailed route with new cells fell from 713 to 8 violations in six
  rounds and was stopped for memory; no ECO that adds cells has reached
  zero violations yet. The 850 MHz round 1 needs no routing.
- `make handoff` has built only the first-pass base's views.
- The SRAM clock buffers now stand beside their leaf drivers, and the
  worst SRAM clock-pin slew reads 153 ps at global routing (the sign-off
  slew bar covers register clock pins only); the operand SRAMs are clocked
  about 100 ps after the registers' mean (run closure_sram_clock).
- The reorder unit's spread west of its region was left, since the
  corrected estimates account for the setup gap.
- The context state's gated clock subtrees (about three BUFx16f for every
  eight flops) were left as the tree builder makes them; a lighter subtree
  for those gates has not been tried.

## Notes

- The block is one flat level, so the project's flat-timing check across a
  hierarchy does not apply.
- `hresetn` is timed as an `hclk` input with the bus's 2.0 ns budget, because
  AHB releases it synchronously and the slave's front end uses it directly.
  The locked limits give it no budget of its own, so the sign-off
  configuration adds one for it.
- The SRAMs have a typical view only and take a 10% derate, so timing
  through them is an estimate.
- The SDC sets no clock-path maximum transition, so the project has no
  clock-slew script of its own; sign-off measures the clock-pin slew at TT.

## Documents

- `doc/plan.rst`: the design plan, with units, wake-up loop, hazards,
  memories, clocking, timing budget, floorplan and power grid.
- `doc/interface.rst`: what is seen at the ports and registers, complete
  enough to verify from.
- `doc/design_review.rst`: the review table with the test or run that covers
  each row.
- `doc/protocol_model.rst`: the Rumur models of the ordering protocol.
- `doc/integration.rst`: what the chip must provide and can rely on.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.

## Tools

The build needs the tools installed on the ASAP7 design machine:
OpenROAD-flow-scripts (`$FLOW_HOME`, with the asap7 platform), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off. `make model` also needs Debian's
`rumur` package.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check and its self-test, and `signoff run --early` on the placed database |
| `make bench`, `make coverage`, `make mutants` | the testbench, coverage and mutants through `signoff` |
| `make mutant-proofs` | the equivalence proofs of the surviving control mutants 91 and 97, and of the environment that 91's proof assumes (outside CI, about ten minutes) |
| `make model` | the Rumur protocol models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make swap`, `make final` | the base flow by stage; `route` is global routing, detailed routing on twelve threads (`FLOW_ROUTE_CORES`; the other stages on six, `FLOW_CORES`), the reroute of any marker left, and fill; `swap` is the Vt-swap repair on the routed block's own extraction; each stage reruns when the content of its inputs changes |
| `make eco850` | the 850 MHz rounds on the routed base (round 1: Vt swaps), then fill, final report and GDS, in flow variant `eco850` |
| `make histogram-850` | the endpoints and cells of the routed base that fail at 1.1765 ns, by unit and path group |
| `make signoff` | the base from a clean checkout to GDS, the whole `signoff run` and the project's own checks, then the 850 MHz rounds, their `signoff run` and the own checks on that database |
| `make own-checks`, `make own-checks-850` | scan shift simulation, four-state reset simulation, SLVT share and utilization on either database |
| `make timing-excerpts` | the timing excerpts of both sign-off runs in `runs/` |
| `make handoff`, `make handoff-base`, `make handoff-850` | the hand-off views of both revisions, or of one, in `build/handoff/<revision>`: GDS, abstract LEF, Liberty models at SS and FF (without port driving cells or derates), netlists with and without physical cells, sign-off SPEF at SS, TT and FF, the SDC of both modes and the chain description; never starts the flow or sign-off, and fails on a missing input (run handoff_views) |
| `make handoff-check-selftest` | the Liberty read-back check on the base's models with slow and fast swapped, which must fail |

`build/` may be a link to a scratch disk. CI runs `.ci/run`, which installs
its Debian packages and calls `make ci`.
