# Mindanao-SCHED

Mindanao-SCHED is the stateful-register hazard scheduler of one SmartNIC
match-action pipeline. It takes one 128-bit descriptor per cycle from the
match stage, issues each register operation to the stateful ALU array only
after every older operation on the same register index has written back,
and retires every descriptor with its result on one of 16 reorder queues in
arrival order. It is a flat ASAP7 block with 12 two-port SRAM macros, built
for an 820 MHz core clock and a 250 MHz AHB-Lite control port. Two speed
grades are made on the routed base: the base meets 850 MHz as it stands, so
the 850 MHz grade is the base's own database signed off at 850 MHz, and the
900 MHz grade is a timing ECO of Vt swaps on it.

![release 1.3 base, cells coloured by unit](runs/signoff_release_1_3_units.png)

The release 1.3 base (run signoff_release_1_3): per-context state (blue)
at the west edge with the CSR bridge (purple), admission (red) around the
index-table SRAMs, ready queue (green), reorder (orange) toward the east
pins, SRAMs in dark grey, clock tree and repair buffers in grey.

**Status: release 1.3 is signed off. One `make signoff` from a clean
checkout of commit 9f02156 with an empty build folder (run
signoff_release_1_3_clean, 3 h 55 min) ends `SIGNOFF PASS
mindanao_sched_12: 28 passed`, `SIGNOFF PASS mindanao_sched_850_12: 28
passed` and `SIGNOFF PASS mindanao_sched_900_12: 29 passed`, and the
project's own checks pass on the three databases.** Its databases equal
those of run signoff_release_1_3, whose figures this README quotes. Open
items are listed below; the largest are the mean clock arrival, 4.8 ps
over its 380 ps target, and the 900 MHz grade's setup margin of +5.0 ps.

## Release 1.3

- RTL: commit a078496 (round-robin window fill in the reorder, and a
  two-flop synchronizer on the assertion of `hresetn` in the AHB-Lite
  front end). What it mends and the tests that fail on the earlier RTL are
  in run record signoff_release_1_3.
- Flow, constraints and sign-off configurations: those of commit 28a4eba.
  The base flow (`Makefile`, `flow/`) runs synthesis, floorplan and
  placement; `base12.mk` and `flow12/` run the clock tree, routing, the
  post-route repair and Vt-swap stages and the final stage (flow variant
  `base12`), and the 900 MHz round (`flow12/grades.mk`, variant
  `eco900_12`). The configurations are `design_12.json`,
  `design_850_12.json`, `design_900_12.json` and
  `signoff/mindanao_sched_12.toml`, `_850_12.toml`, `_900_12.toml`.
- Figures: run signoff_release_1_3 (run record of the same name) and the
  timing excerpts `runs/timing_base13.rst`, `runs/timing_850_13.rst` and
  `runs/timing_900_13.rst` from its reports. Run
  signoff_release_1_3_clean, one `make signoff` from a clean checkout of
  9f02156, reproduces every database of that run byte for byte (the GDS
  files apart from their date fields), so the figures stand for it.
- Hand-off: `make handoff` after `make signoff` writes
  `build/handoff/base`, `build/handoff/850` and `build/handoff/900`.
  On run signoff_release_1_3_clean's build it wrote all three revisions'
  views (13 minutes), the read-back check passed on each, and the LEF,
  netlists, Liberty models, SDCs and chain file equal those written on run
  signoff_release_1_3's build. The views are not committed.
- The 850 MHz grade's configuration has no `[frozen]` table and no
  touched-cells goal, since the grade is the base's own database and
  sign-off refuses a frozen start that is the final layout itself.

![release 1.3 base, clock wires by role](runs/signoff_release_1_3.png)

Release 1.3's routed base (run signoff_release_1_3): red the clock trunk
above the gates, orange the ungated leaf nets, blue the nets below the
gates, black the gates.

## Earlier releases

Each is rebuilt by one `make signoff` from a clean checkout of its commit.
Their run records hold their figures.

| Release | Check out | Clean run | Differs from release 1.3 in |
|---|---|---|---|
| 1.2 | 22c8548 | signoff_release_1_2, at 22c8548 (2 h 38 min) | RTL before a078496; die 306.29 x 75.60 um; the repair stage swaps no clock gate |
| 1.1 | f12b68b | signoff_release_1_1, at ab632a3 (3 h 22 min) | the above, and release 1.1's clock tree and stages (`flow/`), with 850 and 900 MHz rounds of their own (`eco/`) |
| 1.0 | 4699eb6 | signoff_release_clean, at 4699eb6 (3 h 37 min) | the above, without the 900 MHz grade |

