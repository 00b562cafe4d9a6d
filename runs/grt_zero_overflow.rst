Global routing with no overflow: clock gates, derating and pin-edge blockages
===========================================================================

Three runs from the ``READY_DEPTH`` 32 netlist (RTL of commit be33d5b),
each taken to global routing and then into detailed routing.

Run clock_gate_spread: the stage fails after an hour
----------------------------------------------------

The first full pass had left two faults at global routing: clock wires on
M2 and M3 (which had cleared the overflow at the context-gate roots but
raised the worst clock-pin slew to 101 ps) and 27 tracks of overflow at
SRAM corners. This run kept the first pass's placement and changed two
things.

- Clock gates go to the centroid of their flops before the tree
  (``flow/scripts/pre_cts.tcl``). The placer had pulled each gate toward
  the logic of its enable: context gates stood about 20 um from their
  flops, reorder link gates about 37 um, the ready-queue matrix gate 55 um.

  .. code-block:: text

     pre_cts: 593 clock gates moved to their flops' centroid, 14.6 um on average, 55.0 um at most

- Clock nets back on M4 to M7 (``flow/scripts/pre_global_route.tcl``),
  still without the tree's double spacing.

The tree came out as before (``core_clk`` latency 405 to 493 ps at the slow
corner, spread 87 ps, worst clock-pin slew 53.1 ps; setup +50.6 ps, hold
+2.7 ps after repair on placement parasitics), but hold repair at the tree
inserted 4,923 buffers against 2,468 on the first pass. The cause was not
analysed; the spread of the tree is the same, so the moved gates' own
latency to their subtrees is the first suspect.

Global routing no longer met the context-gate patch: the congestion reports
of rip-up rounds 5 to 20 list at most 2 tracks a gcell, all at SRAM corners.
The first route ended with 38 tracks of overflow, then the incremental
route after ``repair_design`` ran for 58 minutes on one thread and stopped:

.. code-block:: text

   Total          3001230        927861           30.92%             4 /  4 / 38
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow's incremental routes after each repair take no
``-allow_congestion``, so any overflow that the first route leaves stops
the stage. The overflow lay in about twenty gcells: the north-east corner
of the second link memory (x 228 um, y 33.6 to 37.6 um), the south-west
corner and pin edge of the first header store (x 237.7 to 241.1 um,
y 38.8 to 41.6 um), the top of the first operand store and beside the last
index-table way. Nearly all of it was horizontal, on M4 (10 tracks) and M6
(20), whose use over the whole block was 30% and 24%.

Fixes
-----

- Derating. The platform derates every layer by 25%. M4 to M7 now take 15%;
  M2 and M3, where pin access is crowded, keep 25%
  (``flow/scripts/pre_global_route.tcl``).
- Pin-edge blockages. Every SRAM has its 210 signal pins on its west edge,
  on M4. ``flow/floorplan.py`` now puts a soft placement blockage 3 um wide
  along each west edge and a 3 um band across each macro's inner end
  (toward the middle of the strip), where the south and north rows meet.
  After global placement the bands hold 1 to 5 cells each and the edge
  strips only their tap cells.

Run grt_derated (first pass's placement, gate spread, derating)
---------------------------------------------------------------

.. code-block:: text

   Total          3233924        883575           27.32%             0 /  0 /  0
   Took 52 seconds: global_route ...
   clock tree: core_clk at slow, 9892 registers, latency 428 to 524 ps, mean 479 ps, spread 95 ps
   clock tree: worst clock-pin slew 88.6 ps (all loaded corners) at u_reorder/release_context[2]$_DFF_P_/CLK
   global route timing: setup WNS 45.4 ps, TNS 0.0 ps, hold WNS 4.2 ps
   vt mix: 61260 cells, SLVT 9112 (14.9%), LVT 18358 (30.0%), RVT 33790 (55.2%)

Run grt_pin_edges (new floorplan with the blockages, new placement, gate spread, derating)
-----------------------------------------------------------------------------------------

Floorplan, placement and tree again, on six threads.

.. code-block:: text

   pre_cts: 593 clock gates moved to their flops' centroid, 14.8 um on average, 63.4 um at most
   cts timing: setup WNS 50.2 ps, TNS 0.0 ps, hold WNS 3.6 ps
   Total          3233890        901502           27.88%             0 /  0 /  0
   Took 47 seconds: global_route ...
   [INFO RSZ-0032] Inserted 472 hold buffers.
   clock tree: core_clk at slow, 9892 registers, latency 417 to 512 ps, mean 467 ps, spread 95 ps
   clock tree: worst clock-pin slew 80.1 ps (all loaded corners) at u_ready_queue/entry[47]$_DFFE_PP_/CLK
   global route timing: setup WNS 45.9 ps, TNS 0.0 ps, hold WNS 5.0 ps
   vt mix: 60734 cells, SLVT 8982 (14.8%), LVT 18271 (30.1%), RVT 33481 (55.1%)

Both routes end with no overflow, in under a minute against eight on the
first pass, and both meet setup with the 45 ps margin and hold with its
5 ps margin on routed estimates. The run with the blockages has 526 fewer
cells and the lower clock-pin slew, so it goes on as the block's flow.
The worst clock-pin slew is read over every loaded corner, so the slow
corner sets it; the 60 ps bar is at the typical corner, which sign-off
measures.

The picture shows grt_pin_edges coloured by unit, with the empty strips
west of each SRAM; grey is top-level cells (clock tree, hold and repair
buffers).

.. image:: grt_pin_edges.png
