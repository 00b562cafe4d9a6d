# Mindanao-SCHED

Mindanao-SCHED is the stateful-register hazard scheduler of one SmartNIC
match-action pipeline. It takes one 128-bit descriptor per cycle from the
match stage, issues each register operation to the stateful ALU array only
after every older operation on the same register index has written back,
and retires every descriptor with its result on one of 16 reorder queues in
arrival order. It is a flat ASAP7 block with 12 two-port SRAM macros, built
for an 820 MHz core clock and a 250 MHz AHB-Lite control port, with
850 MHz and 900 MHz speed grades made on the routed base. Release 1.3 lays
out the mended RTL (a round-robin window fill in the reorder, and a
synchronized assertion of the fabric reset) with revision 1.2's flow: the
base meets 850 MHz as it stands, so its 850 MHz grade is the base's own
database, and the 900 MHz grade is a timing ECO on it.

![routed block, coloured by unit](runs/signoff_base_pass_units.png)

The signed-off release 1.1 base (run signoff_base_pass): per-context state (blue) at the
west edge with the CSR bridge (purple), admission (red) around the
index-table SRAMs, ready queue (green), reorder (orange) toward the east
pins, SRAMs in dark grey, clock tree and repair buffers in grey. The grey
oval in the south-west is the context state's gated clock subtrees.

**Status: release 1.3. The base and its 850 MHz and 900 MHz grades are
signed off on the mended RTL (run signoff_release_1_3, flow and
configurations of commit 28a4eba): `SIGNOFF PASS mindanao_sched_12: 27
passed` with `--record` (29 passed in a second run that also compared the
lock and the record), `SIGNOFF PASS mindanao_sched_850_12: 28 passed`,
`SIGNOFF PASS mindanao_sched_900_12: 29 passed`, with the own checks
passing on all three.** The reorder now fills its windows round-robin, and the interface
bounds the wait of a complete head (at most 18 retire words of other queues
from 17 cycles after it is complete); the AHB front end takes the assertion
of `hresetn` through a two-flop synchronizer. The base reads setup +74.8 ps
at SS and hold +4.8 ps, 83.9 mW and a clock network of 4.59 mW; the
900 MHz round swapped 96 cells. The run was not one `make signoff` from an
empty build folder: the stages up to detailed routing ran on commit
a078496 and were kept, since their inputs are the same at 28a4eba, and
from the repair stage on every stage ran at 28a4eba (see Release 1.3).
Releases 1.2 and 1.1 are rebuilt from checkouts of their commits, 22c8548
and f12b68b.

## Release 1.3

- What changed since 1.2: the RTL (commit a078496). The reorder chose the
  queue whose window it fills with a fixed priority toward queue 0, so a
  high-numbered queue whose head was complete could wait without bound
  while lower queues received traffic; the choice now rotates, as the
  retire arbiter's does (interface, "Ordering outcomes"). The AHB-Lite
  front end took `hresetn` straight as its synchronous reset, so an
  asynchronous assertion reached flops and a clock-gate enable; the front
  end is now in reset while `hresetn` and its synchronized copy are both
  low, so assertion passes a two-flop synchronizer and the synchronous
  release acts at once (interface, "Resets" and "Responses"). The
  testbench checks the retire bound at every retire word and has the
  starving case as the first step of `test=ordering`; `make reset-reach`
  checks what an `hresetn` assertion reaches in the synthesized RTL, and
  its self-test sees it fail on release 1.2's CSR. One flow change: the
  1.2 repair stage may swap a clock gate's Vt for the port registers'
  arrival (commit 28a4eba), since the issue word's registers sat 60.4 ps
  late under the issue gate with every buffer below it already in SLVT.
- Where: `rtl/sched_reorder.sv`, `rtl/sched_csr.sv`,
  `tb/mindanao_sched_tb.sv`, `scripts/reset_reach.py`,
  `tests/reset_reach/`, `flow12/scripts/eco.tcl`; the flow is otherwise
  release 1.2's (`base12.mk`, `flow12/`, the 1.2 configurations). Release
  1.1's base stages and its 850 and 900 MHz ECO rounds (`flow/scripts/eco.tcl`,
  `flow/scripts/vt_swap.tcl`, `eco/`, `signoff/mindanao_sched.toml`,
  `_850.toml`, `_900.toml`) stay in the tree, and release 1.3's build
  does not run them; they run as released at commit f12b68b. CI runs the
  base flow's synthesis and placement, which release 1.3 shares, and takes
  `signoff/mindanao_sched.toml` for its RTL checks and the early check of
  the placed database, none of which reads a 1.1 layout.
