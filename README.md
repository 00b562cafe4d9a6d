# Mindanao-SCHED

Mindanao-SCHED is the stateful-register hazard scheduler of one SmartNIC
match-action pipeline. It takes one 128-bit descriptor per cycle from the
match stage, issues each register operation to the stateful ALU array only
after every older operation on the same register index has written back,
and retires every descriptor with its result on one of 16 reorder queues in
arrival order. It is a flat ASAP7 block with 12 two-port SRAM macros, built
for an 820 MHz core clock and a 250 MHz AHB-Lite control port, with
850 MHz and 900 MHz speed grades, each made by a timing ECO on the routed
base.

![routed block, coloured by unit](runs/signoff_base_pass_units.png)

The signed-off base (run signoff_base_pass): per-context state (blue) at the
west edge with the CSR bridge (purple), admission (red) around the
index-table SRAMs, ready queue (green), reorder (orange) toward the east
pins, SRAMs in dark grey, clock tree and repair buffers in grey. The grey
oval in the south-west is the context state's gated clock subtrees.

**Status: all three revisions are signed off, and one `make signoff` from a
clean checkout reproduces them (release 1.1).** Run signoff_release_1_1: a
clean clone of commit ab632a3 with an empty build folder, one `make
signoff`, 3 h 22 min, ended `SIGNOFF PASS` for the base (28 checks), the
850 MHz grade and the 900 MHz grade (29 checks each), with the own checks
passing on all three databases, and wrote `runs/signoff.csv` as committed.
Every database is byte for byte that of the earlier runs, so the figures
below hold for it. The 900 MHz grade is one round of 128 Vt swaps (0.22% of
the base's cells) on the released base: setup +5.1 ps at SS, hold +3.9 ps
at FF (run signoff_900). Release 1.0, the base and the 850 MHz grade: run
signoff_release_clean, a clean clone
of commit 4699eb6 with an empty build folder, one `make signoff`, 3 h 37 min,
ended `SIGNOFF PASS` for the 820 MHz base (28 checks) and for the 850 MHz
grade (29 checks), with the project's own checks passing on both databases,
and recorded `runs/signoff.csv`. Its databases are byte for byte those of
runs signoff_base_pass and signoff_850 (commit ecdd075; the base's and
the 850 MHz grade's flow has not changed since), and its sign-off reports differ from theirs only in times
and paths, so the figures below hold for it. The base: detailed routing is
bounded at 24 rounds and a reroute stage clears what is left; a post-route
repair stage (`make repair`) balances the port registers' clock arrival by
Vt swaps on the clock tree, splits nets over the slew limit by load,
repairs hold, reroutes the touched nets and renames an inner net that bore
a port's name. The 850 MHz grade is round 1 on the base's routed database:
55 cells resized, 0.09% of the base's instances. The frozen base for the
850 MHz and 900 MHz changes is the routed database of signoff_base_pass,
which each release run rebuilds. Commits after 4699eb6 leave the base's
and the 850 MHz grade's flow unchanged; the 900 MHz flow is that of
ab632a3, and commits after it change no flow input.
The targets table names the run of each figure: signoff_base_pass unless a
row names another (run record signoff_release_clean).

## Base revision 1.2 (in progress)

Revision 1.2 of the 820 MHz base rebuilds the clock tree for power on the
same RTL, floorplan and placement. It is built by its own flow variant
(`flow12/`, `make -f base12.mk`), beside release 1.1's flow, which is
unchanged, so `make signoff` still signs off release 1.1. In 1.2 every
clock gate drives its registers itself as a leaf driver, sized by its load,
or through BUFx6f leaves where its registers are many or spread; the tree
builder builds only the register tree and the gates' tree, and its delay
buffers are taken out; the SRAM branch buffers stand beside the SRAM clock
pins (doc/plan.rst, section "Clock tree of base revision 1.2"; design
review rows C1 to C7).

| Figure, estimates at global routing | 1.1 | 1.2 |
|---|---|---|
| clock network, workload at TT | 7.10 mW | 4.81 mW |
| combinational group | 5.58 mW | 5.40 mW |
| mean register arrival at SS / spread | 468.7 / 141.4 ps | 385.6 / 157.0 ps |
| register / SRAM clock-pin slew at TT | 57.1 / 100.6 ps | 45.7 / 39.1 ps |
| hold buffers at the tree | 2,404 | 1,745 |

Figures from run records clock_power_base (the released base's clock by
level: 6.8 mW, of it 2.2 mW top tree, 1.9 mW ungated leaves, 0.8 mW delay
buffers) and clock_tree_trials (thirteen trials at the tree and global
routing, then base 1.2's own tree and global routing, commit c17d488). The
repair and Vt-swap stages of 1.2 time the block as the 900 MHz rounds do
and report sign-off's figures from one session per corner (run record
stage_view_base12).

The first base 1.2 run to GDS (run record base12_first_route, commit
8bed0a0) routed clean in seven rounds and 31 minutes (1.1: 24 rounds, 85
minutes), and its own checks pass, but sign-off failed: 1,737 leaf nets
that the 1.2 tree stage named with brackets have no parasitics, which
stopped sign-off's power and drop steps and hid four hold misses (down to
-10.7 ps at SS) from the repair stage. On a copy with those nets renamed,
sign-off reads setup +68.2 ps at SS, a mean register arrival of 372.6 ps at
SS, a spread of 152.4 ps, 51.0 ps from the mean at the port registers and
46.5 ps of clock-pin slew at TT; the project's script reads the clock
network at 4.55 mW against 1.1's 6.79 mW. The tree stage now names those
nets without brackets (commit cae031d), and base 1.2 was made again with
it through detailed routing, which again ended clean after seven rounds;
its repair, final report and sign-off have not run. It is not signed off, and its 850 and 900 MHz grades
and release 1.2 are not made.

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
| descriptors accepted, no shared indices | at least 99.9% of cycles | 100% | signoff_base_pass (bench `test=workload`) |
| issues, no shared indices | at least 99.9% of cycles | 100% | signoff_base_pass (bench `test=workload`) |
| chain gap, write-back to next issue of the index | at most 7 cycles | 5 | signoff_base_pass (bench `test=chain`, and 5 under full-rate traffic in `test=ordering`) |
| chain head wait under hot woken traffic | bounded (fairness rule) | 14 cycles | signoff_base_pass (bench `test=ordering`) |
| line and branch coverage | at least 90% | 99.8% and 99.1% | signoff_base_pass |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 90%; survivors 91 and 97 proved equivalent outside sign-off | signoff_base_pass, `make mutant-proofs` (mutant_91_and_assertions) |
| core clock setup, 820 MHz | SS 0.63 V 100 C, 5% OCV | +56.0 ps (`func`, SS) | signoff_base_pass |
| hold | met at SS, TT and FF | +3.9 ps (`func`, FF); +5.0 ps in `shift` at FF | signoff_base_pass |
| register clock-pin slew | at most 60 ps at TT | 59.5 ps | signoff_base_pass |
| Liberty slew limits | every pin | met | signoff_base_pass |
| port registers near the mean clock arrival | within 5% of the period | 44.3 ps at SS (61.0 ps bar at 820 MHz, 58.8 ps at 850 MHz) | signoff_base_pass |
| 850 MHz grade | sign-off at 1.1765 ns, at most 5% of instances touched, SLVT at most 35% | `SIGNOFF PASS`: round 1 resized 55 cells (0.09%), nothing added, removed or moved; setup +13.0 ps (`func`, SS), hold +5.0 ps (FF), port skew 44.3 ps against 58.8 ps, IR drop 1.94%, 89.0 mW; frozen check passes | signoff_850 |
| 900 MHz grade: timing | sign-off at 1.1111 ns; hold met at SS, TT and FF in `func` and `shift` | `SIGNOFF PASS`; setup +5.1 ps (`func`, SS), +172.6 (TT), +243.4 (FF); hold +11.7 / +8.2 / +3.9 ps (`func`, SS / TT / FF), +5.0 ps in `shift` at FF | signoff_900 |
| 900 MHz grade: changes | at most 5% of the base's placed cells touched; SLVT at most 35%; RTL, chains, macros, pins, outline, M8 and M9 frozen | round 1 swapped 128 cells to a faster Vt (0.22%), nothing added, removed or moved, no net rerouted; SLVT 15.6%; frozen check passes | signoff_900 |
| 900 MHz grade: clock, power, IR | port registers within 5% of the period (55.6 ps) | port skew 44.3 ps at SS; clock-pin slew 59.5 ps at TT; 93.2 mW on the workload at TT; IR drop 2.03% (`VSS`), 1.56% (`VDD`) | signoff_900 |
| SLVT share | at most 35% (base aims at 30%) | 15.4% | signoff_base_pass |
| starting utilization | 52% | 52.1% at the floorplan; 57.4% as sign-off counts the final core | signoff_base_pass |
| outline | at most 23,190 um2, 4:1 | 306.29 x 75.60 um, 23,155 um2, 4.05:1 | signoff_base_pass |
| static IR drop | at most 3% per rail (base aims at 2.8%) | 1.89% (13.2 mV) on `VSS`, 1.44% on `VDD` | signoff_base_pass |
| power | none set | 86.4 mW on the bench workload, 69.0 mW of it the SRAMs' stated figure | signoff_base_pass |
| DRC, routing, LVS | clean | clean (LVS traces metal to pins only, the kit has no LVS deck) | signoff_base_pass |
| instances | planned about 50,000, ceiling 100,000 | 52,864 synthesized, 58,420 placed | signoff_base_pass |
| ready-queue depth | 32 to 64 | 32 | first_synthesis |

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes (all three revisions)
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
  its `[frozen]` table and goals (touched cells divided by the frozen
  base's placed cells, from the run's own figures).
- The 820 MHz base: `SIGNOFF PASS` in run signoff_base_pass (commit
  ecdd075), with the own checks (scan shift through all nine chains,
  four-state reset run, SLVT share 15.4%, utilization) passing on it. Each
  miss of the first pass was fixed at its cause in the flow (run records
  closure_setup, closure_hold, closure_clock, closure_electrical,
  closure_sram_clock, closure_route_density, base_pad_signoff).
- The flow's parasitic estimates correlated with sign-off's extraction
  (run rc_correlation).
- Scan chains re-stitched along the clock tree after it is built; hold
  buffers at the tree fell from 4,923 to 1,916 on the same RTL (run
  closure_hold), 2,404 in the signed-off base.
- Detailed routing bounded at 24 rounds, with a reroute stage
  (`route_clean.tcl`) that cleared base_pad's last marker in 13 minutes.
- The post-route repair stage (`make repair`): port registers' clock
  arrival balanced by Vt swaps on the clock tree, nets over the slew limit
  split by load, setup and hold repair, touched nets rerouted incrementally
  to zero markers (run record base_pad_signoff), then the Vt-swap stage.
- The ECO route mechanism: extraction runs in a child process, and the
  router reroutes only the nets that lost their wires (run records
  eco_route_mechanism, base_pad_signoff).
- The 850 MHz slack histogram of the routed base (run record
  histogram_850): no endpoint fails at 1.1765 ns on signoff_base_pass.
- The 850 MHz grade: `SIGNOFF PASS` in run signoff_850, with the own
  checks passing on its database.
- The 900 MHz constraints and configuration; the slack histogram of the
  released base at 1.1111 ns (run record histogram_900: 87 endpoints fail
  at SS by up to 52.4 ps, 632 cells on up to 50 failing paths each).
- The 900 MHz rounds' timing view: three corners in one session, the
  database's own extraction, the grade's constraints sourced after it. On
  the base it equals sign-off's between registers and is within 2.5 ps on
  port paths (run record timing_view_900).
- The 900 MHz grade: round 1 (`eco/round1_900_vt.tcl`, 128 Vt swaps),
  `SIGNOFF PASS` in run signoff_900, own checks passing on its database;
  hand-off views by `make handoff-900`, read-back check passing (run record
  handoff_views).
- Hand-off views of the base and the 850 MHz grade by `make handoff`, checked by reading
  the models back (run record handoff_views, from signoff_base_pass and
  signoff_850).
- The project's own checks, each seen to fail on a bad input, run under
  `make signoff` on all three databases.

- Release 1.1: one `make signoff` from a clean checkout of commit ab632a3
  (run signoff_release_1_1, 3 h 22 min): `SIGNOFF PASS` for all three
  revisions, own checks passing, the same databases as before (MD5), and
  `make handoff` on it writes the same views.
- One `make signoff` from a clean checkout of commit 4699eb6, end to end
  (run signoff_release_clean, 3 h 37 min): `SIGNOFF PASS` for both
  revisions, own checks passing, the same databases as the signed-off runs
  (MD5), and `make handoff` on it writes the same views.

Open:

- The name clash behind the second driver on `scan_out[0]` arises in the
  tree stage's re-stitch (`scan_restitch.tcl`); it is renamed after routing,
  not where it arises. A rename in the re-stitch was tried on the tree stage
  alone: it removes the clash and changes nothing but the net's name (run
  record restitch_name_trial). It is not applied to release 1.1's flow, so
  that the flow stays the one that was signed off. Base 1.2's re-stitch
  renames it where it arises (its tree stage logs `inner net scan_out[0]
  renamed scan_out_0_inner`); routing and sign-off with it have not run
  yet.
