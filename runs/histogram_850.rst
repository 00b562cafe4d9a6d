Setup misses of the routed base at 850 MHz
==========================================

The 850 MHz grade is to be made by timing ECO rounds on the routed 820 MHz
base, and those rounds may touch at most 5% of the base's instances. Before
writing them we timed the base as it stands against the 850 MHz functional
constraints, to see how many endpoints fail, by how much, where, and how
many cells lie on the failing paths.

The layout is the first pass: the first_route database, built from the
flow files of commit 60ab79c, whose sign-off run is signoff_first_pass.
``eco/histogram.tcl`` reads that run's extracted parasitics at SS and the
same Liberty files as its timing session (sign-off's own copies of the
sequential libraries, which time the registers behind the clock gates),
then ``constraints/mindanao_sched_func_850.sdc``, with clocks propagated and
on-chip variation on. It was run on two threads, in about 90 seconds:

.. code-block:: text

   make histogram-850 ECO_DIR=build_c850/eco \
     ECO_BASE_ODB=/var/cache/mindanao_build_h1/flow/results/asap7/mindanao_sched/base/6_final.odb \
     ECO_SIGNOFF=/var/cache/mindanao_build_h1/signoff/mindanao_sched

The 850 MHz constraints pass sign-off's early checks (sdc, constrained,
exceptions) on the base's placed database, run as ``signoff run
signoff/mindanao_sched_850.toml --early`` on ``3_place.odb``.

The same script with the 820 MHz constraints (``ECO_SDC``) finds one failing
endpoint at -3.3 ps, u_reorder ``g_queue[7].stored_list_head[4]``, which is
what signoff_first_pass reports for setup in ``func`` at SS.

Results
-------

.. code-block:: text

   histogram: core_clk period 1176.5 ps, bins of 5.0 ps
   failing endpoints 76, WNS -46.3 ps, TNS -1274.5 ps
   instances 60746 (standard cells 60734, macros 12), taps and fill 82890 not counted
   standard cells by Vt: R 33481, L 18271, SL 8982; SLVT share 14.8%
   cells on failing paths as a share of the instances 0.45% (272 of 60746)

.. list-table:: Failing endpoints by slack
   :header-rows: 1

   * - Slack (ps)
     - u_reorder
     - u_index_table
     - All
   * - -50 to -45
     - 1
     - 0
     - 1
   * - -45 to -40
     - 0
     - 0
     - 0
   * - -40 to -35
     - 3
     - 0
     - 3
   * - -35 to -30
     - 7
     - 0
     - 7
   * - -30 to -25
     - 9
     - 0
     - 9
   * - -25 to -20
     - 9
     - 0
     - 9
   * - -20 to -15
     - 9
     - 0
     - 9
   * - -15 to -10
     - 11
     - 0
     - 11
   * - -10 to -5
     - 13
     - 0
     - 13
   * - -5 to 0
     - 13
     - 1
     - 14
   * - Total
     - 75
     - 1
     - 76
   * - TNS (ps)
     - -1270.7
     - -3.7
     - -1274.5

Every failing endpoint is a setup check in the ``core_clk`` path group. No
recovery, clock-gating or port path fails, and nothing on ``hclk`` or in
the crossing bounds does. No endpoint in any other unit fails.

The 75 misses in the reorder unit start at three flops: ``fill_queue[1]``
(55 endpoints), ``fill_queue[14]`` (14) and ``fill_queue[13]`` (6). The
worst twenty, which the report lists, all end on ``stored_list_head`` bits
of the reorder queues. The worst is the path that already missed by 3.3 ps
at 820 MHz, and it now misses by the full 43 ps of the shorter period. The one other miss is the read address
``raddr_in[0]`` of way 3 of the index table's SRAM, from admission's
``state_lookup_set[0]``, at -3.7 ps. That path goes through a macro with a
typical view only and a 10% derate, so its slack is an estimate.

.. list-table:: Distinct cells on the failing paths
   :header-rows: 1

   * - Unit
     - Cells
   * - u_reorder
     - 247
   * - u_admit
     - 12
   * - u_context_state
     - 8
   * - u_index_table (one of them the SRAM)
     - 4
   * - flow buffer outside a unit
     - 1
   * - Total
     - 272

By Vt the 271 standard cells are 25 RVT, 119 LVT and 127 SLVT. The SLVT
share of the block is 14.8%, well under the 35% limit, so the 144 RVT and
LVT cells on these paths can all be swapped without coming near it.

If every one of the 272 cells changed, the round would touch 0.45% of the
block's 60,746 instances, against a budget of 5% (3,036 of the 60,734
placed standard cells that the sign-off goal counts). The misses are
concentrated in one queue-fill cone, so the 850 MHz ECO is expected to fit
its budget by a wide margin. Whether resizing and Vt swaps alone recover
46 ps on the reorder path was not tried.

What this does not cover
------------------------

- Only setup in ``func`` at SS was timed. Hold does not depend on the
  period and stands as in signoff_first_pass (-8.5 ps at FF). TT, FF and
  ``shift`` were not timed at 850 MHz.
- Cells are counted on each failing endpoint's worst path only, from the
  launching register (or input port) to the endpoint. Other failing paths
  into the same endpoint, and the clock tree, are not counted, so a round
  may need to touch more cells than 272.
- The SPEF comes from sign-off's extraction of this database, whose names
  sign-off writes with plain slashes. The script renames the tree's
  escaped names the same way in its own session, and ``make histogram-850``
  fails if the timer reports a net or pin of the SPEF that it cannot find.
  With the flow's own SPEF (escaped names) the target failed as it should.
- No 850 MHz database exists yet, so the whole ``signoff run`` of the
  850 MHz configuration has not been made.

The signed-off base (signoff_base_pass)
---------------------------------------

The same target on the rebuilt base before it was frozen: the database and
sign-off run of signoff_base_pass (commit ecdd075), two threads:

.. code-block:: text

   make histogram-850      (in that run's checkout)
   histogram: core_clk period 1176.5 ps, bins of 5.0 ps
   failing endpoints 0, WNS 0.0 ps, TNS 0.0 ps
   instances 58432 (standard cells 58420, macros 12), taps and fill 105382 not counted
   standard cells by Vt: R 30102, L 19299, SL 9019; SLVT share 15.4%
   cells on failing paths as a share of the instances 0.00% (0 of 58432)

No endpoint of the frozen base fails setup in ``func`` at SS at 1.1765 ns
(the script prints 0.0 for the worst slack when nothing fails; the base's
worst at 1.2195 ns is +56.0 ps, so about +13 ps is left at 1.1765 ns, and
the flow's own extraction read +13.0 ps). The causes were the corrected
estimates, the Vt-swap stage and the post-route repair (run records
rc_correlation, vt_swap_stage, base_pad_signoff). So the plan of rounds is:
round 1 alone, Vt swaps for any setup endpoint under the 10 ps margin and
slower Vt for hold at the grade's constraints; no sizing, buffering or
moves. The SLVT share stays at 15.4%, far under the 35% cap, and no base
margin had to be raised by SLVT.