- Commit: the RTL, flow, constraints and sign-off configurations of
  release 1.3 are those of commit 28a4eba; later commits add documents,
  run records, pictures and `runs/signoff.csv`.
- Figures: run signoff_release_1_3 (run record of the same name), and the
  timing excerpts `runs/timing_base13.rst`, `runs/timing_850_13.rst` and
  `runs/timing_900_13.rst` from its reports.
- How it was run: a clean clone with an empty build folder laid out the
  RTL of a078496 up to the repair stage, which was stopped when its
  port-register step came out 60.4 ps; after 28a4eba the same build ran
  the repair stage and everything after it, then `make signoff` (stamps
  compare content, so the earlier stages were kept). A single `make
  signoff` from an empty build folder at 28a4eba was not run in this
  release; the earlier stages' inputs are identical at both commits, and
  the flow repeats exactly at its fixed thread counts, but that was not
  checked by a second run.
- Hand-off views: `make handoff` on the release 1.3 build wrote
  `build/handoff/base`, `build/handoff/850` and `build/handoff/900`
  (12 minutes), with the read-back check passing on each; not committed.
- Departure from the job as written: none beyond release 1.2's (the
  850 MHz grade's configuration has no `[frozen]` table, since the grade is
  the base's own database).
- Open: the list below.

![release 1.3 base, clock wires by role](runs/signoff_release_1_3.png)

Release 1.3's routed base (run signoff_release_1_3): red the clock trunk
above the gates, orange the ungated leaf nets, blue the nets below the
gates, black the gates.

## Release 1.2

- What changed since 1.1: base revision 1.2 with a clock tree designed for
  power (doc/plan.rst, "Clock tree of base revision 1.2"; design review
  rows C1 to C7; thirteen trials judged at the tree and global routing, run
  record clock_tree_trials). Every clock gate drives its registers as a
  leaf driver sized by its load (ICGx3 to ICGx5), or through BUFx6f leaves
  where its registers are many or spread; the tree builder builds only the
  register tree and the gates' tree, and its delay buffers are taken out;
  each SRAM's branch buffer stands beside its clock pins. The repair and
  Vt-swap stages of 1.2 time the block as sign-off does (one session per
  corner, own extraction, constraints sourced after it; run record
  stage_view_base12) and repair hold in both modes; the `scan_out[0]` name
  clash is renamed in the re-stitch where it arises. The 900 MHz grade is
  the 1.1 round script on base 1.2 (68 Vt swaps); the 850 MHz grade is
  base 1.2's own database, since it meets 1.1765 ns with +29.9 ps and the
  round swapped nothing. The RTL, testbench, constraints, floorplan and
  placement are those of 1.1.
- Where: `base12.mk` (includes the `Makefile`), `flow12/` (tree scripts,
  stage scripts and settings, `grades.mk`), `design_12.json`,
  `design_850_12.json`, `design_900_12.json` and
  `signoff/mindanao_sched_12.toml`, `_850_12.toml`, `_900_12.toml`.
  At release 1.2 `make signoff` and `make handoff` served it; on this
  checkout they lay out the mended RTL (release 1.3), so release 1.2 is
  rebuilt by `make signoff` on a checkout of 22c8548.
- Commit: the flow, constraints and sign-off configurations of release 1.2
  are those of commit 22c8548 (the flow of c2de990 with the stamp fix and
  the order of the whole-revision target); the release run ran on it.
  Later commits add documents, run records, pictures and
  `runs/signoff.csv` only.
- Figures: base 1.2 from run signoff_base12, the grades from runs
  signoff_850_12 and signoff_900_12 (working build, flow of c2de990); the
  release run reproduced their databases byte for byte, and the timing
  excerpts (`runs/timing_base12.rst`, `runs/timing_850_12.rst`,
  `runs/timing_900_12.rst`) come from its reports.