- The port registers' early arrival comes from the tree builder's uneven
  top tree (SLVT and LVT branches); the repair stage corrects it by Vt
  swaps rather than by rebuilding the tree. Register clock-pin slew at TT
  is 59.5 ps against the 60 ps bar.
- Hold in `func` at FF holds +3.9 ps, on a descriptor input
  (`desc_data[125]` to slot 1's register).
- The repair and Vt-swap stages read the SDC that the flow wrote, whose
  input delays keep the reference register chosen when it was written; at
  the fast corner that register is 10.2 ps earlier than the one sign-off
  chooses, so the flow's hold view of port paths is 10 ps pessimistic
  there (run record hold_850_flow_view). The 850 MHz round's 55 swaps were
  made for hold in that view. These stages ship unchanged with the base and
  the 850 MHz grade. The 900 MHz rounds source the constraints after their
  own extraction instead; one reference register then serves three
  corners, and their view of port paths is up to 2.5 ps from sign-off's
  (run record timing_view_900).
- The 900 MHz grade's margins are thin: setup +5.1 ps at SS (the round
  stops at its +5 ps margin) and the base's +3.9 ps hold at FF.
- The SRAM clock buffers stand beside their leaf drivers, and the operand
  SRAMs are clocked up to 55 ps after the registers' mean at the slow
  corner (513 against 458 ps in the repair stage's report of
  signoff_base_pass; run record closure_sram_clock; the sign-off slew bar
  covers register clock pins only).
