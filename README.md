# Mindanao-SCHED

Mindanao-SCHED is the stateful-register hazard scheduler of one SmartNIC
match-action pipeline. It takes one 128-bit descriptor per cycle from the
match stage, issues each register operation to the stateful ALU array only
after every older operation on the same register index has written back,
and retires every descriptor with its result on one of 16 reorder queues in
arrival order. It is a flat ASAP7 block with 12 two-port SRAM macros, built
for an 820 MHz core clock and a 250 MHz AHB-Lite control port.

![routed block, coloured by unit](runs/first_route_units.png)

The routed block (run first_route): CSR bridge (purple) at the west edge,
per-context state (blue), admission (red) around the index-table SRAMs,
ready queue (green), reorder (orange) toward the east pins, SRAMs in dark
grey, clock tree and repair buffers in grey. The empty strips west of each
SRAM keep its pin edge free for routing.

**Status: not signed off.** The 820 MHz base has been through scan, clock
tree, routing and GDS, and the whole `signoff run` ends `SIGNOFF OPEN`: 25
checks pass, and slack, clocks and electrical miss by small margins that
`signoff/pending` lists. The layout figures below come from the whole
sign-off run signoff_first_pass, on the layout built from commit 60ab79c;
the RTL has not changed since commit be33d5b.

## RTL freeze

The RTL is frozen at commit be33d5b, with `READY_DEPTH` 32: 53,100
synthesized cells (47,562 logic cells and 9,975 registers as sign-off counts
them), 60,734 placed cells after the tree, repair and taps. The die is
306.72 x 75.60 um (4.06:1), with a core of 302.40 x 71.28 um that the
floorplan sizes for 52% utilization of the synthesized area with scan
counted. From here on an RTL change needs a reason from a report, a review
or a failing test, and coverage stays in CI.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| descriptors accepted, no shared indices | at least 99.9% of cycles | 100% | signoff_first_pass (bench `test=workload`) |
| issues, no shared indices | at least 99.9% of cycles | 100% | signoff_first_pass (bench `test=workload`) |
| chain gap, write-back to next issue of the index | at most 7 cycles | 5 | signoff_first_pass (bench `test=chain`, and 5 under full-rate traffic in `test=ordering`) |
| chain head wait under hot woken traffic | bounded (fairness rule) | 14 cycles | signoff_first_pass (bench `test=ordering`) |
| line and branch coverage | at least 90% | 99.8% and 99.1% | signoff_first_pass |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 90%; survivor 97 proved equivalent, 91 undecided | signoff_first_pass, `make mutant-proofs` |
| core clock setup | 820 MHz at SS 0.63 V 100 C, 5% OCV | WNS -3.3 ps, one endpoint (open) | signoff_first_pass |
| hold | met at SS, TT and FF | -8.5 ps at FF, 25 endpoints; -2.7 ps at TT, one (open) | signoff_first_pass |
| register clock-pin slew | at most 60 ps at TT | 77.7 ps, 37 of 9,975 pins over (open) | signoff_first_pass |
| Liberty slew limits | every pin | 85 clock-gate SE pins on `test_mode` at 374 ps against 320 ps (open) | signoff_first_pass |
| port registers near the mean clock arrival | within 30 ps or 5% | 53.3 ps port skew, passes | signoff_first_pass |
| 850 MHz ECO | sign-off at 1.1765 ns | not started | none |
| SLVT share | at most 35% (base aims at 30%) | 14.8% | grt_pin_edges |
| starting utilization | 52% | 52.1% at the floorplan; 57.8% as sign-off counts the final core | placement_depth32, signoff_first_pass |
| outline aspect | 4:1 | 306.72 x 75.60 um, 4.06:1 | signoff_first_pass |
| static IR drop | at most 3% per rail (base aims at 2.8%) | 1.92% (13.4 mV) | signoff_first_pass |
| power | none set | 85.5 mW on the bench workload, 68.9 mW of it the SRAMs' stated figure | signoff_first_pass |
| DRC, routing, LVS | clean | clean (LVS traces metal to pins only, the kit has no LVS deck) | signoff_first_pass |
| instances | planned about 50,000, ceiling 100,000 | 53,100 synthesized, 60,734 placed | signoff_first_pass |
| ready-queue depth | 32 to 64 | 32 | first_synthesis |

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes and the Rumur models
  (both pass; nine planted faults are each caught).
- Full-size RTL of every unit, frozen at be33d5b.
- Testbench and reference model. Bench, coverage, mutants and gate-level
  runs on the synthesized and final netlists (from three random starts and
  from all ones) pass in sign-off.
- Constraints for `func` and `shift`, scan swap and stitching into nine
  chains, the designed clock tree, global and detailed routing with no
  overflow and no violation, GDS. Sign-off passes DRC, routing, LVS, grid,
  macros, placement, equivalence, RTL match, structure, crossings, power,
  IR drop, corners, parasitics, SDC, constrained, exceptions and goals.
- The project's own checks (scan shift simulation through every chain,
  four-state reset simulation, SLVT share, utilization), each seen to fail
  on a bad input, run under `make signoff`.

Open (each in `signoff/pending` with its figure):

- Setup misses by 3.3 ps on one endpoint at SS, and hold by up to 8.5 ps on
  25 scan-input endpoints at FF. The flow met both with margin on
  global-routing estimates. Two trials of a timing ECO on the routed
  database (`flow/scripts/eco.tcl`, run record eco_first_trial) read
  exactly sign-off's timing from the flow's own extraction and made the
  edits (81 hold buffers, four `scan_out` buffers, the `test_mode` net
  buffered), but their detailed routing started from over a million
  violations and was stopped, so nothing of them is in the layout.
- 37 register clock pins are over the 60 ps slew bar at TT (worst 77.7 ps),
  because the leaf clusters were sized on M5 wire estimates.
- The `test_mode` net reaches 85 clock-gate SE pins at 374 ps, over
  Liberty's 320 ps, and four `scan_out` ports have no output buffer because
  the chains are stitched after the flow buffers the ports.
- The 850 MHz ECO has not started.
- Control mutant 91 (a clock gate's reset term on set and way flops that
  have no reset and are rewritten whenever a context is taken) survives.
  Its unit miter passes only under assumptions about admission and issue
  that no proof covers, so it is undecided. Mutant 97 is proved equivalent
  at the block's depth.
- The RTL's own assertions are not qualified by a seen reset, so a run that
  starts from random flop values can fire them in the first two cycles.
  The bench starts from zeros, where this does not happen.
- Hold repair at the tree inserted about 4,900 buffers once the clock gates
  stood among their flops, twice as many as before; the cause was not
  analysed.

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
| `make mutant-proofs` | the equivalence proofs of the surviving control mutants (outside CI; fails while mutant 91 is undecided) |
| `make model` | the Rumur protocol models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage; each stage reruns when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/handoff/base` |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` and the project's own checks |

`build/` may be a link to a scratch disk. CI runs `.ci/run`, which installs
its Debian packages and calls `make ci`.
