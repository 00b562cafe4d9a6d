Clock tree of base revision 1.2: trials at the tree and global routing (clock_tree_trials)
========================================================================================

Question
--------

Which clock tree meets the targets of base revision 1.2 (clock network at
most 5.1 mW on the workload at TT, mean register arrival at most 380 ps at
SS with a spread no wider than 163.6 ps, register clock-pin slew at most
55 ps and SRAM clock-pin slew at most 60 ps at TT, no other power group
more than 0.2 mW above 1.1's), judged at the tree and at global routing
before any detailed routing?

What was run
------------

Each trial is the 1.2 flow variant (``flow12/config.mk``, ``flow12/scripts``)
from the base's placed database, the tree stage (``do-cts``, four threads)
and global routing (``do-5_1_grt``), each in a variant folder of its own.
Every database was measured by ``scripts/clock_power.tcl`` (power at TT on
the bench workload's activity by pin name; insertion, slew and each SRAM's
paths at SS, TT and FF) with the flow's parasitic estimates, and the
released base's tree-stage and global-routing databases were measured the
same way. The 900 MHz histogram is ``eco/histogram.tcl`` at SS on
parasitics written from the same estimates (``scripts/estimated_spef.tcl``).
It could not be taken on the released base's global-routing database: the
written parasitics name the base's gated subtree nets with an escaped
hierarchy divider that the timer does not match, and the timer then
crashes (signal 11, twice). The reference is therefore histogram_900 on the
released routed base: 87 failing endpoints, WNS -52.4 ps.

Estimates at global routing are not sign-off figures. On the released base
they read the clock at 7.10 mW (6.79 at sign-off), the mean at 468.7 ps
(458.0), the register slew at 57.1 ps (59.5) and the SRAM clock-pin slew at
100.6 ps (47.9), so the trials are compared with the base at the same
stage, not with sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - What the figures and paths showed
   * - t1
     - Gates drive their registers (ICGx2 up to 8, ICGx3 up to 16); gates
       with more than 16 registers get BUFx6f leaves; the builder builds
       only the port's register tree; every gate lifted one level, two with
       leaves. Clusters of 16 in 25 um.
     - The builder puts the 592 gate clock pins on a tree of its own, in
       clusters of four within 67 um, and evens it with the register tree by
       five delay buffers. Context-state gates drive eight registers over up
       to 48 x 26 um: 149 ps of clock-pin slew at TT. Lifted gates load the
       gate tree's upper nets (97 ps). 3,718 hold buffers.
   * - t2
     - t1 with register clusters of 28 in 35 um, gate clusters of 8 in 40 um
     - Clock 0.7 mW below t1, with 108 ungated leaves for 190; an upper net
       of the gate tree reached 167 ps with the lifted gates.
   * - t3
     - t1 with gates whose registers span more than 30 um on leaf buffers
       (groups within 24 um), big gates ICGx5
     - Slew fixed to 65 ps, but every gate lifted: spread 285 ps, 4,407 hold
       buffers and hold -1.6 ps at global routing.
   * - t4
     - t3 with directly driven gates not lifted, leaf gates by one
     - Registers behind directly driven gates come 28 ps before the ungated
       ones at SS: a gate at its small load is faster than a loaded leaf
       buffer. Leaf-gate registers 34 ps after them. 2,959 hold buffers.
   * - t5
     - t4 with t2's clusters
     - Clock 4.97 mW, but the same offsets and a 258 ps spread.
   * - t6
     - t4 with leaf gates lifted two levels, leaf groups within 20 um
     - Leaf-gate registers later, not earlier: the lifted gates hang on long
       upper nets. 4,327 hold buffers.
   * - t7
     - Lift by latency: each gate's clock pin moves to the ancestor net
       that brings its registers nearest the ungated registers' mean (26
       gates moved); a gate with more than six leaves drives them through
       BUFx12 sets; t2's clusters
     - Spread 153 ps, mean 395 ps, 1,999 hold buffers (base 2,404), clock
       4.67 mW. Misses: an ICGx2 at 69 ps of clock-pin slew, a 28-register
       ungated leaf that the builder left 97 x 15 um wide, and SRAM
       clock-pin slew 134 ps (branch buffer beside a leaf up to 34 um away).
   * - t8
     - t7 with the builder's delay buffers taken out, sets of three leaves,
       SRAM branch buffers beside the SRAM clock pins
     - SRAM slew 39 ps, but 400 gates lifted and spread 259 ps; 3,166 hold
       buffers.
   * - t9
     - t7 with gates one size up (ICGx2 up to 4, ICGx3 up to 8, ICGx4 up to
       16) and the SRAM buffers beside their pins; delay buffers kept
     - SRAM slew 39 ps; every SRAM keeps at least 220 ps of read-data setup
       at SS and 10 ps of input hold at FF. Spread 180 ps.
   * - t10
     - t9 with the delay buffers taken out and gates lifted by latency
     - Stopped after the tree stage: spread 216 ps and 3,418 hold buffers
       against t9's 148 ps and 1,988: with the delay buffers gone the lift
       moved 373 gates and made the spread wider, not narrower.
   * - t11
     - t9 with the builder's three port-net buffers replaced by one BUFx16f
       beside the west-edge pin
     - 3 ps earlier at the tree's placement estimate, 18 ps later at global
       routing (mean 417.3 against t9's 399.3 ps): one buffer does not
       drive the 120 um to the root as fast as three.
   * - t12
     - t11 with ungated leaves wider than 45 um split (the builder had left
       one of 28 registers 97 x 15 um wide)
     - Register slew 46.2 ps at TT, within the 55 ps target.
   * - t13
     - t12 with the builder's two delay buffers taken out and no gate lifted
     - Spread 159.0 ps, 1,925 hold buffers, ungated registers now 26 ps
       before the gated ones' leaves instead of with them; mean 405.6 ps,
       18 ps of it the port buffer of t11.

Results at global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Clock (mW, TT)
     - Combinational (mW)
     - Mean / spread at SS (ps)
     - Register slew, TT (ps)
     - SRAM slew, TT (ps)
     - Hold buffers at the tree
   * - base 1.1
     - 7.10
     - 5.58
     - 468.7 / 141.4
     - 57.1
     - 100.6
     - 2,404
   * - t1
     - 5.28
     - 5.89
     - 437.7 / 276.5
     - 137.7
     - 91.5
     - 3,718
   * - t2
     - 4.54
     - 5.43
     - 444.5 / 273.4
     - 140.4
     - 99.4
     - 3,810
   * - t3
     - 5.51
     - 5.37
     - 454.0 / 284.5
     - 64.9
     - 91.2
     - 4,407
   * - t4
     - 5.65
     - 5.41
     - 422.1 / 224.6
     - 63.9
     - 98.4
     - 2,959
   * - t5
     - 4.97
     - 5.38
     - 439.0 / 257.8
     - 70.9
     - 134.5
     - 3,859
   * - t6
     - 5.70
     - 5.38
     - 451.7 / 255.3
     - 64.1
     - 91.3
     - 4,327
   * - t7
     - 4.67
     - 5.42
     - 395.2 / 153.3
     - 68.8
     - 134.5
     - 1,999
   * - t8
     - 4.93
     - 5.30
     - 413.1 / 258.9
     - 91.2
     - 38.9
     - 3,166
   * - t9
     - 4.67
     - 5.41
     - 399.3 / 180.3
     - 69.2
     - 39.1
     - 1,988
   * - t11
     - 4.69
     - 5.52
     - 417.3 / 191.1
     - 70.3
     - 39.1
     - 2,160
   * - t12
     - 4.84
     - 5.46
     - 419.0 / 191.2
     - 46.2
     - 39.2
     - 2,204
   * - t13
     - 4.83
     - 5.43
     - 405.6 / 159.0
     - 46.2
     - 40.5
     - 1,925

Global routing ended without overflow in every trial. The flow's own
estimate at global routing (its margins included) read setup +38.6 ps and
hold +9.8 ps on the base, and +42 to +51 ps and +7.6 to +9.9 ps on the
trials, except t3 (hold -1.6 ps).

900 MHz histograms at SS, estimates at global routing: t4 165 failing
endpoints, WNS -48.6 ps; t5 101, -50.6 ps; t7 121, -41.6 ps; t13 185,
-50.5 ps (histogram_900 on the routed base: 87, -52.4 ps). On t13 every
SRAM keeps at least 281 ps of read-data setup at SS and 9.6 ps of input
hold at FF (the flow's hold margin is 10 ps); the registers' mean is
319.1 ps at TT and 272.3 ps at FF.

Choice
------

Base revision 1.2 takes t13 without the port buffer of t11, which is t9's
tree with the outlier leaves split and the delay buffers out (commit
c17d488, ``make -f base12.mk``, at the flow's six threads where the trials
ran at four). Its clock is 4.8 mW at global routing
against 7.1 mW for the base at the same stage (-32%), its hold buffers
1,925 against 2,404, its register slew 46 ps and SRAM slew 41 ps at TT.
Two targets are not met at global routing: the mean at SS, about 388 ps
expected without the port buffer against the 380 ps target, and the
900 MHz histogram, whose failing endpoints rose from 87 to 185 at a similar
worst slack. On the base the mean fell by 10.7 ps from global routing to
sign-off. The trial that would settle the mean, t13 without the port
buffer, is the tree stage of the base 1.2 run itself, whose figures go in
its own record.

Base 1.2 at the tree and at global routing
------------------------------------------

The tree and global-routing stages of the base 1.2 run (variant base12)
are the last trial: t13 without the port buffer.

.. list-table::
   :header-rows: 1

   * - Figure, global routing
     - base 1.1
     - base 1.2
   * - clock network, workload at TT
     - 7.10 mW
     - 4.81 mW
   * - combinational group
     - 5.58 mW
     - 5.40 mW
   * - mean register arrival at SS
     - 468.7 ps
     - 385.6 ps
   * - spread at SS
     - 141.4 ps
     - 157.0 ps
   * - register clock-pin slew at TT
     - 57.1 ps
     - 45.7 ps
   * - SRAM clock-pin slew at TT
     - 100.6 ps
     - 39.1 ps
   * - hold buffers at the tree
     - 2,404
     - 1,745
   * - least SRAM read-data setup at SS, input hold at FF
     - not measured
     - 272.5 ps, 9.9 ps
   * - flow's estimate: setup, hold
     - +38.6, +9.8 ps
     - +46.6, +9.9 ps
   * - 900 MHz histogram at SS
     - (routed: 87 failing, -52.4 ps)
     - 128 failing, -48.6 ps

The registers under directly driven gates arrive at 347.0 ps at SS, those
under ungated leaves at 364.3 ps and those under the gates' leaf buffers at
411.9 ps. The mean is 5.6 ps above the 380 ps target at global routing.
The pictures ``clock_tree_base11_cts.png`` and ``clock_tree_base12_cts.png``
show both trees after the tree stage, by level over the unit colouring
(``scripts/tree_picture.py``): 1.2 has 1,713 clock buffers where 1.1 has
2,573, most of them below the gates (level 10).

Not done: a trial of clock gates on the register tree (one tree instead of
two), which a search of the placement argues against (the median gate
lies 19.6 um from the nearest ungated register, so every gate would hang
on a long stub of full-rate wire); resizing the top tree's BUFx12; an SRAM
branch one level higher for the SRAMs with the least read-data setup,
which the slacks above do not call for.
