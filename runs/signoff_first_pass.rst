Whole sign-off of the first full pass
=====================================

``signoff run signoff/mindanao_sched.toml`` on the first_route layout (flow
files of commit 60ab79c, RTL of be33d5b), in ``func`` and ``shift`` at SS,
TT and FF, on twelve threads in 17 minutes. It ends ``SIGNOFF OPEN`` with
the misses below listed in ``signoff/pending``, and its figures are the ones
in ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 648 s
   PASS  routing      5 of 5 items passed, 650 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  gatesim      24 of 24 items passed, 634 s
   FAIL  electrical   10 of 13 items passed, 178 s
           fail slew/func/SS: 85 pins over; worst u_context_state/g_context[9].u_entry_gate/u_cell/SE 0.3737 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[8]
   FAIL  slack        31 of 36 items passed, 182 s
           fail setup/func/SS: -0.003269 ns (at least 0), u_reorder/fill_queue[14]$_SDFF_PP0_/QN to u_reorder/g_queue[7].stored_list_head[4]$_DFFE_PP_/D; 1 of 21295 endpoints miss
           fail hold/func/FF: -0.008526 ns (at least 0), u_admit/free_context[133]$_SDFFE_PP1P_/QN to u_context_state/g_context[40].stored_set[4]$_DFF_P_/SI; 25 of 21254 endpoints miss
   FAIL  clocks       14 of 16 items passed, 822 s
           fail slew/func/TT: 77.691 ps (at most 60), u_ready_queue/entry[47]$_DFFE_PP_/CLK; 37 of 9975 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow at global routing (grt_pin_edges)
     - Sign-off
   * - setup WNS, SS
     - +45.9 ps (with a 45 ps margin asked)
     - -3.3 ps
   * - hold WNS, worst corner
     - +5.0 ps (with a 5 ps margin asked)
     - -8.5 ps (FF)
   * - worst clock-pin slew
     - 80.1 ps over slow and fast
     - 77.7 ps at TT
   * - clock skew, core_clk
     - 95 ps at slow
     - 116 ps
   * - port skew
     - not reported
     - 53.3 ps
   * - static IR drop
     - 12.8 mV fed from every strap (final report)
     - 1.92% (13.4 mV) at the bumps
   * - power
     - not reported
     - 85.5 mW, 68.9 mW of it the SRAMs

Setup and hold came out 49 ps and 14 ps worse than the flow's estimates at
global routing, so the 45 ps setup margin only just covered extraction, and
the 5 ps hold margin did not. The hold misses all end on scan inputs of
context-state flops, fed from admission's ``free_context`` flops across the
strip's west half. The flow never repaired timing on extracted parasitics,
and the ECO stage that should do so has not been written yet.

The clock-pin slew misses sit on leaves whose clusters of up to 16 flops
over 25 um were sized with M5 wire estimates. Routed on M4 and above they
are slower. The ``test_mode`` net fans out to every clock gate's SE pin;
the flow's ``repair_design`` left it over Liberty's limit at SS for a reason
not yet found. The four ``scan_out`` ports lack a buffer because the chains
are stitched after the flow has buffered the ports.

What sign-off notes and leaves out: the SRAMs are black boxes with a
typical view only, so their paths, power and drop are estimates; LVS traces
metal and vias to the cells' pins but extracts no device, since the kit has
no LVS deck; the power comes from a run without cell delays; the ``rtl``
check rests four of 31,951 compare points on 20,000 random cycles.

The project's own checks (``make own-checks``) on the same final database:

.. code-block:: text

   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 70 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 14.8% of the standard cells (limit 35%, aim 30%)
   utilization: 57.2% of the core in standard cells and macros, taps and fill not counted
   utilization: PASS within 49% to 56%      (the floorplan, 52.1%)
