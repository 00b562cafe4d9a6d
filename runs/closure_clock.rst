Clock-pin slew: wide leaves split
=================================

On the first full pass 37 of 9,975 register clock pins were over the 60 ps
slew bar at TT, worst 77.7 ps at ``u_ready_queue/entry[47]``, and the tree
met the bar on placement estimates (worst register pin 49.5 ps over both
corners at the tree).

Diagnosis
---------

The tree builder clusters the sinks of a gated subtree by count, not by
span. The ready queue's entry bits sit near the logic that reads them, so
one entry's flops spread over about 35 x 35 um, and the leaf of
``entry[47]`` was one BUFx16f at (157, 22) um driving eight flops from
y 7.6 to 41.9 um:

.. code-block:: text

   net clknet_2_2__leaf_u_ready_queue/g_entry[30].entry_clk, 10 pins
     u_ready_queue/entry[36]$_DFFE_PP_   175.1   8.6
     u_ready_queue/entry[37]$_DFFE_PP_   179.9  41.9
     u_ready_queue/entry[47]$_DFFE_PP_   174.3   7.6
     clkbuf_2_2__f_u_ready_queue/g_entry[30].entry_clk  BUFx16f  157.1  22.4

Of the 1,537 register leaves, 312 spanned more than 30 um (half perimeter
of their flops), most of them under ready-queue and reorder gates. Their
routed wires were longer and slower than the estimate.

Fix
---

After the tree, every leaf wider than 30 um is cut into equal-count groups
along its longer side, one group for each 24 um of span, and each group is
driven by a copy of the leaf buffer at its centroid, on the same input net,
so that no level is added (``flow/scripts/clock_leaves.tcl``). The clean
checkout runs split 312 leaves with 343 added buffers.
