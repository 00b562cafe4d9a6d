Hold and the hold buffers: chains re-stitched along the clock tree
==================================================================

On the first full pass (run signoff_first_pass) hold missed by 8.5 ps on 25
scan inputs at FF and by 2.7 ps on one at TT, although the flow had repaired
it to +5 ps on global-routing estimates, and the repair at the tree had
inserted 4,923 hold buffers.

Diagnosis
---------

The chains were stitched by placement alone, before the tree existed, so a
shift path joined any two neighbouring flops whatever branch of the tree
clocked them. On such a path the on-chip variation derates (0.95 early on the
launch clock, 1.05 late on the capture clock) act on all the clock below the
point where the two branches part, and clock reconvergence pessimism removal
gives back only the shared part. A typical shift path after the tree, from
the clean-checkout run grt_restitch_latest_arrival, at the fast corner:

.. code-block:: text

   232.9 ^ u_ready_queue/entry[666]$_DFFE_PP_/CLK     launch, under g_entry[11]
   261.3 v u_ready_queue/entry[666]$_DFFE_PP_/QN
   278.2 ^ u_ready_queue/entry[282]$_DFFE_PP_/CLK     capture, under g_entry[23]
     8.0   clock uncertainty
   -13.6   clock reconvergence pessimism
     4.6   library hold time

The two flops sit 3 um apart but their clocks part at the second level of
the tree, so the capture clock is 45 ps later than the launch clock and
the path needs two hold buffers, although the flop's own clock-to-output
delay (28 ps) is far above the hold time of its scan input (3 to 10 ps at
FF). sign-off's extraction then read these cross-branch paths up to 18 ps
worse than the estimate (run record rc_correlation), because the clock
estimate errs in opposite directions on the two branches.

Fix
---

The chains keep their members, lengths and synchronizer pairs, and are
walked again right after the tree (``flow/scripts/scan_restitch.tcl``,
called from ``post_cts.tcl``): each step goes to the flop nearest by
distance plus 0.15 um for each ps of clock latency that the two flops do
not share. The chain file that the placement stage wrote is kept as
``scan_chains_placed.txt``, and ``scan_chains.txt`` describes the chains
of the final database. The hold margin is 10 ps, from the 9.1 ps at the
99th percentile of the estimate-to-extraction gap on scan inputs.

Three walks were tried from the same placement:

.. list-table::
   :header-rows: 1

   * - Walk
     - Run
     - Chain wire
     - Hold buffers at the tree
     - Hold WNS at global route
   * - placement only (first pass)
     - grt_pin_edges
     - 17 mm
     - 4,923
     - +5.0 ps
   * - grouped by leaf
     - cts_restitch_leaf_groups
     - 50 mm
     - 4,154 (15 ps margin)
     - not run
   * - latest clock first
     - grt_restitch_latest_arrival
     - 27 mm
     - 4,634 (2,750 on scan inputs)
     - +6.7 ps
   * - distance plus unshared clock
     - grt_restitch_unshared_clock
     - 42 mm
     - 1,916, and 357 at global route
     - +9.3 ps
   * - the same, on the RTL with reset-qualified checks
     - signoff_base (tree and global route)
     - 42 mm
     - 2,740, hold repair allowed to take setup below its margin
     - +3.5 ps

Grouping by leaf cut the crossings between leaves from 7,225 to 2,363 but
tripled the chain wire. Walking from the latest clock down kept the wire
short and put no capture clock later than its launch clock by more than
2 ps (58 of 9,958 paths), yet the branches still parted high in the tree.
The unshared latency averages 127 ps on the placement's chains and 23 to
25 ps on the final walk. The netlist of the final run differs in its gate
mapping (the RTL's checks now count only after a reset), and its hold
buffers include those of the SRAM read addresses, which need 50 ps of hold
(run record closure_sram_clock).
