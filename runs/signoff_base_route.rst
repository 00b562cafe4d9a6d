Rebuild of the base: detailed routing stalls in a dense corner
==============================================================

Run signoff_base is one ``make signoff`` in a clean checkout with an empty
build folder on a fresh link. It started at commit 6843917 and was taken
back to the tree stage twice, at ca464bd and 8a74e62, when global routing
showed the faults of run record closure_sram_clock; synthesis, floorplan
and placement were kept by their content stamps. The flow then reached
global routing with setup +46.1 ps, hold +3.5 ps and no overflow.

Detailed routing (six threads) converged much more slowly than on the first
pass:

.. code-block:: text

   round      0      1      2     3     4     5     6     7    8    9   10
   first   33258   8982   8153  1160   540   333   (0 after 17 rounds, 69 min)
   now     39199  13332  12143  2719  1677  1354  1163  1052  870  770  711

Round 10 ended 2 h 20 min after the stage began, with rounds taking 10 to
15 minutes. In the report of round 5 (``5_route_drc.rpt-5.rpt``), 872 of
the 1,354 violations lie between x 30 and 40 um and y 0 and 10 um, and 331
more just above; they are end-of-line keep-outs, shorts and spacing on M2
to M4 between context-state nets, their clock leaves and hold buffers. Cell
area in the 20 x 20 um window at x 40 um, y 0 um is 352 um2 of 400 (88%):
466 scan flops, 75 hold buffers and 65 clock-tree cells, against 125 to
206 um2 in windows of the reorder.

The corner holds the context-state entries nearest the west pins. The split
copies of their gated leaves and the hold buffers of their shift paths were
legalized into a placement that was already at its target density there.
The next run needs that region kept below the global density (padding of
the clock-tree and hold cells, or a soft blockage over the corner as at the
SRAM pin edges) and is judged at global routing by its congestion map, not
only its overflow. The stage was not finished in this session, so there is
no layout picture, sign-off run or own-check result of the rebuilt base.
