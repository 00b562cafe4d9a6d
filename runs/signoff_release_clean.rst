Release run from a clean checkout (signoff_release_clean)
=========================================================

What was run
------------

A clean clone of commit 4699eb6, ``build`` linked to a new, empty folder,
and one call:

.. code-block:: text

   start Fri Dec 25 08:45:32 UTC 2026 commit 4699eb672ff171d6556bec7087ac3727637d6442
   make signoff
   make signoff rc=0 elapsed 13020 s end Fri Dec 25 12:22:32 UTC 2026

``make signoff`` built the 820 MHz base from the RTL to GDS (six threads,
twelve for detailed routing), ran ``signoff run`` on it with ``--record``
and the project's own checks, applied the 850 MHz round
(``eco/round1_vt_swap.tcl``) to the routed base, and ran ``signoff run`` and
the own checks on that database. Nothing else ran on the build folder.
Commits after 4699eb6 change documents and run records only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mindanao_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 81 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.4% of the standard cells (limit 35%, aim 30%)
   utilization: PASS within 49% to 56%

   SIGNOFF PASS mindanao_sched_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 76 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.4% of the standard cells (limit 35%, aim 30%)

``runs/signoff.csv`` as this run wrote it (19 base and 20 grade figures) is
byte for byte the committed file, recorded before from signoff_base_pass
and signoff_850.

Time by stage
-------------

From the time stamps of each stage's last database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis (to ``1_synth.odb``)
     - 08:48:57
     - 3.4
   * - floorplan
     - 08:51:31
     - 2.6
   * - placement
     - 09:00:04
     - 8.6
   * - clock tree
     - 09:07:14
     - 7.2
   * - global route
     - 09:14:43
     - 7.5
   * - detailed route (24 rounds) and ``route_clean.tcl``
     - 10:53:25
     - 98.7
   * - fill
     - 10:53:59
     - 0.6
   * - repair stage
     - 11:09:58
     - 16.0
   * - Vt-swap stage, final report and GDS
     - 11:15:50
     - 5.9
   * - base sign-off
     - 11:47:16
     - 31.4
   * - own checks, 850 MHz round 1, its fill and final report
     - 11:54:35
     - 7.3
   * - 850 MHz sign-off and own checks
     - 12:22:32
     - 28.0

Same databases as the signed-off runs
-------------------------------------

MD5 of this run's databases against the build folder of signoff_base_pass
and signoff_850 (commit ecdd075):

.. code-block:: text

   this run     signed off   database
   2d8611345246 2d8611345246 base/1_synth.odb
   d7a7c9ab0ee8 d7a7c9ab0ee8 base/2_floorplan.odb
   c843a0ffece0 c843a0ffece0 base/3_place.odb
   7f9d9194f7aa 7f9d9194f7aa base/4_cts.odb
   2e94c8f518e9 2e94c8f518e9 base/5_1_grt.odb
   3d94f0b3e77c 3d94f0b3e77c base/5_2_route.odb
   7fe07979eefe 7fe07979eefe base/5_3_fillcell.odb
   563b4acdee0e 563b4acdee0e base/5_3_repair.odb
   563b4acdee0e 563b4acdee0e base/5_route.odb
   73a66835b764 73a66835b764 base/6_final.odb
   35bb70a2e59e 35bb70a2e59e base/6_final.v
   42f89c5398d2 42f89c5398d2 eco850/5_1_round1.odb
   993c11e37a41 993c11e37a41 eco850/6_final.odb

The detailed router's violation counts by round were the same in both
runs. Files that differ: the GDS files (their headers carry the time they
were written), the SPEF written by the repair stage (its ``*DATE`` line
only) and the synthesized netlist (its ``src`` attributes name the
checkout's path). The Vt-swap stage left the repaired database unchanged
in both runs (``5_route.odb`` equals ``5_3_repair.odb``).

Both sign-off reports (``report.json``) were compared leaf by leaf with
those of signoff_base_pass and signoff_850: 1,322 and 1,370 leaves, and
none differs but check times, folder paths and the input hashes of the
synthesized netlist and the GDS named above. Every figure in the README's
targets table therefore stands for this run as well. ``make
timing-excerpts`` on this run wrote ``runs/timing_850.rst`` unchanged and
``runs/timing_base.rst`` with only its title's run name changed (the
committed file was written with ``--run signoff_base_pass``).

Hand-off
--------

``make handoff`` then ran on this build folder (341 s) and wrote the views
of both revisions; both read-back checks passed:

.. code-block:: text

   handoff-check: core_clk to issue_valid (rise) fast/slow 0.614                 (base)
   handoff-check: core_clk to issue_valid (fall) fast/slow 0.612                 (base)
   handoff-check: PASS the fast model is faster than the slow one on both arcs   (base)
   handoff-check: PASS the fast model is faster than the slow one on both arcs   (850)
   handoff rc=0 elapsed 341 s

Against the views built from signoff_base_pass and signoff_850 (run record
handoff_views), for each revision: LEF, both netlists, the Liberty models at
SS and FF, the SDCs and the chain file are byte for byte the same; the
SPEF files differ in their ``*DATE`` line only; the GDS files differ in
bytes (the header carries the write time); their shapes were not compared
by XOR, but the layout pictures below, drawn from their routing layers
(M2 and up), are the same.

Pictures
--------

``make layout-pictures`` on this run's GDS drew PNG files byte for byte
equal to ``signoff_base_pass.png`` and ``signoff_850.png`` (MD5
c1d46c2b57f2 and 018c2d6f4f75), so those pictures are this run's as well.

.. image:: signoff_base_pass.png

What this run does not show
---------------------------

- The runs were on one machine with the same tool installation; another
  installation was not tried.
- Only the thread counts of the Makefile were used (six, twelve for
  detailed routing); at other counts the router may take other paths.
