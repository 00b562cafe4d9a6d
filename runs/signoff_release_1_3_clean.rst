Release 1.3 from a clean checkout (signoff_release_1_3_clean)
=============================================================

What was run
------------

A clean clone of commit 9f02156 (the README of release 1.3), ``build``
linked to a new, empty folder, the locked files in place for sign-off's
``lock`` check, and one call:

.. code-block:: text

   start Sat Dec 26 23:04:26 UTC 2026 commit 9f021566c5273cb8033d44570a0a75056e93e97f
   make signoff
   make signoff rc=0 elapsed 14,084 s end Sun Dec 27 02:59:10 UTC 2026, peak 29.1 GB

``make signoff`` built the base flow's synthesis, floorplan and placement
(six threads), the tree, global routing, detailed routing (twelve
threads), repair and Vt-swap stages of ``base12.mk``, then the base's final
stage, sign-off with ``--record`` and own checks beside the 900 MHz round
and its final stage, then sign-off with ``--record`` and the own checks of
the 850 MHz grade (the base's database) and of the 900 MHz grade, one after
another. Beside it on the same machine ran CI on another clone (01:50 to
02:13), and on this build folder ``make handoff-base`` after the base's
sign-off had ended and ``make handoff-850 handoff-900`` after the grades'
sign-off runs had ended; the hand-off reads the databases and sign-off
reports and writes only ``build/handoff``.

Run signoff_release_1_3 made the release's figures on a build whose stages
up to detailed routing ran at commit a078496 and were kept for 28a4eba.
This run makes every stage from an empty folder at one commit, whose
RTL, flow, constraints and configurations are those of 28a4eba.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mindanao_sched_12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1255 shift cycles at 10 ns, 108 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 16.1% of the standard cells (limit 35%, aim 30%)
   utilization: PASS within 49% to 56%

   SIGNOFF PASS mindanao_sched_850_12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1255 shift cycles at 10 ns, 116 s
   xcheck: PASS (as above)
   slvt_share: PASS SLVT is 16.1% of the standard cells (limit 35%, aim 30%)

   SIGNOFF PASS mindanao_sched_900_12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1255 shift cycles at 10 ns, 125 s
   xcheck: PASS (as above)
   slvt_share: PASS SLVT is 16.2% of the standard cells (limit 35%, aim 30%)

The base's ``lock`` check ran and passed (run signoff_release_1_3's
recorded run had no locked files in place and counted 27). With ``--record`` sign-off writes each run's figures to
``runs/signoff.csv`` and does not compare them; the file it wrote equals
the committed one.

The 900 MHz round's lines equal those of run signoff_release_1_3:

.. code-block:: text

   round1 before setup at SS: WNS -33.6 ps, TNS -648.5 ps, 56 failing
   round1 before hold at FF: WNS 8.0 ps, TNS 0.0 ps, 0 failing
   round1: stopped, margin met; 96 cells swapped, 0 refused for hold
   round1 changes: 0 added, 0 removed, 96 resized, 0 moved

Reproduction
------------

Every database of this run has the MD5 of run signoff_release_1_3's:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 (both runs)
   * - ``base/3_place.odb``
     - ``4bca898e2f76c306c0f62a7fe5eebf5f``
   * - ``base12/4_cts.odb``
     - ``1714e90873adf9ab7ea86a7b4182b434``
   * - ``base12/5_1_grt.odb``
     - ``95cabdeb0373043872406f7b52cb69b6``
   * - ``base12/5_3_fillcell.odb``
     - ``2c7652d17de0463cfcba13c97583626e``
   * - ``base12/5_3_repair.odb``, ``base12/5_route.odb``
     - ``37de34f6d66adb1b5c7507477f6df09e``
   * - ``base12/6_final.odb``
     - ``eb2df830f17ef6d6b6047e5eef2f5360``
   * - ``eco900_12/6_final.odb``
     - ``f292a3b6769ec00f674d5c159cb6b4ec``
   * - ``base12/scan_chains.txt``
     - ``41497b934ca5047b190dec0cf4976008``

The two GDS files have the same size and record count as run
signoff_release_1_3's; parsed record by record, only BGNLIB and BGNSTR
records differ (230 and 231 of about 11.5 million), whose date fields the
writer fills with the time it ran. Synthesis's netlist differs only in its
``src`` attributes, which hold the checkout's path. Sign-off's reports of
both runs were compared item by item: apart from those input hashes,
folder paths in item texts, the bench's run time and the lock check, every
item and figure is equal in all three revisions.

So the figures of run signoff_release_1_3, its timing excerpts
(``runs/timing_base13.rst``, ``runs/timing_850_13.rst``,
``runs/timing_900_13.rst``) and the README's targets table stand for this
run.

Hand-off
--------

``make handoff-base`` (263 s) and ``make handoff-850 handoff-900``
(529 s), two threads each, wrote all three revisions' views, and the
read-back check passed on each (``handoff-check: PASS the fast model is
faster than the slow one on both arcs``). The 24 LEF, netlist, Liberty,
SDC and chain files equal those of run signoff_release_1_3's hand-off;
the GDS and SPEF copies differ only in their date fields. The views are
not committed.

Pictures
--------

``make layout-pictures`` on this build wrote the base's cells by unit
(``runs/signoff_release_1_3_units.png``) and the 900 MHz grade's cells with
the round's 96 swaps in black (``runs/signoff_release_1_3_900_swaps.png``),
both generated by ``flow/scripts/unit_picture.py``. The swaps sit in the
context state at the north-west, in admission beside the first index-table
SRAM, and across the reorder.

.. image:: signoff_release_1_3_900_swaps.png

Not checked
-----------

The mutant proofs (``make mutant-proofs``) are not part of ``make
signoff`` and were not run again; the RTL is that of their last run.