Release 1.1's flow, rounds and configurations (`flow/` from the clock tree
on, `eco/`, `design_850.json`, `design_900.json`,
`signoff/mindanao_sched.toml`, `_850.toml`, `_900.toml`) stay in the
tree. On this checkout their targets lay out the release 1.3 RTL with
that flow, which is no release and has not been run.
CI uses `signoff/mindanao_sched.toml` for the RTL checks and the early
check of the placed database, none of which reads a layout after
placement.

## RTL freeze

The RTL was frozen at commit be33d5b with `READY_DEPTH` 32. An RTL change
after it needs a reason from a report, a review or a failing test, with a
test that fails on the earlier RTL, and coverage stays in CI. Release
1.3's RTL (commit a078496) changes the reorder's window fill and the
front end's reset for two such faults. Synthesis gives 52,623 cells, and
the floorplan, which sizes the core for 52% utilization of the synthesized
area with scan counted, a die of 305.42 x 75.60 um (23,090 um2).

## Targets and results

Release 1.3. Each figure names its run.

| Target | Limit | Result |
|---|---|---|
| descriptors accepted, no shared indices | at least 99.9% of cycles | 100% (signoff_release_1_3, bench `test=workload`) |
| issues, no shared indices | at least 99.9% of cycles | 100% (signoff_release_1_3) |
| chain gap, write-back to next issue of the index | at most 7 cycles | 5 (signoff_release_1_3, bench `test=chain`; 5 under full-rate traffic in `test=ordering`) |
| chain head wait under hot woken traffic | bounded (fairness rule) | 14 cycles from acceptance to the issue word, with no other chain head waiting (signoff_release_1_3, bench `test=ordering`) |
| retire of a complete queue head | at most 18 retire words of other queues from 17 cycles after it is complete (interface, "Ordering outcomes") | largest 17 over the bench's runs, 0 in `test=workload` and in the queue-15 case (signoff_release_1_3); on release 1.2's reorder the same bench fails (1,439 words in the queue-15 case) |
| `hresetn` assertion | reaches no flop or clock-gate enable but a synchronizer's first stage | `make reset-reach` passes (one load, `u_csr.u_hresetn_sync.stage1`); on release 1.2's CSR it finds 42 loads (`make reset-reach-selftest`) |
| line and branch coverage | at least 90% | 99.8% and 99.1% (signoff_release_1_3) |
| mutants caught | 85% of 30, 70% of 20 control | 100% and 90% (signoff_release_1_3); survivors 91 and 97 are proved equivalent outside sign-off (`make mutant-proofs`: both miters and 91's environment pass, 803 s; run record mutant_91_and_assertions) |
| core clock setup, 820 MHz | SS 0.63 V 100 C, 5% OCV | +74.8 ps (`func`, SS; signoff_release_1_3) |
| hold | met at SS, TT and FF | +4.8 / +10.3 / +8.0 ps at SS / TT / FF, the same in `func` and `shift` (signoff_release_1_3) |
| register clock-pin slew | at most 60 ps at TT | 47.2 ps (signoff_release_1_3) |
| Liberty slew limits | every pin | met (signoff_release_1_3) |
| port registers near the mean clock arrival | within 5% of the period | 47.5 ps at SS (61.0 ps bar at 820 MHz, 58.8 at 850, 55.6 at 900; signoff_release_1_3) |
| 850 MHz grade | sign-off at 1.1765 ns, at most 5% of instances touched, SLVT at most 35% | `SIGNOFF PASS` on the base's own database, no cell touched; setup +31.8 ps (`func`, SS), hold +4.8 ps (SS) and +8.0 ps (FF), port skew 47.5 against 58.8 ps, IR drop 1.85%, 86.4 mW; no `[frozen]` check (signoff_release_1_3) |
| 900 MHz grade: timing | sign-off at 1.1111 ns; hold met at SS, TT and FF in `func` and `shift` | `SIGNOFF PASS`; setup +5.0 ps (`func`, SS), +152.5 (TT), +211.1 (FF); hold +4.8 / +10.3 / +8.0 ps (SS / TT / FF), the same in `shift` (signoff_release_1_3) |
| 900 MHz grade: changes | at most 5% of the base's placed cells touched; SLVT at most 35%; RTL, chains, macros, pins, outline, M8 and M9 frozen | round 1 swapped 96 cells to a faster Vt (0.17% as sign-off counts it), nothing added, removed or moved, no net rerouted; SLVT 16.2%; frozen check passes (signoff_release_1_3) |
| 900 MHz grade: clock, power, IR | port registers within 5% of the period (55.6 ps) | port skew 47.5 ps at SS; clock-pin slew 47.2 ps at TT; 90.4 mW on the workload at TT; IR drop 1.94% (`VSS`), 1.54% (`VDD`) (signoff_release_1_3) |
| SLVT share | at most 35% (base aims at 30%) | 16.1% (signoff_release_1_3) |
| starting utilization | 52% | 52.1% at the floorplan; 55.0% as sign-off counts the final core (signoff_release_1_3) |
| outline | at most 23,190 um2, 4:1 | 305.42 x 75.60 um, 23,090 um2, 4.04:1 |
| static IR drop | at most 3% per rail (base aims at 2.8%) | 1.80% (12.6 mV) on `VSS`, 1.42% on `VDD` (signoff_release_1_3) |
| power | goal `power_mw` at most 84.7 mW | 83.9 mW on the bench workload, 69.0 mW of it the SRAMs' stated figure (signoff_release_1_3) |
| clock network power (job of base revision 1.2, own script) | at most 5.1 mW; no other group more than 0.2 mW above release 1.1's | 4.59 mW; sequential +0.031, combinational -0.35, leakage -0.016 mW against release 1.1 (signoff_release_1_3) |
| mean register clock arrival at SS (job of base revision 1.2) | at most 380 ps, spread at most 163.6 ps | 384.8 ps, 4.8 ps over (open); spread 147.2 ps (signoff_release_1_3) |
| register clock-pin slew at TT (job of base revision 1.2) | at most 55 ps; SRAM clock pins at most 60 ps | 47.2 ps; SRAMs 36.9 ps (signoff_release_1_3) |
| DRC, routing, LVS | clean | clean (LVS traces metal to pins only, the kit has no LVS deck) (signoff_release_1_3) |
| instances | planned about 50,000, ceiling 100,000 | 52,623 synthesized, 56,640 placed (signoff_release_1_3) |
| ready-queue depth | 32 to 64 | 32 |

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes and the Rumur
  models (both pass; nine planted faults are each caught).
- Full-size RTL of every unit. Its checks count only once a reset has been
  seen at a clock edge (run record mutant_91_and_assertions).
- Testbench and reference model; bench, coverage, mutants and gate-level
  runs pass in sign-off. The testbench checks the reorder's retire bound
  at every retire word, and the fabric reset's response. Mutant 91 is
  proved equivalent by a unit miter whose environment is itself proved;
  `signoff` still counts it as a survivor, within the control bar.
- `make reset-reach`: what an `hresetn` assertion reaches in the
  synthesized RTL; its self-test fails on release 1.2's CSR.
- Constraints for `func` and `shift` at 820 MHz, and for `func` at 850 and
  900 MHz; the sign-off configurations of the three revisions.
- Release 1.3 signed off: the base and both grades, `SIGNOFF PASS` and
  the own checks passing, from one `make signoff` on a clean checkout
  (run signoff_release_1_3_clean).
- The flow: scan chains re-stitched along the clock tree after it is built
  (run record closure_hold); a clock tree built for power, every clock
  gate a leaf driver or behind BUFx6f leaves (Mindanao-SCHED design plan,
  section "Clock tree of base revision 1.2"; run records clock_tree_trials, signoff_base12); detailed
  routing bounded at 24 rounds with a reroute stage for any marker left;
  a post-route repair stage on the routed block's own extraction, timed as
  sign-off times (one session per corner), which balances the port
  registers' clock arrival by Vt swaps on the clock buffers and gates,
  splits nets over the slew limit, repairs setup and hold in both modes
  and reroutes the touched nets incrementally (run records
  stage_view_base12, signoff_release_1_3); the 900 MHz round of Vt swaps
  under the grade's frozen rules (run record signoff_grades_12).
- The flow's parasitic estimates correlated with sign-off's extraction
  on release 1.1's base (run record rc_correlation); the repair and
  Vt-swap stages time the routed block on its own extraction.
- Hand-off views of the three revisions, checked by reading the models
  back (`make handoff`; its self-test fails on swapped models).
- The project's own checks (scan shift through all nine chains, four-state
  reset run, SLVT share, utilization), each seen to fail on a bad input,
  run under `make signoff` on all three databases.

