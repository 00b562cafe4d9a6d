Threshold-voltage swap on the routed block
==========================================

The first whole sign-off (signoff_first_pass) left setup 3.3 ps short at SS
on one endpoint, ``u_reorder/g_queue[7].stored_list_head[4]$_DFFE_PP_/D``
fed from ``u_reorder/fill_queue[14]``. The ECO trials (eco_first_trial)
showed that any edit which moves or adds a cell costs a detailed route that
we could not finish. A swap to a faster threshold voltage of the same cell
needs none. ``flow/scripts/vt_swap.tcl`` is a stage that runs on
``5_route.odb``, changes only the masters' Vt (R to L, L to SL) and writes
``5_4_swap.odb`` with its SDC. On the first_route layout it closed setup
with six swaps and left hold as it was.

The three flavours are alike
----------------------------

In the kit's R, L and SL standard-cell LEFs every one of the 212 macros
exists in all three flavours. Compared macro by macro (name without the Vt
suffix), they have the same class, size, site and symmetry, the same 1,326
pins with the same direction and use, and the same 2,900 pin rectangles on
the same layers and coordinates. The 2,797 obstruction rectangles match too,
except that the implant layers are named after the flavour (``RVTN``,
``LVTN``, ``SLVTN`` and the P twins). A plain diff of the R and SL files,
with the suffix taken out, shows only those implant layer lines.

The stage repeats the check on the masters as the flow loaded them, without
obstructions, and stops if any pair differs::

   vt swap: 424 R to L or SL master pairs, 2652 pins and 5800 pin shapes compared, 0 differ

In a scratch session the same comparison told ``NAND2x1`` from ``NAND2x2``,
``BUFx2`` from ``BUFx3`` and ``AND2x2`` from ``AND2x4``. A swap therefore
keeps every pin where it was, and no wire, via or guide has to change.

Timing read by the stage
------------------------

The stage loads ``5_route.odb`` and ``5_route.sdc`` like the flow's own
stages, has the block extracted with the platform's rules, and reads the
one SPEF at both corners. Setup is taken at the slow corner and hold at the
fast one. The flow SDC times the functional and shift modes together, so
its hold figures are compared with sign-off's shift mode, which has the
most failing endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (signoff_first_pass)
     - Stage, before any swap
   * - setup WNS, SS or slow
     - -3.3 ps
     - -3.3 ps
   * - setup TNS, failing endpoints
     - -3.3 ps, 1
     - -3.3 ps, 1
   * - hold WNS, FF or fast
     - -8.5 ps
     - -8.5 ps
   * - hold TNS, failing endpoints
     - -37.1 ps, 25 (func); -46.2 ps, 27 (shift)
     - -47.5 ps, 27

Setup and hold WNS agree exactly with sign-off, so the stage steers by the
same timing. The hold TNS is 1.3 ps apart, probably because the flow SDC
merges both modes. We did not trace it endpoint by endpoint.

Extraction in a process of its own
----------------------------------

The first version extracted inside the stage, as ``flow/scripts/eco.tcl``
does. Its database came out 45 MB larger (the RC network), and with that
removed it was still not the routed one: a DEF written after
``extract_parasitics`` in the same session has 611 ``RECT`` patches where
the routed block has 125,315, and 171,000 ``NEW`` wire segments where it
has 1,600,000. Extraction rewrites every wire in memory, and
``write_db`` then saves the rewritten wires. The stage now extracts in a
child ``openroad`` process that reads the database, extracts and writes the
SPEF, so the session that swaps never touches a wire. The child's SPEF of
``5_route.odb`` equals the one extracted in-session, line for line except
the date.

We did not check what the rewritten wires do to detailed routing. The ECO
trials, which extracted in-session and then routed, started from over a
million violations, so this is worth checking there first.

repair_timing with Vt swaps only
--------------------------------

This OpenROAD accepts nine move keywords in ``repair_timing -sequence``:
``swap``, ``buffer``, ``clone``, ``split``, ``unbuffer``, ``sizeup``,
``sizedown``, ``sizeup_match`` and ``vt_swap``. An unknown keyword
(``crit_vt_swap``, for example) aborts the whole program with an uncaught
``Invalid move type``, not with a Tcl error that a script could catch.

