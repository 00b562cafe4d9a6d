900 MHz grade, round 1: Vt swaps on the released base (signoff_900)
=====================================================================

Question
--------

Can the released base, which misses 1.1111 ns at SS on 87 endpoints by up
to 52.4 ps (run record histogram_900), be brought to sign-off at 900 MHz by
threshold-voltage swaps alone, within the grade's rules (at most 5% of the
base's placed cells touched, SLVT at most 35%, hold met at SS, TT and FF in
both modes)?

What was run
------------

Commit bc879d5 (flow of 4699eb6, which built the base; the 900 MHz files are
new), in the build folder of run signoff_release_clean (so the base's
databases are those of that run, MD5-identical to signoff_base_pass's):

- ``make eco900``: the base's routed database (``5_route.odb``) copied to
  the ``eco900`` variant as ``5_0_base.odb``; round 1,
  ``eco/round1_900_vt.tcl``, on six threads (6 min 26 s, of which two
  extractions); then the flow's fill, final report and GDS (6 min 12 s).
- ``signoff run signoff/mindanao_sched_900.toml --out
  build/signoff/mindanao_sched_900 -j 8 --record`` (18 min 30 s), which
  wrote the grade's 20 rows of ``runs/signoff.csv`` (committed in ab632a3).
- ``make own-checks-900`` on the grade's final database (1 min 21 s).

The round
---------

The round loads the base through the rounds' shared session
(``eco/eco900.tcl``; run record timing_view_900): three corners, the
database's own extraction, the 900 MHz constraints sourced after it. Each
pass takes every endpoint below +5 ps at SS and swaps the slowest stage of
its worst path that can still go one Vt faster (R to L, L to SL); clock
gates, ties and every cell that a clock passes keep their Vt. A swap that
takes a cell's hold slack at any corner below the smaller of its old value
and +3 ps is undone. The round's own lines:

.. code-block:: text

   round1 before setup at SS: WNS -52.4 ps, TNS -1764.5 ps, 87 failing
   round1 before hold at FF: WNS 2.1 ps, TNS 0.0 ps, 0 failing
   round1 pass 1: 120 endpoints below 5.0 ps at SS, 89 swapped, 0 undone for hold, setup WNS at SS -19.4 ps, SLVT 15.53%
   round1 pass 2: 17 endpoints below 5.0 ps at SS, 17 swapped, 0 undone for hold, setup WNS at SS -13.8 ps, SLVT 15.55%
   round1 pass 3: 7 endpoints below 5.0 ps at SS, 7 swapped, 0 undone for hold, setup WNS at SS -13.6 ps, SLVT 15.56%
   ...
   round1 pass 20: 1 endpoints below 5.0 ps at SS, 1 swapped, 0 undone for hold, setup WNS at SS 5.1 ps, SLVT 15.57%
   round1: stopped, margin met; 128 cells swapped, 0 refused for hold
   round1 changes: 0 added, 0 removed, 128 resized, 0 moved
   round1 after setup at SS: WNS 5.1 ps, TNS 0.0 ps, 0 failing
   round1 after setup at TT: WNS 170.1 ps, TNS 0.0 ps, 0 failing
   round1 after setup at FF: WNS 242.2 ps, TNS 0.0 ps, 0 failing
   round1 after hold at SS: WNS 11.7 ps, TNS 0.0 ps, 0 failing
   round1 after hold at TT: WNS 8.2 ps, TNS 0.0 ps, 0 failing
   round1 after hold at FF: WNS 2.1 ps, TNS 0.0 ps, 0 failing
   round1 after: SLVT 9096 of 58420 standard cells, 15.57%

The 128 swaps: 51 RVT to LVT, 74 LVT to SLVT, 3 RVT to SLVT (two passes on
one cell). By kind: 62 buffers (29 ``BUFx2``, 11 ``BUFx6f``, 10 ``BUFx3``, 7
``BUFx5``, 3 ``BUFx24``, 2 ``BUFx10``), 24 ``OA211x2``, 10 ``OA33x2``, 9
``AND4x1``, 5 ``OA22x2`` and 18 other gates; no register. By unit: 93 in
the reorder, 18 in the context state, 13 in the ready queue, 3 in issue and
one top-level buffer. The list is the round's ``5_1_round1.tsv``.

A swap keeps the footprint, pins and wires, so no net was rerouted and the
router did not run in this round (nets rerouted: 0; router markers: none;
router time: none). The round checks that nothing but masters changed and
that each swap stays within its cell's base name. The count it checks with
(``eco_changes``) was seen to register a change on a bad input:
``make eco900-selftest`` moves one cell of the base by a site and then
swaps its master, in its own session, and the count reads ``moved 1`` and
then ``resized 1 moved 1``, which round 1 would stop on:

.. code-block:: text

   changes_selftest: unchanged: added 0 removed 0 resized 0 moved 0
   changes_selftest: u_admit/_4108_ moved by one site: added 0 removed 0 resized 0 moved 1
   changes_selftest: and swapped to INVx1_ASAP7_75t_L: added 0 removed 0 resized 1 moved 1
   changes_selftest: PASS the count saw the move and the swap

Sign-off's verdict
------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 180 s
   PASS  frozen       7 of 7 items passed, 205 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=93.159 period_ns=1.1111 setup_slack_ns=0.005118 hold_slack_ns=0.003879 ... eco_touched_pct=0.2191
   SIGNOFF PASS mindanao_sched_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on the grade's database:

.. code-block:: text

   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 72 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.6% of the standard cells (limit 35%, aim 30%)
   utilization: 56.8% of the core in standard cells and macros, taps and fill not counted

Before and after
----------------

"Before" is sign-off's timing of the base at 900 MHz (``--only slack``, run
record timing_view_900), "after" is run signoff_900. Slack in ps, failing
endpoints in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (base at 1.1111 ns)
     - After (round 1)
   * - setup, ``func``, SS
     - -52.4 (87)
     - +5.1 (0)
   * - setup, ``func``, TT
     - +172.6 (0)
     - +172.6 (0)
   * - setup, ``func``, FF
     - +243.4 (0)
     - +243.4 (0)
   * - hold, ``func``, SS / TT / FF
     - +11.7 / +8.2 / +3.9 (0)
     - +11.7 / +8.2 / +3.9 (0)
   * - setup, ``shift``, SS / TT / FF
     - +980.7 / +1060.2 / +1107.2 (0)
     - +980.7 / +1060.2 / +1107.2 (0)
   * - hold, ``shift``, SS / TT / FF
     - +11.7 / +8.2 / +5.0 (0)
     - +11.7 / +8.2 / +5.0 (0)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 128 (Vt swaps), 0: 0.22% of 58,420 (goal at most 5%)
   * - SLVT share
     - 15.4% (9,019 cells)
     - 15.6% (9,096 cells; limit 35%)
   * - nets rerouted
     - 
     - 0
   * - DRC and routing
     - clean (base, run signoff_base_pass)
     - clean: 0 violations, 0 opens, 0 shorts; 36,709 stock markers not judged
   * - power, workload at TT
     - 86.4 mW at 820 MHz (run signoff_base_pass); not measured at 900 MHz
     - 93.2 mW (SRAMs 74.1, clock network 7.4, leakage 1.75)
   * - static IR drop
     - 1.89% ``VSS`` at 820 MHz activity (run signoff_base_pass)
     - 2.03% (14.2 mV) ``VSS``, 1.56% (10.9 mV) ``VDD``; limit 3%
   * - port registers from the mean arrival, SS
     - 44.3
     - 44.3 (bar 55.6 at 900 MHz)
   * - register clock-pin slew, TT
     - 59.5
     - 59.5 (limit 60)