Open:

- The 850 MHz grade's configuration has no `[frozen]` table and no
  touched-cells goal: the grade is the base's own database, and sign-off
  refuses a frozen start that is the final layout itself (run record
  signoff_grades_12).
- The mean register clock arrival at SS is 384.8 ps, 4.8 ps over base
  revision 1.2's 380 ps target, with the tree unchanged on the release 1.3
  placement (384.6 ps at routing, before the repair stage); the spread,
  147.2 ps, is within its bar. The cause was not traced.
- The repair stage swaps 38 clock cells for the port registers, the issue
  gate among them (run record signoff_release_1_3); without the gate the
  issue word's registers would miss the 900 MHz grade's 55.6 ps bar.
- The 900 MHz grade's setup margin is the round's +5.0 ps.
- The `hclk` port registers lie 20.1 ps from their mean at SS, within the
  200 ps bar: the 37 registers behind the bridge's holding gate arrive at
  143 to 146 ps and the other 48 at 111 to 112 ps (sign-off's sink table,
  signoff_release_1_3), so no register lies near the mean and the
  constraints' `hclk` reference arrives 13.6 ps before it. The tree was not
  changed for it.
- The testbench's reorder bound is exact for write-backs; for a no-op it
  starts the count at acceptance in `test=workload` and the queue-15 case
  (stricter) and at a later issue or retire in the other runs (looser), so
  the random runs (largest 17) do not tell release 1.2's reorder from
  release 1.3's. The reset response is required from the fourth `hclk`
  edge, one later than the interface's third, since no setup time is
  given; a slave with a transfer of its own when `hresetn` falls is not
  checked before that edge.
