Release 1.1 from a clean checkout (signoff_release_1_1)
========================================================

What was run
------------

A clean clone of commit ab632a3, ``build`` linked to a new, empty folder,
and one call:

.. code-block:: text

   start Fri Dec 25 18:11:11 UTC 2026 commit ab632a350ea099291c251219bd63673b7d5c559e
   make signoff
   make signoff rc=0 elapsed 12111 s end Fri Dec 25 21:33:02 UTC 2026

``make signoff`` built the 820 MHz base from the RTL to GDS (six threads,
twelve for detailed routing), ran ``signoff run`` on it with ``--record``
and the project's own checks, applied the 850 MHz round and the 900 MHz
round each to the routed base, and ran ``signoff run`` with ``--record`` and
the own checks on each of their databases. Nothing else ran on the build
folder during the run; ``make handoff`` ran on it afterwards. Commits after
ab632a3 add a self-test target, a picture option, documents and run
records; the flow, constraints and configurations are unchanged.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mindanao_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 59 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.4% of the standard cells (limit 35%, aim 30%)
   utilization: PASS within 49% to 56%

   SIGNOFF PASS mindanao_sched_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 73 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.4% of the standard cells (limit 35%, aim 30%)

   SIGNOFF PASS mindanao_sched_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 61 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.6% of the standard cells (limit 35%, aim 30%)

The lock check of each run read the five locked files (the limits, the
testbench and its three case files) unchanged. ``runs/signoff.csv`` as this
run wrote it (19 base figures and 20 for each grade) is byte for byte the
committed file; with ``--record`` sign-off writes the figures and does not
compare them (``N/A record ... written, not compared``).

The 900 MHz round's own lines in this run are those of run signoff_900:
``round1: stopped, margin met; 128 cells swapped, 0 refused for hold`` and
``round1 after setup at SS: WNS 5.1 ps``.

Reproduction
------------

Every database and netlist of the three revisions has the MD5 of the one
built before, in the build folder of run signoff_release_clean (release 1.0)
and, for the 900 MHz grade, of run signoff_900:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 (both runs)
   * - ``base/1_synth.odb``
     - ``2d8611345246cafef569e6d0f53f2b26``
   * - ``base/2_floorplan.odb``
     - ``d7a7c9ab0ee8c958f4f1d31b3a4d8e3d``
   * - ``base/3_place.odb``
     - ``c843a0ffece01f630f508cff0ee097b8``
   * - ``base/4_cts.odb``
     - ``7f9d9194f7aa375574ed75ee95326a69``
   * - ``base/5_3_fillcell.odb``
     - ``7fe07979eefe14cea8e3581417a66d4e``
   * - ``base/5_3_repair.odb`` and ``base/5_route.odb``
     - ``563b4acdee0e183803f12a14d4be1f75``
   * - ``base/6_final.odb``
     - ``73a66835b764fa4b1d005cd611c589fa``
   * - ``base/6_final.v``
     - ``35bb70a2e59e2f548f068c664185db97``
   * - ``eco850/5_1_round1.odb``
     - ``42f89c5398d224ce1f2a67edcaba0be0``
   * - ``eco850/6_final.odb``
     - ``993c11e37a414506f9f60cdaa6279181``
   * - ``eco850/6_final.v``
     - ``a87c5573678543ce4b44933e0c6a3cba``
   * - ``eco900/5_1_round1.odb``
     - ``394398a2313f1e48b909800f6f559b79``
   * - ``eco900/6_final.odb``
     - ``5d6d78c13bc0d47a3942f7d38f81ad10``
   * - ``eco900/6_final.v``
     - ``1a33dadd597b7f7e9013d1091f46dfe2``

The 900 MHz round's list of swaps (``5_1_round1.tsv``) is byte for byte the
same too. The GDS files differ in their header bytes (time of writing), as
in release 1.0. The sign-off reports of all three revisions carry the same
figures as the earlier runs' except ``rtl_simulation_s`` (a run time), and
the same check texts except folder paths and, for the base and the 850 MHz
grade, the lock check's count of locked files (one in release 1.0, five
now). So the figures of runs signoff_base_pass, signoff_850 and signoff_900
stand for this run.

Time by stage
-------------

From the time stamps of each stage's last database and report:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis (to ``1_synth.odb``)
     - 18:14:22
     - 3.2
   * - floorplan
     - 18:16:49
     - 2.5
   * - placement
     - 18:24:45
     - 7.9
   * - clock tree
     - 18:31:35
     - 6.8
   * - global route, detailed route (24 rounds) and ``route_clean.tcl``
     - 19:55:57
     - 84.4
   * - fill
     - 19:56:18
     - 0.4
   * - repair stage
     - 20:08:33
     - 12.3
   * - Vt-swap stage, final report and GDS
     - 20:16:48
     - 8.3
   * - base sign-off
     - 20:33:05
     - 16.3
   * - own checks, 850 MHz round, fill and GDS
     - 20:43:25
     - 10.3
   * - 850 MHz sign-off, own checks
     - 21:01:53
     - 18.5
   * - 900 MHz round, fill and GDS
     - 21:15:10
     - 13.3
   * - 900 MHz sign-off, own checks
     - 21:33:02
     - 17.9

Hand-off
--------

``make handoff`` on the release run's build folder (7 min 49 s, two
threads) wrote the views of the three revisions, and the read-back check
passed on each (``handoff-check: PASS the fast model is faster than the slow
one on both arcs``, three times). Against the views built before (base and
850 MHz from run signoff_release_clean, 900 MHz from run signoff_900): the
LEF, both netlists, the Liberty models at SS and FF, the SDCs and the chain
file are byte for byte the same in all three revisions; the SPEF files
differ only in their ``*DATE`` line; the GDS files differ in 1,440 to 1,452
bytes each, as the release 1.0 record found for the time stamps in GDS
headers; their shapes were not compared by XOR.

Conclusion
----------

- Release 1.1 reproduces from a clean checkout: one ``make signoff``,
  3 h 22 min, ends ``SIGNOFF PASS`` for ``mindanao_sched``,
  ``mindanao_sched_850`` and ``mindanao_sched_900`` with the own checks
  passing on all three.
- The base and the 850 MHz grade are byte for byte those of release 1.0;
  the 900 MHz grade is byte for byte that of run signoff_900.
