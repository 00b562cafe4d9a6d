SRAM clocks and hold at the read addresses
==========================================

The SRAMs' clock pins are taken off the tree before it is built and hung on
the register tree after it (``pre_cts.tcl`` and ``post_cts.tcl``), each
through a BUFx12 fed from the net that feeds the nearest register leaf.
The fakeregfile models ask for 50 ps of hold at every input, so the read
addresses need hold buffers, and their longest paths, from the ready
queue's valid bits through the selection OR trees, are also among the
block's slowest.

Three runs of the tree stage from the same placement (clean checkout of
6843917, RTL with the reset-qualified checks) changed the way the SRAM
clocks are fed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Operand SRAM clock at SS, against the registers' mean
     - Result
   * - grt_split_all_leaves
     - every leaf over 30 um split; SRAM buffer beside the SRAM
     - 647 against 499 ps at global routing
     - hold -20.2 ps at ``raddr_in``, repair refused within the setup margin
   * - cts_split_gated_only
     - only leaves below clock gates split
     - 532 against 469 ps at the tree
     - setup stuck at 18.5 ps (``u_admit/u_decide_gate`` enable), hold repair refused, hold -18.6 ps
   * - final base run
     - SRAM buffer beside the nearest leaf driver; hold repair after the tree may take setup below its margin
     - 531 against 469 ps at the tree, 600 against 499 ps at global routing
     - setup +46.1 ps and hold +3.5 ps at global routing, no overflow

The upper tree net that fed the operand SRAMs' buffers also fed eight split
leaves and four SRAM buffers over 96 um (x 149 to 245 um), so splitting the
ungated leaves stretched it. Moving the SRAM buffer to the leaf driver cut
that net back, but left a long wire from the buffer to the SRAM's two clock
pins, and the worst SRAM clock-pin slew at global routing rose to 153 ps
(``u_writeback/g_link[1]``, 35 um from its leaf driver). Sign-off's clock-pin
slew bar covers the registers, not the SRAMs. The operand SRAMs are still
clocked about 100 ps after the registers' mean, which costs the read-data
paths setup and helps the read-address hold.

A hold repair that may not take setup below its margin refused the read
addresses, since their longest and shortest paths share the last stages.
After the tree the hold repair now may take setup below the margin (setup
WNS -74.4 ps after it, at ``u_issue/g_operand[0]`` ``raddr_in[2]``), and
global routing's setup repair brought it back to +46.1 ps.