- Reproduction: one `make signoff` from a clean checkout of 22c8548 with
  an empty build folder (run signoff_release_1_2, 9,470 s) ends the three
  `SIGNOFF PASS` lines above, the own checks pass on the three databases,
  and `runs/signoff.csv` (`--record`) is written as committed (58 rows for
  the 1.2 configurations beside release 1.1's). A first release run on
  c2de990 stopped at the repair stage's stamp, which read Liberty copies
  that a clean build had not made yet (fixed in 22c8548).
- Hand-off views: `make handoff` after `make signoff` writes
  `build/handoff/base`, `build/handoff/850` and `build/handoff/900` for the
  1.2 revisions; on the working build it wrote all three and the read-back
  check passed on each; not committed.
- Departure from the job as written: the 850 MHz grade's configuration has
  no `[frozen]` table and no touched-cells goal, since sign-off refuses a
  frozen start that is the final layout itself and there is no ECO to
  count (run record signoff_grades_12).
- Open: the list below.

![base 1.2, clock wires by role](runs/signoff_base12.png)

Base 1.2's routed block (run signoff_base12): red the clock trunk above
the gates, orange the ungated leaf nets, blue the nets below the gates,
black the gates; the 1.1 subtrees in the south-west corner are gone.

## RTL freeze

The RTL was frozen at commit be33d5b with `READY_DEPTH` 32. After it only
the RTL's check blocks changed (commit 2622837): each check now counts only
once a reset has been seen at a clock edge, so that a run from random flop
values cannot fire it. From there on an RTL change needs a reason from a
report, a review or a failing test, and coverage stays in CI. Release 1.3
changes the RTL for two such faults (commit a078496, reorder window fill
and fabric reset assertion), each with a test that fails on release 1.2's
RTL. Synthesis gives 52,623 cells (52,864 before), and the floorplan, which
sizes the core for 52% utilization of the synthesized area with scan
counted, a die of 305.42 x 75.60 um (23,090 um2; 306.29 x 75.60 um
before).

## Targets and results

Release 1.3 beside release 1.2. Each figure names its run.

| Target | Limit | Release 1.3 | Release 1.2 |
|---|---|---|---|
| descriptors accepted, no shared indices | at least 99.9% of cycles | 100% (signoff_release_1_3, bench `test=workload`) | 100% (signoff_base12) |
| issues, no shared indices | at least 99.9% of cycles | 100% (signoff_release_1_3) | 100% (signoff_base12) |
| chain gap, write-back to next issue of the index | at most 7 cycles | 5 (signoff_release_1_3, bench `test=chain`; 5 under full-rate traffic in `test=ordering`) | 5 (signoff_base12) |
| chain head wait under hot woken traffic | bounded (fairness rule) | 14 cycles from acceptance to the issue word, with no other chain head waiting (signoff_release_1_3, bench `test=ordering`) | 14 cycles (signoff_base12) |
| retire of a complete queue head | at most 18 retire words of other queues from 17 cycles after it is complete (interface, "Ordering outcomes") | largest 17 over the bench's runs, 0 in `test=workload` and in the queue-15 case (signoff_release_1_3) | not bounded: 1,439 words in the queue-15 case, the workload fails the bound (bench of commit 5f62c78 on release 1.2's reorder) |
| `hresetn` assertion | reaches no flop or clock-gate enable but a synchronizer's first stage | `make reset-reach` passes (one load, `u_csr.u_hresetn_sync.stage1`) | 42 loads, `hreadyout`, `hresp` and `u_held_gate`'s enable among them (`make reset-reach-selftest`) |
| line and branch coverage | at least 90% | 99.8% and 99.1% (signoff_release_1_3) | the same (signoff_base12) |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 90%; the same survivors 91 and 97, in units that the mend left unchanged, proved equivalent outside sign-off (`make mutant-proofs` on the mended RTL: both miters and 91's environment pass, 803 s; mutant_91_and_assertions) (signoff_release_1_3) | the same (signoff_base12) |
| core clock setup, 820 MHz | SS 0.63 V 100 C, 5% OCV | +74.8 ps (`func`, SS; signoff_release_1_3) | +72.9 ps (signoff_base12) |
| hold | met at SS, TT and FF | +4.8 / +10.3 / +8.0 ps at SS / TT / FF, the same in `func` and `shift` (signoff_release_1_3) | +8.5 / +11.4 / +7.4 ps (signoff_base12) |
| register clock-pin slew | at most 60 ps at TT | 47.2 ps (signoff_release_1_3) | 46.5 ps (signoff_base12) |
| Liberty slew limits | every pin | met (signoff_release_1_3) | met (signoff_base12) |
| port registers near the mean clock arrival | within 5% of the period | 47.5 ps at SS (61.0 ps bar at 820 MHz, 58.8 at 850, 55.6 at 900; signoff_release_1_3) | 50.2 ps (signoff_base12) |
| 850 MHz grade | sign-off at 1.1765 ns, at most 5% of instances touched, SLVT at most 35% | `SIGNOFF PASS` on the base's own database, no cell touched; setup +31.8 ps (`func`, SS), hold +4.8 ps (SS) and +8.0 ps (FF), port skew 47.5 against 58.8 ps, IR drop 1.85%, 86.4 mW; no `[frozen]` check (signoff_release_1_3) | `SIGNOFF PASS` on base 1.2's own database; setup +29.9 ps, hold +7.4 ps (FF), 86.4 mW (signoff_850_12) |
| 900 MHz grade: timing | sign-off at 1.1111 ns; hold met at SS, TT and FF in `func` and `shift` | `SIGNOFF PASS`; setup +5.0 ps (`func`, SS), +152.5 (TT), +211.1 (FF); hold +4.8 / +10.3 / +8.0 ps (SS / TT / FF), the same in `shift` (signoff_release_1_3) | setup +5.4 ps (`func`, SS); hold +7.4 ps (FF) (signoff_900_12) |
| 900 MHz grade: changes | at most 5% of the base's placed cells touched; SLVT at most 35%; RTL, chains, macros, pins, outline, M8 and M9 frozen | round 1 swapped 96 cells to a faster Vt (0.17% as sign-off counts it), nothing added, removed or moved, no net rerouted; SLVT 16.2%; frozen check passes (signoff_release_1_3) | 68 cells (0.12%); SLVT 15.9% (signoff_900_12) |
| 900 MHz grade: clock, power, IR | port registers within 5% of the period (55.6 ps) | port skew 47.5 ps at SS; clock-pin slew 47.2 ps at TT; 90.4 mW on the workload at TT; IR drop 1.94% (`VSS`), 1.54% (`VDD`) (signoff_release_1_3) | 50.2 ps; 46.5 ps; 90.5 mW; 2.03% and 1.52% (signoff_900_12) |
| SLVT share | at most 35% (base aims at 30%) | 16.1% (signoff_release_1_3) | 15.8% (signoff_base12) |
| starting utilization | 52% | 52.1% at the floorplan; 55.0% as sign-off counts the final core (signoff_release_1_3) | 52.1%; 54.8% (signoff_base12) |
| outline | at most 23,190 um2, 4:1 | 305.42 x 75.60 um, 23,090 um2, 4.04:1 | 306.29 x 75.60 um, 23,155 um2, 4.05:1 |
| static IR drop | at most 3% per rail (base aims at 2.8%) | 1.80% (12.6 mV) on `VSS`, 1.42% on `VDD` (signoff_release_1_3) | 1.88% and 1.42% (signoff_base12) |
| power | goal `power_mw` at most 84.7 mW | 83.9 mW on the bench workload, 69.0 mW of it the SRAMs' stated figure (signoff_release_1_3) | 83.9 mW (signoff_base12) |
| clock network power (release 1.2's job, own script) | at most 5.1 mW; no other group more than 0.2 mW above 1.1's | 4.59 mW; sequential +0.031, combinational -0.35, leakage -0.016 mW against 1.1 (signoff_release_1_3) | 4.53 mW (signoff_base12) |
| mean register clock arrival at SS (release 1.2's job) | at most 380 ps, spread at most 163.6 ps | 384.8 ps, 4.8 ps over (open); spread 147.2 ps (signoff_release_1_3) | 372.8 ps, spread 152.4 ps (signoff_base12) |
| register clock-pin slew at TT (release 1.2's job) | at most 55 ps; SRAM clock pins at most 60 ps | 47.2 ps; SRAMs 36.9 ps (signoff_release_1_3) | 46.5 ps; 36.9 ps (signoff_base12) |
| DRC, routing, LVS | clean | clean (LVS traces metal to pins only, the kit has no LVS deck) (signoff_release_1_3) | clean (signoff_base12) |
| instances | planned about 50,000, ceiling 100,000 | 52,623 synthesized, 56,640 placed (signoff_release_1_3) | 52,864 and 56,699 (signoff_base12) |
| ready-queue depth | 32 to 64 | 32 | 32 |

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

- Base revision 1.2 (clock tree for power): the clock network broken
  down by level (run record clock_power_base), the tree plan and its
  review rows, thirteen trials at the tree and global routing (run record
  clock_tree_trials), the first run to GDS and its naming fault (run record
  base12_first_route), and the signed-off base (run record signoff_base12):
  every target of the job met (clock 4.53 mW, power 83.9 mW, mean 372.8 ps,
  spread 152.4 ps, slews 46.5 and 36.9 ps, setup +72.9 ps, hold +7.4 ps at
  FF in both modes).
- The 1.2 repair and Vt-swap stages time the block as sign-off does, and
  read the same setup and hold as sign-off at SS, TT and FF on base 1.2
  (run record signoff_base12; on release 1.1's base, run record
  stage_view_base12).
- The 850 and 900 MHz grades on base 1.2 (run record signoff_grades_12).
- Release 1.2: one `make signoff` from a clean checkout of commit 22c8548
  (run signoff_release_1_2, 2 h 38 min): `SIGNOFF PASS` for base 1.2 and
  both grades, own checks passing, the same databases as the working
  build's (MD5), and `make handoff` on it writes the three revisions' views
  with the read-back check passing.
- Release 1.1: one `make signoff` from a clean checkout of commit ab632a3
  (run signoff_release_1_1, 3 h 22 min): `SIGNOFF PASS` for all three
  revisions, own checks passing, the same databases as before (MD5), and
  `make handoff` on it writes the same views.
- One `make signoff` from a clean checkout of commit 4699eb6, end to end
  (run signoff_release_clean, 3 h 37 min): `SIGNOFF PASS` for both
  revisions, own checks passing, the same databases as the signed-off runs
  (MD5), and `make handoff` on it writes the same views.

- Release 1.3 (run signoff_release_1_3): the reorder's window fill made
  round-robin and the fabric reset's assertion synchronized, each with a
  test of the project's own that fails on release 1.2's RTL (bench
  `test=ordering` and `test=workload`; `make reset-reach-selftest`), the
  interface's retire bound and reset edges, the base and both grades signed
  off with the own checks passing, and the repair stage's port-register
  step extended to clock gates.

Open:

- Release 1.3 was not made by one `make signoff` from an empty build
  folder: its stages up to detailed routing ran on commit a078496 and were
  kept for 28a4eba, whose inputs to them are the same (see Release 1.3). A
  clean run at 28a4eba is the next check.
- The 850 MHz grade's configuration has no `[frozen]` table and no
  touched-cells goal: the grade is the base's own database, and sign-off
  refuses a frozen start that is the final layout itself (run record
  signoff_grades_12).
- The mean register clock arrival at SS is 384.8 ps, 4.8 ps over release
  1.2's 380 ps target, with the tree unchanged on the mended RTL's
  placement (384.6 ps at routing, before the repair stage); the spread,
  147.2 ps, is within its bar. Not traced further.
- The repair stage swaps 38 clock cells for the port registers, the issue
  gate among them (run record signoff_release_1_3); without the gate the
  issue word's registers would miss the 900 MHz grade's 55.6 ps bar.
- The 900 MHz grade's setup margin is the round's +5 ps.
- The `hclk` port registers lie 20.1 ps from their mean at SS (1.2:
  19.5 ps), within the 200 ps bar; the cause was not traced.
- The testbench's reorder bound is exact for write-backs; for a no-op it
  starts the count at acceptance in `test=workload` and the queue-15 case
  (stricter) and at a later issue or retire in the other runs (looser), so
  the random runs (largest 17) do not tell release 1.2's reorder from the
  mended one. The reset response is required from the fourth `hclk` edge,
  one later than the interface's third, since no setup time is given; a
  slave with a transfer of its own when `hresetn` falls is not checked
  before that edge.
- `make reset-reach` is structural and zero-delay on generic gates: it
  shows neither that the mapped reset gate is glitch-free nor anything of
  metastability, and it assumes `hresetn` has been high two edges, which
  the interface now asks.
- The testbench's chain-gap check predates the interface's new wording
  (each woken context and rule-3 head ahead adds one cycle) and may be
  stricter than it; it passes.
- Three clock gates (ready-queue matrix, issue register, admission
  decision) are open in 98% of the workload's cycles, and the ungated
  registers' leaves take 1.66 mW of the clock network at TT. Whether those
  registers need a gate, or the others one, was left (run records
  clock_power_base, signoff_base12).
- The reorder unit's spread west of its region was left, since the
  corrected estimates account for the setup gap.
- Release 1.1 only (kept as released): see run record signoff_base12 for
  what base 1.2 removed (the `scan_out[0]` rename after routing, the uneven
  top tree, the 59.5 ps clock-pin slew, +3.9 ps hold at FF, the flow SDC's
  pessimistic hold view, the late operand SRAMs, the south-west subtrees).

## Release 1.1

- How to build it now: `make signoff` on a checkout of commit f12b68b.
  Release 1.1's flow, its ECO rounds and configurations stay in the tree
  (`flow/`, `eco/`, `signoff/mindanao_sched.toml`, `_850.toml`,
  `_900.toml`), outside CI; `make signoff-11` on this checkout would lay
  out the mended RTL with that flow, which is not release 1.1 and was not
  run.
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
  AHB releases it synchronously and the release acts on the slave's front
  end through one gate. Its assertion reaches only a two-flop synchronizer.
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
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check and its self-test, the `hresetn` reach check and its self-test, and `signoff run --early` on the placed database |
| `make reset-reach`, `make reset-reach-selftest` | what an `hresetn` assertion reaches in the RTL synthesized to generic gates, with its synchronizers' second stages held at their released value (only a first stage may remain); the same on release 1.2's CSR (`tests/reset_reach/`), which must fail |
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
| `make signoff` | release 1.3 from a clean checkout (release 1.2 at commit 22c8548): the base to GDS with revision 1.2's flow (the base flow to placement, then `base12.mk`), its final stage beside the 900 MHz round, then `signoff run --record` and the own checks on base 1.2, the 850 MHz grade (base 1.2's database) and the 900 MHz grade, one after another; fails if any fails |
| `make signoff-11` | release 1.1 as released: the 1.1 base, its `signoff run --record` and own checks, then the 850 and 900 MHz rounds on it, each signed off and checked |
| `make -f base12.mk signoff-12`, `signoff-850-12`, `signoff-900-12`, `signoff-all-12` | one 1.2 revision, or all three, built as needed, signed off (`SIGNOFF12_FLAGS=--record` to record) and checked by the own checks |
| `make -f base12.mk eco900-12`, `eco850-12`, `view-900-12` | the 900 MHz round on base 1.2 to GDS in variant `eco900_12`; the same round at 850 MHz (`eco850_12`, which swaps nothing and which `make signoff` does not run); the round's database in sign-off's view, one session per corner |
| `make -f base12.mk timing-excerpts-12` | the timing excerpts of the three 1.2 sign-off runs in `runs/` |
| `make own-checks`, `make own-checks-850`, `make own-checks-900` | scan shift simulation, four-state reset simulation, SLVT share and utilization on each database |
| `make timing-excerpts` | the timing excerpts of the three sign-off runs in `runs/` |
| `make layout-pictures` | pictures of the three revisions' GDS (layers M2 to M9), and of the 900 MHz grade's cells with the round's swaps marked, in `build/pictures` |
| `make handoff`, `make handoff-base`, `make handoff-850`, `make handoff-900`, `make handoff-11` | the hand-off views of release 1.2's three revisions, or of one, in `build/handoff/<revision>` (`handoff-11`: release 1.1's, in `build/handoff11/<revision>`): GDS, abstract LEF, Liberty models at SS and FF (without port driving cells or derates), netlists with and without physical cells, sign-off SPEF at SS, TT and FF, the SDC of both modes and the chain description; never starts the flow or sign-off, and fails on a missing input (run handoff_views) |
| `make handoff-check-selftest` | the Liberty read-back check on the base's models with slow and fast swapped, which must fail |
| `make -f base12.mk cts12`, `grt12`, `route12`, `repair12`, `swap12`, `final12` | base revision 1.2 by stage in flow variant `base12`, from the base's placed database (`make place`) |
| `make -f base12.mk own-checks-12`, `own-checks-850-12`, `own-checks-900-12` | the own checks on a 1.2 revision's database |
| `make -f base12.mk clock-power-base`, `clock-power-base-cts`, `clock-power-base-grt`, `clock-power-base12-cts`, `clock-power-base12-grt`, `clock-power-base12 CLOCK_POWER_SIGNOFF=build/signoff/mindanao_sched_12` | the clock network by tree level (power at TT on the sign-off workload's activity, insertion and slew at SS, TT and FF, each SRAM's read-data setup and input hold) of the 1.1 base at sign-off, tree and global routing, and of base 1.2 at its tree, global routing and sign-off |
| `make -f base12.mk clock-power-selftest` | the clock power script on two bad activity files, which it must refuse |

`build/` may be a link to a scratch disk. CI runs `.ci/run`, which installs
its Debian packages and calls `make ci`.