On this database ``repair_timing -setup -sequence vt_swap`` crashed at its
first move (signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
``dbInst::swapMaster``) because the global router has no state in a fresh
session. After ``global_route -start_incremental`` (4 s) it ran, with
``-match_cell_footprint`` and every ``-skip_*`` option:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   u_reorder/_23578_ OA22x2_ASAP7_75t_R -> OA22x2_ASAP7_75t_SL
   u_reorder/place7096 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL

It added and moved no instance and changed only the Vt, reaching +14.8 ps.
But it goes from R straight to SL, it does not look at hold, and it needs
the global router's incremental state, which the stage would then have to
close. The stage uses its own loop instead.

The stage's loop
----------------

Each round takes every endpoint whose setup slack at the slow corner is
below the margin (``VT_SWAP_SETUP_MARGIN``, 10 ps), walks its worst path,
and swaps the slowest cell on it (``VT_SWAP_CELLS_PER_PATH``, 1) to the
next faster Vt, unless the SLVT share would pass ``VT_SWAP_SLVT_LIMIT``
(30% by default). Registers, clock gates, tie cells and cells on the clock
network keep their Vt, and so do cells whose faster twin is in
``DONT_USE_CELLS``. After the round, every swapped cell's worst hold slack
over the instance's pins (both loaded corners) must stay at or above the
smaller of its old value and ``HOLD_SLACK_MARGIN`` (5 ps). A swap that
fails is undone and not offered again. The loop ends when no endpoint is
below the margin, when no swap is left, or after 40 rounds. A swap that
gains little or nothing is kept, so near the end of a long run the count
grows faster than the slack.

At the end the stage compares every instance with the routed database: the
same instances and nets, no change of location, orientation or placement
status, and masters that differ only in the Vt suffix, with the same
footprint. Anything else stops the stage before it writes. With a scratch
wrapper that shifted each swapped cell by one site, it stopped as it
should::

   vt swap: 6 instances swapped, 0 added, 6 moved, 0 changed footprint, 0 nets added
   Error: fault_move.tcl, 9 vt swap: the database changed beyond Vt swaps

The swaps are listed in ``reports/asap7/mindanao_sched/swap/5_4_swap.tsv``.
The figures after are timed on a new extraction of the written database.

Result at 820 MHz
-----------------

One round of six swaps met the margin:

.. code-block:: text

   vt swap before timing: setup at slow WNS -3.3 ps, TNS -3.3 ps, 1 failing; hold at fast WNS -8.5 ps, TNS -47.5 ps, 27 failing
   vt swap round 1: 6 endpoints below 10.0 ps, 6 swapped, 0 undone for hold, setup WNS at slow 14.8 ps, SLVT 14.8%
   vt swap: stopped, margin met
   vt swap: 6 instances swapped, 0 added, 0 moved, 0 changed footprint, 0 nets added
   vt swap after timing: setup at slow WNS 14.8 ps, TNS 0.0 ps, 0 failing; hold at fast WNS -8.5 ps, TNS -47.5 ps, 27 failing

.. list-table::
   :header-rows: 1

   * - Instance
     - From
     - To
   * - ``u_reorder/_23578_``
     - OA22x2 R
     - OA22x2 L
   * - ``u_reorder/_23714_``
     - AND4x1 R
     - AND4x1 L
   * - ``u_reorder/_22922_``
     - OA33x2 R
     - OA33x2 L
   * - ``u_reorder/_24693_``
     - OA33x2 L
     - OA33x2 SL
   * - ``u_reorder/place7096``
     - BUFx2 L
     - BUFx2 SL
   * - ``u_reorder/place7542``
     - BUFx5 L
     - BUFx5 SL

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at slow
     - -3.3 ps
     - +14.8 ps
   * - setup TNS at slow, failing endpoints
     - -3.3 ps, 1
     - 0, 0
   * - hold WNS at fast
     - -8.5 ps
     - -8.5 ps
   * - hold TNS at fast, failing endpoints
     - -47.5 ps, 27
     - -47.5 ps, 27
   * - SLVT share (of 60,734 cells)
     - 14.8% (8,982)
     - 14.8% (8,985)

