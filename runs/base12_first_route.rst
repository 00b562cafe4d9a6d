Base revision 1.2, first run to GDS (base12_first_route)
========================================================

Question
--------

Does the tree chosen in run record clock_tree_trials (commit c17d488) carry
through detailed routing, repair, Vt swaps and the final report, and what
does sign-off make of it?

What was run
------------

``make -f base12.mk signoff-12`` at commit 8bed0a0 on the build folder of
release 1.1's run (its placed database, byte for byte that of
signoff_base_pass): the tree and global routing (the base 1.2 row of
clock_tree_trials), detailed routing on twelve threads, the 1.2 repair and
Vt-swap stages, the final report and GDS, then ``signoff run
signoff/mindanao_sched_12.toml`` whole and the own checks.

Results
-------

Detailed routing ended with no violation after its seventh round in
30 min 38 s, where release 1.1's took 24 rounds, 85 min and a reroute of
the last marker; the reroute of base 1.2 found no marker. The repair stage
swapped eight leaf buffers of the issue register's gate to SLVT for port
registers 65.7 ps from the mean (the issue outputs are registered behind
that gate's leaf buffers), split no net, added 15 hold buffers and rerouted
31 nets without violation. The Vt-swap stage swapped nothing. The tree
stage renamed the inner ``scan_out[0]`` net where it arises.

Sign-off:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 1737 of 57439 loaded nets have no or partial parasitics (unrouted or open?):
         u_context_state_g_context[59].u_entry_gate_u_cell_leaf_1_net, ...
   SIGNOFF FAIL mindanao_sched_12 (not signed off): 24 passed; failed: power, ir, parasitics, goals, record

The 1,737 nets are the gates' leaf and trunk nets that the 1.2 tree stage
made, with flat names that hold brackets (``..._g_context[59]...``). The
parasitics read them as bus bits and match nothing, so sign-off's power
step stops (``net u_reorder_g_link\[155\]... not found``), and with it the
drop and the ``power_mw`` goal. The repair and Vt-swap stages read their
own extraction the same way, so they timed those clock nets without wire.
The ``record`` item fails because this configuration has no row in
``runs/signoff.csv`` yet, which only a ``--record`` run writes.

Diagnosis on a renamed copy: the 1,376 leaf and trunk nets and cells with
brackets in their names were renamed in a copy of the final database
(no geometry changed), and ``signoff run --only
parasitics,slack,clocks,electrical`` was run on it:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -0.010664 ns (at least 0), u_writeback/forward_entry[19]$_DFF_P_/QN
         to u_ready_queue/entry[51]$_DFFE_PP_/D; 4 of 21254 endpoints miss, by 0.02677 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed

The four hold misses sit on paths into ready-queue entries, whose clocks
come through a gate's leaf nets, the nets that the repair stage timed
without wire. The fix is in the tree stage (commit after this run): new
names keep no brackets. The base 1.2 run has to be made again from the tree
stage.

Before and after, sign-off figures (base 1.1: run signoff_release_1_1;
base 1.2: the renamed copy, except where marked):

.. list-table::
   :header-rows: 1

   * - Figure
     - base 1.1
     - base 1.2, first run
   * - setup at SS, ``func``
     - +56.0 ps
     - +68.2 ps
   * - hold at SS / TT / FF, ``func``
     - +11.7 / +8.2 / +3.9 ps
     - -10.7 / -3.2 / -4.6 ps
   * - mean register arrival at SS / TT / FF
     - 458.0 / 343.0 / 279.9 ps
     - 372.6 / 278.1 / 226.2 ps
   * - spread at SS (clock skew)
     - 163.6 ps
     - 152.4 ps
   * - port registers from the mean, SS (bar 61.0 ps)
     - 44.3 ps
     - 51.0 ps
   * - register clock-pin slew at TT
     - 59.5 ps
     - 46.5 ps
   * - clock network, workload at TT (own script)
     - 6.79 mW
     - 4.55 mW
   * - sequential / combinational / leakage (own script)
     - 5.23 / 5.38 / 1.75 mW
     - 5.23 / 5.17 / 1.73 mW
   * - placed cells / cell area
     - 58,420 / 9,050 um2
     - 56,675 / 8,495 um2 (full run)
   * - wire / vias
     - 596,050 um / 836,636
     - 570,550 um / 793,346 (full run)
   * - DRC, routing
     - clean
     - clean (full run)
   * - SLVT share, scan shift, four-state reset, utilization
     - pass
     - pass: SLVT 15.8%, nine chains, 1,444 samples known, 52.1% (full run's own checks)

The clock power of base 1.2 was read by ``scripts/clock_power.tcl`` on the
renamed copy with the renamed run's TT extraction and the activity of the
base 1.2 sign-off run's own simulation (215,410 pins by name, 2,752
renamed ones propagated); sign-off's power step did not run, so no
``power_mw`` exists for this run. With the SRAMs' stated 14.4 mW the
instances' 69.5 mW would read about 83.9 mW as sign-off counts, under the
84.7 mW goal; that is an estimate, not a sign-off figure.

Pictures: ``base12_first_route.png`` and, for comparison,
``base11_clock_layout.png`` (``scripts/gds_picture.py``: the routed blocks
with their clock wires by role; red above the gates, orange ungated
leaves, blue below the gates). Base 1.2 has 118 trunk nets above the gates
where 1.1 has 289, and its gates in the context-state corner drive their
registers without the 1.1 subtrees.

Not run: IR drop, sign-off's power and the ``power_mw`` goal (blocked as
above); hand-off views; the 850 and 900 MHz grades on base 1.2.
