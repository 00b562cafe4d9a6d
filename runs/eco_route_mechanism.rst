Incremental detailed routing of the timing ECO
==============================================

The timing ECO (``flow/scripts/eco.tcl``) buffers the four ``scan_out``
ports, repairs slew, setup and hold on the routed block, legalizes only the
new and resized cells, takes the wires off the nets on those cells and
routes them again. Both earlier trials (run record "Timing ECO on the routed
block: first trial, stopped") were stopped because detailed routing
reported over a million violations in its first round, as if the whole
block were unrouted. This record gives the cause, the mechanism that works,
and what it costs on this block (about 60,700 instances, 12 SRAMs).

All runs here read a copy of the routed database of the base build
(``5_route.odb``, copied as ``5_3_routed.odb``) in a work area of their own,
through the flow's own environment, on four threads. The variant's results
hold ``5_3_routed.odb``, ``5_route.sdc``, ``4_cts.sdc`` and
``5_3_routed.spef`` (see below), and the work area holds a copy of the
base build's ``floorplan`` folder::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<eco work area> FLOW_VARIANT=ecotrial NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

How the router treats a routed database
---------------------------------------

The detailed router reads every net's existing wires from the database, and
the routed database still holds the global route's guides for every routed
net (698,704 guides on 61,386 nets), so nothing has to be written out or
read back. Once any net has wires, the router runs incrementally: in its
first three rounds a net that keeps its wires is an obstacle and is not
routed again, and only nets without wires are routed from their guides.
From the fourth round on it repairs violations as usual and can move
neighbouring wires. ``global_route -end_incremental`` only routes the nets
whose pins changed (two nets for a one-buffer edit) and keeps every other
net's guides and wires.

We checked the unchanged database first. With only ``remove_fillers`` before
it, ``detailed_route`` started from no violations at all:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 60% with 0 violations.
       elapsed time = 00:06:44, memory = 21062.93 (MB).

Cause: extraction in the same session
-------------------------------------

Both trials extracted the routed block with ``extract_parasitics`` in the
ECO session, so that repair could work on real parasitics. OpenRCX first
re-encodes every net's ``dbWire`` (``odb::orderWires``), and that rewrite
does not keep the geometry. An open OpenROAD issue, "extract_parasitics
corrupts the routing it measures", reports the same (a clean route came
back with 599 violations). On this block the wire data of
all signal nets shrank to less than half:

.. code-block:: text

   wires loaded: data length 8230232
   [INFO RCX-0442] 100% of 711099 wires extracted
   wires extracted: data length 3633571

The router then read the re-encoded wires of every net, and the first
quarter of the block alone gave 1,237,693 violations. The timing figures of
that extraction were right (they equalled sign-off's), but its database was
no longer the routed one, and writing it would have carried the damage into
``5_route.odb``.

The fix is to never extract in a session whose database is written. The
script now reads a SPEF of the same routing for both corners. We used the
final stage's ``6_final.spef`` of the base build, copied into the variant
as ``5_3_routed.spef``. It was extracted from ``6_1_fill.odb``, which is
byte for byte the base ``5_route.odb``, and its body equals the extraction
of the second trial. The timing before any edit is unchanged:

.. code-block:: text

   eco before timing: setup WNS -3.3 ps, TNS -3.3 ps, hold WNS -8.5 ps

Note that the flow's final stage also extracts, but writes ``6_final.odb``
before it does, so the final database is not affected.

Runs
----

The edits were those of the second trial: 4 ``scan_out`` buffers, the slew
buffers of ``repair_design``, 2 resized cells and 81 hold buffers. About 90
cells were legalized around the locked rest (largest move 12.6 um), and
about 180 nets were touched, 89 or 90 of which lost their wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Nets taken off
     - Detailed route
   * - second trial
     - extracted in the session
     - 89
     - 1,237,693 violations at 30% of round 0, stopped
   * - unchanged database
     - none
     - 0
     - 0 violations up to 60% of round 0 (6:44), stopped
   * - third trial
     - SPEF read
     - 89, then 90
     - 761 after round 0 (12:48), DRT-1231 in round 1, retried in the
       session, 559 after round 7, stopped
   * - fourth trial
     - SPEF read
     - 90 (``u_context_state/net9180`` from the start)
     - 713 after round 0 (12:04), 90, 62, 16, then 8 after rounds 4
       and 5, stopped in round 6 at the time limit

In the third trial the first round left 761 violations, which is what one
expects of about 180 new or rerouted nets threaded between fixed wires:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 761.
   [INFO DRT-0267] cpu time = 00:48:45, elapsed time = 00:12:48, memory = 23136.24 (MB), peak = 24344.85 (MB)

In the second round the router stopped on a scan-enable pin of a context
flop whose net had not been touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_context_state/g_context\[107\].stored_way\[0\]$_DFF_P_/SE does not have access point

The script then took that net's wires off and called ``detailed_route``
again in the same session. That was a mistake. The router kept the wires it
had made in the stopped call and routed the same nets once more: the next
first round ended at 1,348 violations, nearly twice 761 in every class, and
the repair rounds stalled near 560, with up to 36 markers on a single new
net against itself. The run was stopped after round 7 and nothing was
written.

The script now writes the name of a net whose pin has no access point to
``5_4_eco_access_nets.txt`` in the variant's results, stops, and takes that
net's wires off with the touched ones when it is run again. The fourth
trial started with ``u_context_state/net9180`` on that list, met no
DRT-1231, and converged as a fresh route does:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 713.
   [INFO DRT-0267] cpu time = 00:46:01, elapsed time = 00:12:04, memory = 22824.17 (MB), peak = 24113.79 (MB)
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0267] cpu time = 00:49:38, elapsed time = 00:12:59, memory = 23142.40 (MB), peak = 24340.71 (MB)
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 8.
   Viol/Layer          M3     M5     M6
   EOL                  0      0      1
   Metal Spacing        1      0      1
   Short                1      1      0
   eolKeepOut           0      0      3

It had to be stopped in its seventh round, with 8 violations left, because
the machine's memory was needed for another detailed route at that hour.

Cost
----

Pin access is redone for the whole block in every session (3:48 to 6:48),
and the first two rounds visit every tile even though only the new nets are
routed, about 13 minutes each at four threads. The third round and the
repair rounds after it only visit tiles with violations (36 s to 2 minutes
each). The router's memory peaked at 24.1 to 24.5 GB, against 29 GB in the
second trial.

Unchecked
---------

- The fourth trial was stopped at 8 violations, so the ECO has not yet
  reached zero violations, no ECO database has been written, and the final
  stage has not read one. The fill, the write and the timing after the ECO
  are therefore unchecked. From loading to round 6 it took 40 minutes, and
  a full run should be started with about an hour to spare.
- The path of the script that records a DRT-1231 net and stops has not
  run. Its counterpart, which takes the listed nets off at the start, ran in
  the fourth trial. The list was written by hand from the third trial's log.
- The extraction damage was measured as wire data and seen as violations in
  the two earlier trials. A DRC check of an extracted database against the
  routed one was not run here.
- ``repair_design`` placed 3 slew buffers in the third trial and 5 in the
  fourth on the same input, so the edit is not exactly repeatable.