- The reorder unit's spread west of its region was left, since the
  corrected estimates account for the setup gap.
- The context state's gated clock subtrees (about three BUFx16f for every
  eight flops) were left as the tree builder makes them; they make the
  south-west corner the densest of the block.
- Base revision 1.2 (clock tree for power) is not signed off. Its first
  run failed sign-off on unmatched parasitics of bracketed leaf-net names
  (fixed in the tree stage, not yet run again), and on that run's renamed
  copy hold misses by up to 10.7 ps at SS in four endpoints (run record
  base12_first_route). The repair stage now sources the flow's constraints
  so that shift hold is repaired; that has run once, on the first run,
  whose leaf nets it timed without wire (run record stage_view_base12).
  The 900 MHz histogram of its tree at global routing shows 128 failing
  endpoints at -48.6 ps against the routed 1.1 base's 87 at -52.4 ps (run
  record clock_tree_trials). The repair stage still swaps eight leaf
  buffers of the issue register's gate for its port registers.
- Three clock gates (ready-queue matrix, issue register, admission
  decision) are open in 98% of the workload's cycles, and the 3,012
  ungated registers' clock pins take about 0.9 mW at TT. Whether those
  registers need a gate, or the others one, is for the RTL, which the clock
  job does not change (run record clock_power_base).