- `make reset-reach` is structural and zero-delay on generic gates: it
  shows neither that the mapped reset gate is glitch-free nor anything of
  metastability, and it assumes `hresetn` has been high two edges, which
  the interface asks.
- The testbench's chain-gap check may be stricter than the interface's
  wording (each woken context and rule-3 head ahead adds one cycle); it
  passes.
- The interface's STATUS lag bound, its IN_FLIGHT wording and its rule for
  a transfer in progress at a core reset have no bench check of their own.
- Three clock gates (ready-queue matrix, issue register, admission
  decision) are open in 98% of the workload's cycles, and the ungated
  registers' leaves take 1.66 mW of the clock network at TT. Whether those
  registers need a gate, or the others one, was left (run records
  clock_power_base, signoff_base12).
- The reorder unit's spread west of its region was left, since the
  corrected estimates account for the setup gap.

## Notes

- The block is one flat level, so the project's flat-timing check across a
  hierarchy does not apply.
- `hresetn` is timed as an `hclk` input with the bus's 2.0 ns budget,
  because AHB releases it synchronously and the release acts on the
  slave's front end through one gate. Its assertion reaches only a
  two-flop synchronizer. The specification's limits give it no budget of
  its own, so the sign-off configuration adds one for it.
- The SRAMs have a typical view only and take a 10% derate, so timing
  through them is an estimate.
- The SDC sets no clock-path maximum transition, so the project has no
  clock-slew script of its own; sign-off measures the clock-pin slew at TT.

## Documents

- Mindanao-SCHED design plan (`doc/plan.rst`): units, wake-up loop,
  hazards, memories, clocking, timing budget, floorplan and power grid.
- Mindanao-SCHED interface (`doc/interface.rst`): what is seen at the
  ports and registers, complete enough to verify from.
- Design review (`doc/design_review.rst`): the review table with the test
  or run that covers each row.
- Ordering protocol models (`doc/protocol_model.rst`): the Rumur models of
  the ordering protocol.
- Integration notes (`doc/integration.rst`): what the chip must provide
  and can rely on.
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