The worst setup path after the round is a clock-gate enable,
``u_admit/admit_queue[1]`` to ``u_reorder/g_link[148].u_link_gate`` (+5.1
ps); the worst hold path is unchanged, ``desc_data[125]`` into admission
slot 1 (+3.9 ps at FF). Both are in run record timing_900.

.. image:: signoff_900_swaps.png
   :alt: the grade's placed cells coloured by unit, the 128 swapped cells in black

The grade's placed cells coloured by unit, as in the README's picture of
the base, with the 128 swapped cells in black and drawn one micron larger
than they are (``make layout-pictures`` writes it with
``flow/scripts/unit_picture.py --mark`` from the round's list of swaps):
most lie in the reorder (orange), around the queue-head fill logic, the
rest in the ready queue (green) and the context state (blue).
``runs/signoff_900.png`` is the picture of the routing layers, which the
swaps do not change.

Conclusion
----------

- Vt swaps alone sign off the 900 MHz grade: 128 cells, 0.22% of the base's
  placed cells, no cell added, removed or moved, no wire changed, SLVT at
  15.6%. The rounds' own extraction read +5.1 ps at SS, as sign-off did.
- No sizing, buffering or clock-arrival round was needed, so the grade has
  one round; the incremental routing path of a sizing round was not used
  here.
- Margins are thin: +5.1 ps setup at SS (the round stops at its +5 ps
  margin) and the base's +3.9 ps hold at FF, which the round does not
  change.
- Not checked here: the hold view of the round differs from sign-off's by
  up to 1.8 ps at FF on port paths (run record timing_view_900); the round
  touched no port path.
