The 850 and 900 MHz grades on base 1.2 (signoff_850_12, signoff_900_12)
=======================================================================

Question
--------

Are the 850 and 900 MHz grades made again on base revision 1.2 (run record
signoff_base12) under their rules, and what do the 1.2 tree's shorter
insertion and its setup margin buy them?

What was run
------------

On the working build folder, from base 1.2's routed database
(``base12/5_route.odb``, the one its final stage reads), with the flow of
commit c2de990 (``flow12/grades.mk``):

* ``make -f base12.mk eco850-12`` and ``eco900-12``: round 1 of each grade,
  the 900 MHz round script of release 1.1 (``eco/round1_900_vt.tcl``: Vt
  swaps only, timed as sign-off times, the grade's constraints sourced
  after the database's own extraction) with the grade's constraints and a
  hold floor of 5 ps (the smaller of a cell's old hold slack and 5 ps),
  then the final report and GDS in flow variants ``eco850_12`` and
  ``eco900_12``.
* ``signoff run signoff/mindanao_sched_900_12.toml`` whole (``[frozen]``
  start base 1.2's final database, the keeps, layers and goals of release
  1.1's grade) and the own checks on the grade's database.
* ``signoff run signoff/mindanao_sched_850_12.toml`` whole, first with
  ``[frozen]`` on the round's database, then (commit c2de990) on base 1.2's
  own database without ``[frozen]`` (below), and the own checks.

None of these runs had ``--record``; the release 1.2 run (run record
signoff_release_1_2) repeated them from a clean checkout with it and
ended ``SIGNOFF PASS`` for both grades on databases with the same MD5.

850 MHz
-------

The round found nothing to do:

.. code-block:: text

   round1 before setup at SS: WNS 29.9 ps, TNS 0.0 ps, 0 failing
   round1 before hold at FF: WNS 7.4 ps, TNS 0.0 ps, 0 failing
   round1: stopped, margin met; 0 cells swapped, 0 refused for hold
   round1 changes: 0 added, 0 removed, 0 resized, 0 moved

Base 1.2 meets 1.1765 ns by +29.9 ps at SS (release 1.1's base missed it by
up to 46.3 ps on 76 endpoints, run record histogram_850), so the grade's
database is base 1.2's, byte for byte. Sign-off of it with the grade's
first configuration:

.. code-block:: text

   frozen: error run: frozen.start is the final layout itself
   goals: error eco_touched_pct: this run measured no figure cells_added; ...
   SIGNOFF FAIL mindanao_sched_850_12 (not signed off): 27 passed; failed: frozen, goals, record

Sign-off refuses a ``[frozen]`` start that is the final layout itself, and
without the frozen comparison there are no change counts for the
touched-cells goal. With no ECO there is nothing for either to judge, so
the grade's configuration now names base 1.2's own database and has
neither (commit c2de990; the period goal of 1.1765 ns stays). The issue
of this job asked for the same ``[frozen]`` table and goals as release
1.1's grade; that is the one departure, and it is listed as such in the
README. Sign-off of base 1.2's database at 850 MHz:

.. code-block:: text

   SIGNOFF FAIL mindanao_sched_850_12 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 65 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.8% of the standard cells (limit 35%, aim 30%)

``record`` fails for want of a row, which the release run's ``--record``
writes.

900 MHz
-------

.. code-block:: text

   round1 before setup at SS: WNS -35.5 ps, TNS -898.6 ps, 72 failing
   round1 before hold at FF: WNS 7.4 ps, TNS 0.0 ps, 0 failing
   round1 pass 1: 82 endpoints below 5.0 ps at SS, 57 swapped, 0 undone for hold, setup WNS at SS -5.3 ps, SLVT 15.85%
   ...
   round1 pass 10: 1 endpoints below 5.0 ps at SS, 1 swapped, 0 undone for hold, setup WNS at SS 5.4 ps, SLVT 15.85%
   round1: stopped, margin met; 68 cells swapped, 0 refused for hold
   round1 changes: 0 added, 0 removed, 68 resized, 0 moved
   SIGNOFF FAIL mindanao_sched_900_12 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 69 s
   slvt_share: PASS SLVT is 15.9% of the standard cells (limit 35%, aim 30%)

At 1.1111 ns base 1.2 fails 72 endpoints by up to 35.5 ps at SS, where
release 1.1's routed base failed 87 by up to 52.4 ps (run record
histogram_900). The round swapped 68 cells (43 LVT to SLVT, 25 RVT to
LVT; 56 in the reorder, 11 in the context state, one in the index table;
34 of them buffers), 0.12% of the base's placed cells against release
1.1's 128 (0.22%). No swap was undone for hold. ``frozen`` passes (ports,
logic, pins, pin order, outline, M8 and M9 unchanged) and the goal reads
0.120% touched. The picture ``signoff_900_12_swaps.png``
(``flow/scripts/unit_picture.py --mark``) shows the swapped cells in black
over the unit colouring.

Figures
-------

Sign-off's figures, release 1.1's grades (runs signoff_850 and
signoff_900) beside those on base 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, 1.1
     - 850 MHz, 1.2
     - 900 MHz, 1.1
     - 900 MHz, 1.2
   * - cells touched by the round
     - 55 (0.09%)
     - 0
     - 128 (0.22%)
     - 68 (0.12%)
   * - setup, ``func`` SS / TT / FF (ps)
     - +13.0 / +205.3 / +276.1
     - +29.9 / +199.3 / +267.0
     - +5.1 / +172.6 / +243.4
     - +5.4 / +166.6 / +234.3
   * - hold, ``func`` SS / TT / FF (ps)
     - +11.7 / +8.2 / +5.0
     - +8.5 / +11.4 / +7.4
     - +11.7 / +8.2 / +3.9
     - +8.5 / +11.4 / +7.4
   * - hold, ``shift`` FF (ps)
     - +5.0
     - +7.4
     - +5.0
     - +7.4
   * - port registers from the mean, SS (bar)
     - 44.3 ps (58.8)
     - 50.2 ps (58.8)
     - 44.3 ps (55.6)
     - 50.2 ps (55.6)
   * - register clock-pin slew, TT
     - 59.5 ps
     - 46.5 ps
     - 59.5 ps
     - 46.5 ps
   * - power, workload at TT
     - 89.0 mW
     - 86.4 mW
     - 93.2 mW
     - 90.5 mW
   * - of it the clock network
     - 7.0 mW
     - 4.7 mW
     - 7.4 mW
     - 5.0 mW
   * - static IR drop, ``VSS`` / ``VDD``
     - 1.94% / 1.49%
     - 1.94% / 1.46%
     - 2.03% / 1.56%
     - 2.03% / 1.52%
   * - SLVT share (own check)
     - 15.4%
     - 15.8%
     - 15.6%
     - 15.9%

The 1.1 figures are read from the 1.1 grades' sign-off reports kept in
the working build folder. The 1.2 grades
have the base's hold, spread (152.4 ps) and slews, since the 900 MHz round
keeps every clock cell and the 850 MHz grade is the base.

Open
----

* The 900 MHz grade's setup margin is the round's +5 ps, as in 1.1.
* The 850 MHz grade has no ``[frozen]`` check or touched-cells goal (above).
