Base revision 1.2 to GDS and sign-off (signoff_base12)
======================================================

Question
--------

Does base revision 1.2, with the clock tree of doc/plan.rst ("Clock tree of
base revision 1.2") and the leaf names of commit cae031d, sign off the
requirements, and does it meet the job's targets for the clock network
(power, insertion, spread, slews, SRAM arrivals, port registers) and keep
the grades' room (setup, hold)?

What was run
------------

``make -f base12.mk signoff-12`` on the working build folder, with the
flow of commit 227fd8e (the flow files are those of commit c2de990, which
only moves the stage settings into ``flow12/stages.mk``): from release 1.1's
placed database (MD5 ``c843a0ff...``, that of signoff_base_pass), the 1.2
tree and global routing, detailed routing on twelve threads, the 1.2 repair
and Vt-swap stages, the final report and GDS, ``signoff run
signoff/mindanao_sched_12.toml`` whole (without ``--record``) and the own
checks. Then ``make -f base12.mk clock-power-base12
CLOCK_POWER_SIGNOFF=build/signoff/mindanao_sched_12`` (the clock network by
level on sign-off's parasitics and activity), ``scripts/cell_kinds.tcl`` on
both sign-off layouts, and ``scripts/signoff_compare.py`` for the table
below. The release 1.2 run (run record signoff_release_1_2) rebuilt all
of it from a clean checkout with ``--record``.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  goals        5 of 5 items passed
         power_mw 83.907 (at most 84.7)
   SIGNOFF FAIL mindanao_sched_12 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift_sim: PASS 9 chains, 1253 shift cycles at 10 ns, 65 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 15.8% of the standard cells (limit 35%, aim 30%)
   utilization: PASS within 49% to 56%

The one failing item is ``record``: this configuration had no row in
``runs/signoff.csv``, which only a run with ``--record`` writes. Every
other check passed, the parasitics among them (the bracket-free leaf names
match). The release 1.2 run with ``--record`` ended ``SIGNOFF PASS
mindanao_sched_12: 28 passed`` on a database with the same MD5 (run record
signoff_release_1_2).

Stages
------

* Detailed routing: no violation after its seventh round (ten markers after
  the sixth), as in base12_first_route; the reroute stage found nothing.
* Repair stage, three-corner session (sign-off's Liberty and own
  extraction, constraints sourced after it): before it, hold missed by
  10.7 ps at SS, 3.2 at TT and 4.6 at FF, the four ready-queue entries that
  base12_first_route found. It swapped seven clock cells for the port
  registers (below), split no net, inserted 39 hold buffers to the stage's
  8 ps margin, rerouted 79 nets with no violation and renamed no inner net.
  After it: setup +72.9 / +220.6 / +288.6 ps and hold +8.5 / +11.4 /
  +7.4 ps at SS / TT / FF.
* Vt-swap stage: nothing to swap (setup +72.9 ps at SS against its margin).
* The stages' one-session-per-corner view and sign-off agree exactly on
  base 1.2: setup +72.9 / +220.8 / +288.5 ps and hold +8.5 / +11.4 /
  +7.4 ps in both; the three-corner session differs by at most 0.3 ps
  (setup at TT). In shift the view reads hold +8.5 / +11.4 / +7.4 ps, as
  sign-off does.

Before and after
----------------

Sign-off's figures of the released base (run signoff_base_pass, read from
its report) and of base 1.2, and the cells of both final layouts by kind
(``scripts/cell_kinds.tcl``; clock buffers include the tree builder's dummy
loads, hold buffers are the cells named ``holdN`` by either hold repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 base (signoff_base_pass)
     - base 1.2 (signoff_base12)
   * - power on the workload at TT (mW)
     - 86.36
     - 83.91
   * - clock group (mW)
     - 6.789
     - 4.535
   * - sequential group (mW)
     - 5.226
     - 5.231
   * - combinational group (mW)
     - 5.381
     - 5.175
   * - SRAMs, stated figure (mW)
     - 68.967
     - 68.966
   * - leakage (mW)
     - 1.746
     - 1.730
   * - mean register clock arrival, SS (ps)
     - 458.0
     - 372.8
   * - mean register clock arrival, TT (ps)
     - 343.0
     - 278.2
   * - mean register clock arrival, FF (ps)
     - 279.9
     - 226.3
   * - register clock spread (ps)
     - 163.6
     - 152.4
   * - core_clk port registers from the mean, func SS (ps)
     - 44.3
     - 50.2
   * - register clock-pin slew, TT (ps)
     - 59.5
     - 46.5
   * - setup, func SS (ps)
     - +56.0
     - +72.9
   * - setup, func TT (ps)
     - +226.8
     - +220.8
   * - setup, func FF (ps)
     - +297.6
     - +288.5
   * - hold, func SS (ps)
     - +11.7
     - +8.5
   * - hold, func TT (ps)
     - +8.2
     - +11.4
   * - hold, func FF (ps)
     - +3.9
     - +7.4
   * - setup, shift SS (ps)
     - +980.7
     - +1031.5
   * - setup, shift TT (ps)
     - +1060.2
     - +1090.8
   * - setup, shift FF (ps)
     - +1107.2
     - +1120.6
   * - hold, shift SS (ps)
     - +11.7
     - +8.5
   * - hold, shift TT (ps)
     - +8.2
     - +11.4
   * - hold, shift FF (ps)
     - +5.0
     - +7.4
   * - placed cells
     - 58,420
     - 56,699
   * - cell area (um2)
     - 9,049.8
     - 8,497.2
   * - utilization as sign-off counts it (%)
     - 57.40
     - 54.83
   * - wire length (um)
     - 596,050
     - 570,577
   * - vias
     - 836,636
     - 793,488
   * - static IR drop, worse rail (%)
     - 1.89
     - 1.88
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - registers
     - 9,975
     - 9,975
   * - clock gates
     - 593
     - 593
   * - clock buffers and inverters
     - 2,797
     - 1,801
   * - hold buffers
     - 2,897
     - 2,178
   * - other buffers and inverters
     - 7,742
     - 7,755
   * - logic cells
     - 33,456
     - 33,437
   * - tie cells
     - 960
     - 960
   * - fill, tap and decap cells
     - 105,382
     - 106,079

The power groups are sign-off's. The clock group fell by 2.25 mW (33%); the
sequential group rose by 0.005 mW, the combinational group fell by
0.21 mW, leakage by 0.016 mW, and the SRAMs' figure is unchanged, so no
other group pays for the saving. The ``VDD`` drop's worst point moved from
an output buffer at the east edge to the index-table SRAM of way 2.

Clock network by level
----------------------

``scripts/clock_power.tcl`` on sign-off's layout, parasitics and workload
activity (power at TT; arrival at the cells' inputs and slew at their
outputs in ps), beside run record clock_power_base for 1.1:

.. code-block:: text

   base 1.2
   clock    level                   cells   regs   mW TT   in SS   in TT  slew SS  slew TT  cells by size
   ?        other clock cell           82      0   0.041   304.0   230.0     17.5     11.5  66 INVx1_R, 3 INVx5_L, 2 INVx4_SL, 2 BUFx12_L
   core_clk SRAM branch                12      0   0.302   300.6   226.9     67.3     46.8  12 BUFx12_L
   core_clk clock gate                592      0   0.251   297.5   225.8    165.3    106.9  367 ICGx5_R, 224 ICGx3_R, 1 ICGx4_R
   core_clk gated subtree              14      0   0.122   355.3   265.9     43.5     28.0  14 BUFx12_L
   core_clk leaf driver, gated       1449   5081   0.624   368.1   275.3     41.9     27.9  1447 BUFx6f_L, 2 BUFx6f_SL
   core_clk leaf driver, ungated      129   3012   1.595   298.4   225.5     41.8     28.7  124 BUFx12_L, 5 BUFx12_R
   core_clk port buffer                 3      0   0.025    53.6    38.0     35.8     25.2  3 BUFx6f_SL
   core_clk top tree                  106      0   1.553   238.9   181.1     77.3     51.6  92 BUFx12_L, 9 BUFx16f_L, 3 BUFx12_SL, 2 BUFx16f_SL
   hclk     clock gate                  1      0   0.000    88.1    60.4     25.5     16.9  1 ICGx5_R
   hclk     leaf driver, gated          3     37   0.000   121.7    83.7     20.9     14.8  3 BUFx6f_L
   hclk     leaf driver, ungated        4     46   0.012    90.5    62.1     14.2     10.5  4 BUFx16f_L
   hclk     port buffer                 4      0   0.010    51.8    34.5     15.4     11.5  4 BUFx16f_L
                                                   4.534  clock network, mW at TT

.. list-table::
   :header-rows: 1

   * - Level (``core_clk``)
     - 1.1 cells
     - 1.1 mW
     - 1.2 cells
     - 1.2 mW
   * - root delay buffers and tree delay buffers
     - 82
     - 0.772
     - 0
     - 0
   * - top tree
     - 203
     - 2.200
     - 106
     - 1.553
   * - leaf drivers, ungated
     - 190
     - 1.880
     - 129
     - 1.595
   * - clock gates
     - 592
     - 0.193
     - 592
     - 0.251
   * - gated subtrees
     - 604
     - 0.300
     - 14
     - 0.122
   * - leaf drivers, gated
     - 1,479
     - 1.007
     - 1,449
     - 0.624
   * - SRAM branches
     - 12
     - 0.307
     - 12
     - 0.302
   * - port buffers, dummy loads, ``hclk``
     - 252
     - 0.129
     - 97
     - 0.088
   * - clock network
     - 3,414
     - 6.788
     - 2,399
     - 4.534

The 1.2 gates are larger (ICGx3 and ICGx5 against ICGx1) and drive their
leaves themselves, so the gate level costs 0.06 mW more and the subtrees
under them 0.18 mW less; the saving is in the delay buffers (0.77 mW), the
top tree (0.65 mW, half the buffers), the gated leaves (0.38 mW, BUFx6f in
place of BUFx16f) and the ungated leaves (0.29 mW, 129 in place of 190).

Job targets
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Base 1.2
     - Met
   * - clock network, workload at TT (own script)
     - at most 5.1 mW
     - 4.534 mW (1.1: 6.788)
     - yes
   * - other power groups against 1.1
     - at most 0.2 mW above
     - sequential +0.005, combinational -0.21, leakage -0.016, SRAMs -0.001 mW
     - yes
   * - ``power_mw`` goal
     - at most 84.7 mW
     - 83.907 mW
     - yes
   * - mean register clock arrival at SS
     - at most 380 ps
     - 372.8 ps
     - yes
   * - register spread at SS
     - at most 163.6 ps
     - 152.4 ps
     - yes
   * - series delay buffers at the root
     - none unless paths need them
     - none; the tree stage removes the builder's delay buffers
     - yes
   * - register clock-pin slew at TT
     - at most 55 ps
     - 46.5 ps
     - yes
   * - SRAM clock-pin slew at TT (own script)
     - at most 60 ps
     - 36.9 ps (1.1: 100.6 at global routing, 47.9 at sign-off)
     - yes
   * - setup at SS
     - at least +56 ps
     - +72.9 ps
     - yes
   * - hold at FF, ``func`` and ``shift``
     - at least +5 ps
     - +7.4 ps in both
     - yes
   * - port registers by the tree's construction
     - within 5% of the period (61.0 ps)
     - 58.7 ps before any swap, 50.2 ps signed off
     - yes, with seven swaps kept (below)

Port registers
--------------

Before the repair stage, in its three-corner session, the worst of the
3,125 port registers lay 58.7 ps from the mean (28 beyond the stage's own
aim of 48.8 ps, 80% of the bar): inside the 5% bar by the tree's
construction. The stage aims at 80% so that the 850 and 900 MHz grades,
whose bars are 58.8 and 55.6 ps, keep the same registers within theirs.
It swapped the two leaf buffers of the issue register's gate to SLVT (the
issue outputs sit one leaf buffer behind that gate, so they come late) and
five ungated leaf buffers from LVT to RVT (early port registers), and
stopped with eight registers up to 50.2 ps from the mean, no clock cell
left to swap. Sign-off reads 50.2 ps at SS (``u_issue/issue_data[92]``),
39.4 at TT and 34.2 at FF. Without the swaps the 900 MHz grade's 55.6 ps
bar would be missed by up to 3.1 ps; that is why they stay.

SRAM clock arrivals
-------------------

Each SRAM's branch buffer stands beside its clock pins and is fed from the
input net of the nearest ungated leaf driver, so the SRAM is clocked with
the ungated registers around it. The arrivals chosen that way, against each
SRAM's read-data setup (worst slack through its outputs, SS) and input hold
(worst hold at its inputs, FF), in ps:

.. code-block:: text

   SRAM                                   arrival SS (from mean)  read-data setup SS  input hold FF
   u_index_table/g_way[0]                  355.4 (-17.4)           405.9               12.7
   u_index_table/g_way[1]                  366.4  (-6.4)           376.5                9.2
   u_index_table/g_way[2]                  368.7  (-4.1)           359.7                8.9
   u_index_table/g_way[3]                  377.0  (+4.2)           310.9               11.5
   u_issue/g_operand[0]                    392.2 (+19.4)           838.4                8.2
   u_issue/g_operand[1]                    370.1  (-2.7)           893.7                8.6
   u_reorder/g_bank[0].u_header            356.4 (-16.4)           369.9               10.8
   u_reorder/g_bank[0].u_result            342.5 (-30.3)           699.4                9.7
   u_reorder/g_bank[1].u_header            370.5  (-2.3)           397.6                8.3
   u_reorder/g_bank[1].u_result            372.4  (-0.4)           728.7                8.7
   u_writeback/g_link[0]                   368.4  (-4.4)           538.1               16.7
   u_writeback/g_link[1]                   364.5  (-8.3)           513.3               24.6

(read clock pin ``rclk``; ``wclk`` lies within 0.7 ps of it.) Every SRAM
has at least 310 ps of read-data setup at SS and its inputs at least 8.2 ps
of hold at FF, so no SRAM needed an arrival other than its neighbours'; the
operand SRAMs, 55 ps after the mean in 1.1, are now 19.4 and -2.7 ps from
it.

Pictures
--------

``signoff_base12.png`` (``scripts/gds_picture.py``): base 1.2's routed
block with the clock wires by role: red the trunk above the gates (118
nets), orange the ungated leaf nets, blue the nets below the gates; beside
``base11_clock_layout.png`` of run record base12_first_route for 1.1.

Not run here
------------

``--record`` (the release run has it). ``make handoff`` ran on the working
build afterwards: it wrote the views of base 1.2 and both grades, and the
read-back check passed on each (``handoff-check: PASS the fast model is
faster than the slow one on both arcs``).