Release 1.3:

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check and its self-test, the `hresetn` reach check and its self-test, and `signoff run --early` on the placed database |
| `make reset-reach`, `make reset-reach-selftest` | what an `hresetn` assertion reaches in the RTL synthesized to generic gates, with its synchronizers' second stages held at their released value (only a first stage may remain); the same on release 1.2's CSR (`tests/reset_reach/`), which must fail |
| `make bench`, `make coverage`, `make mutants` | the testbench, coverage and mutants through `signoff` |
| `make mutant-proofs` | the equivalence proofs of the surviving control mutants 91 and 97, and of the environment that 91's proof assumes (outside CI, about 13 minutes) |
| `make model` | the Rumur protocol models and their planted faults (outside CI) |
| `make signoff` | the release from a clean checkout: the base flow's synthesis, floorplan and placement, then the base's tree, routing, repair, Vt-swap and final stages in `base12.mk`, the 900 MHz round beside the final stage, then `signoff run --record` and the own checks on the base, the 850 MHz grade (the base's database) and the 900 MHz grade, one after another; fails if any fails |
| `make synth`, `make floorplan`, `make place` | the base flow's first stages; each reruns when the content of its inputs changes |
| `make -f base12.mk cts12`, `grt12`, `route12`, `repair12`, `swap12`, `final12` | the base's later stages in flow variant `base12`, from the placed database: the tree, global routing, detailed routing of at most 24 rounds on twelve threads (the other stages on six) with the reroute of any marker left and fill, the post-route repair, the Vt-swap stage and the final report and GDS; each reruns when the content of its inputs changes |
| `make -f base12.mk signoff-12`, `signoff-850-12`, `signoff-900-12`, `signoff-all-12` | one revision, or all three, built as needed, signed off (`SIGNOFF12_FLAGS=--record` to record) and checked by the own checks |
| `make -f base12.mk eco900-12`, `eco850-12`, `view-900-12` | the 900 MHz round on the base to GDS in variant `eco900_12`; the same round at 850 MHz (`eco850_12`, which swaps nothing and which `make signoff` does not run); the round's database in sign-off's view, one session per corner |
| `make -f base12.mk own-checks-12`, `own-checks-850-12`, `own-checks-900-12` | scan shift simulation, four-state reset simulation, SLVT share and utilization on one revision's database |
| `make -f base12.mk clock-power-base12-cts`, `clock-power-base12-grt`, `clock-power-base12 CLOCK_POWER_SIGNOFF=build/signoff/mindanao_sched_12` | the clock network by tree level (power at TT on the sign-off workload's activity, insertion and slew at SS, TT and FF, each SRAM's read-data setup and input hold) at the tree, at global routing and at sign-off |
| `make -f base12.mk clock-power-selftest` | the clock power script on two bad activity files, which it must refuse |
| `make handoff`, `make handoff-base`, `make handoff-850`, `make handoff-900` | the hand-off views of the three revisions, or of one, in `build/handoff/<revision>`: GDS, abstract LEF, Liberty models at SS and FF (one session a corner, without port driving cells or derates), netlists with and without physical cells, sign-off SPEF at SS, TT and FF, the SDC of both modes and the chain description; never starts the flow or sign-off, and fails on a missing input |
| `make handoff-check-selftest` | the Liberty read-back check on the base's models with slow and fast swapped, which must fail |
| `make timing-excerpts` | the timing excerpts of the three sign-off runs in `runs/timing_base13.rst`, `runs/timing_850_13.rst` and `runs/timing_900_13.rst` (`EXCERPT_RUN` names the run) |
| `make layout-pictures` | pictures of the base's and the 900 MHz grade's GDS (layers M2 to M9), of the base's cells by unit, and of the 900 MHz grade's cells with the round's swaps marked, in `build/pictures` |

Release 1.1's flow, kept in the tree. On this checkout each of these lays
out or reads the release 1.3 RTL in release 1.1's flow variants (`base`,
`eco850`, `eco900`) and build folders; release 1.1 itself is rebuilt by
`make signoff` on a checkout of f12b68b.

| Command | What it does |
|---|---|
| `make cts`, `make route`, `make repair`, `make swap`, `make final` | release 1.1's base stages after placement, in variant `base` |
| `make signoff-11` | release 1.1's base to GDS, its `signoff run --record` and own checks, then its 850 and 900 MHz rounds, each signed off and checked |
| `make eco850`, `make eco900` | release 1.1's 850 and 900 MHz rounds on variant `base`'s routed database, then fill, final report and GDS |
| `make histogram-850`, `make histogram-900` | the endpoints (and for 900 MHz the cells on up to 50 failing paths per endpoint) of variant `base`'s routed database that fail at 1.1765 or 1.1111 ns |
| `make eco900-selftest`, `make eco900-view` | the rounds' change count on variant `base` with one cell moved and then swapped, which it must count; the rounds' timing view of that database |
| `make own-checks`, `make own-checks-850`, `make own-checks-900` | the own checks on variants `base`, `eco850` and `eco900` |
| `make -f base12.mk clock-power-base`, `clock-power-base-cts`, `clock-power-base-grt` | the clock network by tree level of variant `base` at sign-off, tree and global routing |
| `make handoff-11` | the hand-off views of variants `base`, `eco850` and `eco900` with release 1.1's sign-off folders, in `build/handoff11/<revision>` |
| `make timing-excerpts-11`, `make layout-pictures-11` | the excerpts of release 1.1's sign-off folders under release 1.1's file names in `runs/`; pictures of variants `base`, `eco850` and `eco900` in `build/pictures11` |
| `make -f base12.mk timing-excerpts-12` | writes the excerpts of this checkout's sign-off folders (release 1.3's) under release 1.2's file and run names (`runs/timing_base12.rst` and its companions); release 1.2's own excerpts were written on its checkout and are committed |

`build/` may be a link to a scratch disk. CI runs `.ci/run`, which installs
its Debian packages and calls `make ci`.