- The trials' power uses release 1.1's sign-off activity, matched by pin
  name; pins that a trial added take the activity the timer propagates.
  Base 1.2's own sign-off will measure it on its own simulation.

## Release 1.1

- What changed since 1.0: the 900 MHz grade (constraints
  `constraints/mindanao_sched_func_900.sdc`, configuration
  `signoff/mindanao_sched_900.toml`, rounds in `eco/`, flow variant
  `eco900`), `make signoff`, the own checks, the hand-off, the excerpts and
  the pictures extended to it; the testbench and its cases are locked and
  unchanged. The base and the 850 MHz grade, their RTL, scripts,
  constraints and configurations are as in release 1.0.
- Commit: the commit of this README. The flow, constraints and sign-off
  configurations are those of commit ab632a3; later commits add the
  `eco900-selftest` target, the `--mark` option of the unit picture,
  documents and run records.
- Figures: the 900 MHz figures above come from run signoff_900 (commit
  bc879d5, flow files as in ab632a3), the others from release 1.0's runs;
  the release run below reproduces all of them.
- Reproduction: one `make signoff` from a clean checkout of ab632a3 with an
  empty build folder (run signoff_release_1_1, 12,111 s) ends `SIGNOFF PASS
  mindanao_sched: 28 passed`, `SIGNOFF PASS mindanao_sched_850: 29 passed`
  and `SIGNOFF PASS mindanao_sched_900: 29 passed`, the own checks pass on
  the three databases, and `runs/signoff.csv` (`--record`) is written as
  committed. The base's and the 850 MHz grade's databases equal those of
  release 1.0, and the 900 MHz grade's those of run signoff_900, byte for
  byte.
- Hand-off views: `make handoff` after `make signoff` writes
  `build/handoff/base`, `build/handoff/850` and `build/handoff/900`;
  built from the release run as well (7 min 49 s), with the read-back check
  passing on each and the same LEF, netlists, Liberty models, SDCs and
  chain file as before (run record signoff_release_1_1); not committed.
- Open: the list above.

## Release 1.0

