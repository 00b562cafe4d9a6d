Timing ECO on the routed block: first trial, stopped
====================================================

The whole sign-off run (signoff_first_pass) left setup 3.3 ps short on one
endpoint, hold 8.5 ps short on 25 scan inputs, the ``test_mode`` net over
Liberty's slew limit, four unbuffered ``scan_out`` ports and 37 register
clock pins over 60 ps. We tried to mend all of them on the routed database
with ``flow/scripts/eco.tcl``, run through the flow's environment on six
threads::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=base NUM_CORES=6 \
     run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

It extracts the routed block with the platform's rules and reads the result
at both corners. Its timing before any change equalled sign-off's exactly,
so the flow's own extraction can steer the ECO:

.. code-block:: text

   eco before timing: setup WNS -3.3 ps, TNS -3.3 ps, hold WNS -8.5 ps
   clock tree: worst clock-pin slew 80.8 ps (all loaded corners) at u_ready_queue/entry[47]$_DFFE_PP_/CLK
   eco: clock net clknet_2_2__leaf_u_ready_queue\/g_entry\[30\].entry_clk at 80.8 ps, driven by BUFx16f_ASAP7_75t_L, left alone
   eco: 0 clock leaf buffers to BUFx16f
   eco: 4 scan_out ports buffered
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0046] Found 1780 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1776 hold buffers.
   total displacement       5357.6 u
   eco: 10652 nets touched, 8869 wires taken off
       Completing 40% with 823420 violations.
       elapsed time = 00:09:05, memory = 26267.35 (MB).

Three things went wrong.

- The slow clock pins do not sit on BUFx12 leaves, which the script would
  have upsized, but under the ready-queue entry gates, where one BUFx16f
  drives all 33 flops of an entry. No stronger buffer exists, so those
  nets must be split instead.
- A 10 ps hold margin turned 25 failing endpoints into 1,780 repaired ones
  and 1,776 new buffers.
- Detailed placement was free to move every cell, so it moved thousands of
  unchanged ones to make room, and 8,869 routed nets lost their wires.
  Detailed routing then started from 823,420 violations at 40% of its
  first round, which would not have finished in the time left, and was
  stopped. No database was written, so the sign-off figures stand.

The next trial locks every unchanged cell around detailed placement (set
LOCKED, then PLACED again), repairs hold with a margin of 2 ps, takes off
only the wires of nets on new or resized cells, and splits the gated clock
leaves with ``insert_buffer -load_pins``.

Second trial: locked placement, 2 ps hold margin
------------------------------------------------

The script was changed as planned, except for the clock leaves, which it
now leaves alone: every unchanged cell is locked around detailed
placement, hold is repaired with a 2 ps margin and setup with 5 ps.

.. code-block:: text

   eco before timing: setup WNS -3.3 ps, TNS -3.3 ps, hold WNS -8.5 ps
   eco: 4 scan_out ports buffered
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.
   max displacement           12.6 u
   eco: 177 nets touched, 89 wires taken off
       Completing 10% with 0 violations.
       Completing 40% with 1237693 violations.
       elapsed time = 00:04:20, memory = 29283.82 (MB).

The edit itself was small, but detailed routing again reported over a
million violations in its first round, so the count does not come from the
nets that lost their wires. Detailed routing on a routed database in a
session of its own (after ``read_db``, with no global routing of its own
beyond the incremental one) is the suspect: the router may be checking
every existing wire against guides that it does not have. This was not
analysed further, and the run was stopped. Nothing was written, so the
sign-off figures of signoff_first_pass stand. Writing the guides of the
route stage and reading them back, or running the edit inside the route
stage before detailed routing, are the next things to try.