``5_4_swap.odb`` has the same size as ``5_route.odb`` and differs from it
in 58 bytes. The DEFs of the two differ in exactly six lines, the
components above, and the SPEFs of the two extractions differ, apart from
the date, only in the cell names of the 28 pins of those six cells. No
wire, placement, resistance or capacitance changed.

Taking the three slowest cells of each path instead met the margin with 16
swaps and reached +24.9 ps. One cell a path is the default because it swaps
fewer cells for the same margin.

850 MHz trial
-------------

To see how far swaps alone go, the stage ran on the same database with a
scratch copy of the functional constraints at ``core_period`` and
``crossing_bound`` of 1176.5 ps, read through the flow SDC with
``::clock_tree_built`` set, and an SLVT cap of 35%. The port delays follow
because they are fractions of the period. The same construction at 1219.5
ps gave setup -3.3 ps on one endpoint and hold -8.5 ps on 27 (TNS -49.1 ps
against -47.5 ps from ``5_route.sdc``), so it reads the routed block as the
flow's SDC does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, 10 ps margin
     - After, 50 ps margin
   * - setup WNS at slow
     - -46.3 ps
     - +10.2 ps
     - +50.3 ps
   * - setup TNS at slow
     - -1,274.5 ps
     - 0
     - 0
   * - failing setup endpoints
     - 76
     - 0
     - 0
   * - hold WNS, TNS, failing endpoints at fast
     - -8.5 ps, -49.1 ps, 27
     - -8.5 ps, -49.1 ps, 27
     - -8.5 ps, -49.1 ps, 27
   * - swaps
     -
     - 57 (15 R to L, 42 L to SL)
     - 248 (120 R to L, 122 L to SL, 6 R to SL)
   * - rounds, swaps undone for hold
     -
     - 2, 0
     - 35, 1
   * - SLVT share
     - 14.8%
     - 14.9% (9,024)
     - 15.0% (9,110)

At the 10 ps margin, 50 of the 57 swaps are in the reorder buffer. The
50 ps run was made with the stage's first version, which extracted
in-session; its SPEF is the same, so its timing stands, but its database
was not kept. From round 11 on a single endpoint was left, and each swap
gained it at most 2.7 ps, mostly under 1 ps. Vt swaps alone close 850 MHz
on this layout with a wide margin and the SLVT share far below either cap.

How to run
----------

The stage runs from the flow on a work folder that holds the floorplan
folder and the routed ``5_route.odb`` and ``5_route.sdc`` under
``results/asap7/mindanao_sched/swap``::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=$WORK FLOW_VARIANT=swap NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
     run RUN_SCRIPT=flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_swap

For the 850 MHz trial, ``VT_SWAP_SDC`` names an SDC in the results folder
that sets ``::clock_tree_built`` to 1, points ``MINDANAO_FUNC_SDC`` at the
scratch copy and sources ``flow/mindanao_sched_flow.sdc``, with
``VT_SWAP_SLVT_LIMIT=35`` (and ``VT_SWAP_SETUP_MARGIN=50`` for the wider
run). A run took four and a half minutes on two threads, most of it in the
two extractions, and the 50 ps run six.

Not checked
-----------

- Sign-off was not run on the swapped database. No flow stage reads
  ``5_4_swap.odb`` yet: the final stage still takes ``5_route.odb``, so the
  swapped database must be put in its place before ``6_final``.
- The hold rule for each swapped cell uses the worst slack over the slow
  and fast corners loaded in the stage. The typical corner, where sign-off
  found one hold miss of 2.7 ps, was not timed.
- The FF hold misses (27 endpoints on scan inputs) are untouched, as are
  the clock-pin slews and the unbuffered ``scan_out`` ports.
- Leakage was not measured. Registers, clock gates and clock buffers were
  never swapped, so the 850 MHz figures are for logic swaps only.
- The GDS was not written again. The swapped cells take the other
  flavour's implant layers from their own GDS.