- Commit: 28d8f8c. The flow, constraints and sign-off configurations of
  the base and the 850 MHz grade are those of commit 4699eb6 (and of
  ecdd075, where the figures were first made); release 1.1 leaves them
  unchanged and adds the 900 MHz grade beside them.
- Reproduction: one `make signoff` from a clean checkout of 4699eb6 with an
  empty build folder (run signoff_release_clean, 13,020 s) ends `SIGNOFF
  PASS mindanao_sched: 28 passed` and `SIGNOFF PASS mindanao_sched_850: 29
  passed`, and writes `runs/signoff.csv` (`--record`) as committed. Its
  databases equal those of runs signoff_base_pass and signoff_850 byte for
  byte, so their timing excerpts (`runs/timing_base.rst`,
  `runs/timing_850.rst`) and the targets table stand for it.
- Own scripts on both databases: scan shift through all nine chains, the
  four-state reset run, SLVT share (15.4% in both) and utilization pass.
- Hand-off views: `make handoff` after `make signoff` writes
  `build/handoff/base` and `build/handoff/850` (GDS, LEF, Liberty at SS and
  FF, netlists, SPEF at three corners, SDC of both modes, chain file), and
  checks the models by reading them back; built from the release run as
  well (341 s), not committed.
- Open: the list above.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make swap`, `make final` | the base flow by stage; `route` is global routing, detailed routing of at most 24 rounds on twelve threads (`FLOW_ROUTE_CORES`; the other stages on six, `FLOW_CORES`), the reroute of any marker left, and fill; `repair` is the post-route repair on the routed block's own extraction (port registers' clock arrival, slew by load split, setup and hold, touched nets rerouted); `swap` is the Vt-swap repair; each stage reruns when the content of its inputs changes |
| `make eco850` | the 850 MHz rounds on the routed base (round 1: Vt swaps), then fill, final report and GDS, in flow variant `eco850` |
| `make histogram-850` | the endpoints and cells of the routed base that fail at 1.1765 ns, by unit and path group |
| `make eco900` | the 900 MHz rounds on the routed base (round 1: Vt swaps, timed as sign-off times), then fill, final report and GDS, in flow variant `eco900` |
| `make histogram-900` | the endpoints of the routed base that fail at 1.1111 ns at SS and TT, by unit and path group, and every cell on up to 50 failing paths per endpoint |
| `make eco900-selftest` | the rounds' change count on the base with one cell moved and then swapped, which it must count |
| `make eco900-view` | the 900 MHz rounds' timing view of the base (setup and hold at SS, TT and FF), to set beside sign-off's |
| `make signoff` | the base from a clean checkout to GDS, the whole `signoff run` and the project's own checks, then the 850 MHz and the 900 MHz rounds, each with its `signoff run` and the own checks on its database; fails if any fails |
| `make own-checks`, `make own-checks-850`, `make own-checks-900` | scan shift simulation, four-state reset simulation, SLVT share and utilization on each database |
| `make timing-excerpts` | the timing excerpts of the three sign-off runs in `runs/` |
| `make layout-pictures` | pictures of the three revisions' GDS (layers M2 to M9), and of the 900 MHz grade's cells with the round's swaps marked, in `build/pictures` |
| `make handoff`, `make handoff-base`, `make handoff-850`, `make handoff-900` | the hand-off views of the three revisions, or of one, in `build/handoff/<revision>`: GDS, abstract LEF, Liberty models at SS and FF (without port driving cells or derates), netlists with and without physical cells, sign-off SPEF at SS, TT and FF, the SDC of both modes and the chain description; never starts the flow or sign-off, and fails on a missing input (run handoff_views) |
| `make handoff-check-selftest` | the Liberty read-back check on the base's models with slow and fast swapped, which must fail |
| `make -f base12.mk cts12`, `grt12`, `route12`, `repair12`, `swap12`, `final12` | base revision 1.2 by stage in flow variant `base12`, from the base's placed database (`make place`) |
| `make -f base12.mk signoff-12`, `own-checks-12` | base 1.2 to GDS, `signoff run signoff/mindanao_sched_12.toml` and the own checks on it |
| `make -f base12.mk clock-power-base`, `clock-power-base-cts`, `clock-power-base-grt`, `clock-power-base12-cts`, `clock-power-base12-grt` | the clock network by tree level (power at TT on the sign-off workload's activity, insertion and slew at SS, TT and FF, each SRAM's read-data setup and input hold) of the released base at sign-off, tree and global routing, and of base 1.2 at its tree and global routing |
| `make -f base12.mk clock-power-selftest` | the clock power script on two bad activity files, which it must refuse |

`build/` may be a link to a scratch disk. CI runs `.ci/run`, which installs
its Debian packages and calls `make ci`.
