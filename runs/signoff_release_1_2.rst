Release 1.2 from a clean checkout (signoff_release_1_2)
=======================================================

What was run
------------

A clean clone of commit 22c8548, ``build`` linked to a new, empty folder,
laid out as CI lays out a checkout, and one call:

.. code-block:: text

   start Sat Dec 26 07:40:00 UTC 2026 commit 22c85485e97a9e605bd929e72f5d265bd1ea42ef
   make signoff
   make signoff rc=0 elapsed 9470 s end Sat Dec 26 10:17:50 UTC 2026

``make signoff`` built release 1.1's synthesis, floorplan and placement
(six threads), base 1.2's tree, global routing, detailed routing (twelve
threads), repair and Vt-swap stages (``base12.mk``), then base 1.2's final
stage, sign-off with ``--record`` and own checks beside the 900 MHz round
and its final stage, then sign-off with ``--record`` and the own checks of
the 850 MHz grade (base 1.2's database) and of the 900 MHz grade, one
after another. Besides it, only ``make handoff-base`` and ``make
handoff-850`` ran on this build folder while it ran, each after that
revision's sign-off had ended (they read the database and the sign-off
reports and write only ``build/handoff``); ``make handoff-900`` ran after
it.

A first release run, on commit c2de990, stopped after 58 minutes at the
stamp of base 1.2's repair stage, which read the sign-off sequential
Liberty copies before anything in a clean build had made them (``md5sum:
.../eco900_liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: No such file or
directory``). Commit 22c8548 names those copies as prerequisites of the
repair and swap stamps, and runs base 1.2's sign-off beside the 900 MHz
round. That first run's placed, tree and routed databases
(``3_place.odb``, ``4_cts.odb``, ``5_3_fillcell.odb``) had the MD5 of the
working build's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mindanao_sched_12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 72 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.8% of the standard cells (limit 35%, aim 30%)
   utilization: PASS within 49% to 56%

   SIGNOFF PASS mindanao_sched_850_12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 65 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.8% of the standard cells (limit 35%, aim 30%)

   SIGNOFF PASS mindanao_sched_900_12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 64 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.9% of the standard cells (limit 35%, aim 30%)

With ``--record`` sign-off writes each run's figures to ``runs/signoff.csv``
and does not compare them (``record`` is not applicable). The file as this
run wrote it, with 58 new rows for the three 1.2 configurations beside
release 1.1's, is committed with this record.

The 900 MHz round's own lines in this run are those of the working build's
(run record signoff_grades_12):

.. code-block:: text

   round1 before setup at SS: WNS -35.5 ps, TNS -898.6 ps, 72 failing
   round1: stopped, margin met; 68 cells swapped, 0 refused for hold
   round1 changes: 0 added, 0 removed, 68 resized, 0 moved
   round1 after setup at SS: WNS 5.4 ps, TNS 0.0 ps, 0 failing
   round1 after hold at FF: WNS 7.4 ps, TNS 0.0 ps, 0 failing
   round1 after: SLVT 8989 of 56699 standard cells, 15.85%

Reproduction
------------

Every database that the release run made has the MD5 of the working
build's, on which the figures of run records signoff_base12 and
signoff_grades_12 were measured:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 (both builds)
   * - ``base/3_place.odb``
     - ``c843a0ffece01f630f508cff0ee097b8``
   * - ``base12/4_cts.odb``
     - ``1ec343be270c502f9eb7c637c1b5615a``
   * - ``base12/5_3_fillcell.odb``
     - ``bf93792ed6eaa3b66a0d863e56d99c61``
   * - ``base12/5_route.odb``
     - ``106663951b15acedbd02352a41d34afb``
   * - ``base12/6_final.odb``
     - ``e1526b80945dc89ebf06ece6d6604449``
   * - ``eco900_12/6_final.odb``
     - ``98dc275493f606584d879ba69df6f2fd``

The GDS files (``base12/6_final.gds``, ``eco900_12/6_final.gds``) have the
same size as the working build's and differ in 1,440 bytes each, every one
of them inside a library or structure header record, whose date fields the
GDS writer fills with the time it ran; sign-off's ``gds/wires`` and
``gds/cells`` items compare each GDS with its database and pass in both
runs. ``base12/5_1_grt.odb`` differs from the working build's copy (the cause
was not traced); the routed databases from it on are equal.

So the figures of those records, the README's targets table and the 1.2
tables of doc/plan.rst and doc/integration.rst stand for release 1.2. The
timing excerpts ``runs/timing_base12.rst``, ``runs/timing_850_12.rst`` and
``runs/timing_900_12.rst`` are made from this run's sign-off reports
(``make -f base12.mk timing-excerpts-12`` on its build folder).

Hand-off
--------

``make handoff-base``, ``make handoff-850`` and ``make handoff-900`` ran on
the release run's build folder as each revision's sign-off ended (173,
159 and 145 s, two threads each). Each wrote its views and its read-back
check passed (``handoff-check: PASS the fast model is faster than the slow
one on both arcs``). The 24 LEF, netlist, Liberty, SDC and chain files of
the three revisions have the MD5 of those that ``make handoff`` wrote on
the working build. The views are not committed.
