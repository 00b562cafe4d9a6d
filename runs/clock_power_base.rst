Clock network of the released base, by level (clock_power_base)
===============================================================

Question
--------

Where do the 6.8 mW of the released base's clock network go, and what does
each level of the tree cost in insertion delay and slew? The answer sets the
plan for the clock tree of base revision 1.2.

What was run
------------

``make -f base12.mk clock-power-base`` on the database and the sign-off run
of release 1.1 (run signoff_release_1_1; its databases are byte for byte
those of signoff_base_pass). The script ``scripts/clock_power.tcl`` runs one
corner a session:

* power at TT as sign-off computes it: the kit's TT Liberty with sign-off's
  run-time SRAM views, sign-off's layout copy and its TT extraction, 4 fF on
  every port, and the pin activities of sign-off's bench workload, set by
  pin name before any constraint is read (221,502 pins, none left to
  propagation);
* insertion and slew at SS and at TT: sign-off's Liberty for timing, its
  extraction of the corner, the functional constraints, propagated clocks;
* every clock cell is grouped as sign-off groups it (an output that carries
  a clock) and given a level by walking the tree from each clock port.

The script reproduces sign-off's figures where both exist: clock group
6.788 mW (sign-off 6.789), sequential 5.226 mW, combinational 5.384 mW,
mean register arrival 458.0 ps at SS and 343.0 ps at TT, spread 163.6 ps at
SS, worst register clock-pin slew 59.5 ps at TT. Its per-instance power
table equals sign-off's ``instances.tsv``. Note that sign-off's parasitics
belong to its own layout copy (``layout/final.odb``), which is not byte for
byte the flow's ``6_final.odb``: with the flow's database the same
parasitics leave nets unmatched and the clock reads 6.549 mW, so the target
reads the layout copy.

Results
-------

.. code-block:: text

   clock    level                   cells   regs   mW TT   in SS   in TT  slew SS  slew TT  cells by size
   ?        other clock cell          232      0   0.075   428.5   320.7     11.8      8.3  53 INVx1_R, 44 INVx2_L, ...
   core_clk SRAM branch                12      0   0.307   423.7   318.9     76.1     47.9  12 BUFx12_L
   core_clk clock gate                592      0   0.193   368.9   279.4    153.6     97.5  592 ICGx1_R
   core_clk gated subtree             604      0   0.300   407.3   305.1     54.9     39.5  595 BUFx16f_L, 8 BUFx12_L, 1 BUFx16f_R
   core_clk leaf driver, gated       1479   6880   1.007   434.3   324.3     26.2     19.0  1414 BUFx16f_L, 49 BUFx12_L, 16 BUFx12_R
   core_clk leaf driver, ungated      190   3012   1.880   424.7   319.6     34.7     24.5  190 BUFx12_L
   core_clk port buffer                 3      0   0.025    53.5    37.9     36.6     25.7  3 BUFx6f_SL
   core_clk root delay buffer           6      0   0.046   170.9   125.8     11.3      7.9  6 BUFx16f_L
   core_clk top tree                  203      0   2.200   322.0   243.4     55.3     36.0  180 BUFx12_L, 18 BUFx16f_L, 4 BUFx12_SL, 1 BUFx16f_SL
   core_clk tree delay buffer          76      0   0.726   318.3   241.0     31.7     22.7  75 BUFx16f_L, 1 BUFx16f_SL
   hclk     (all levels)               17     83   0.029
                                                   6.788  clock network, mW at TT

"in" is the mean arrival at the cells' inputs and "slew" the worst at
their outputs, in ps. The 232 "other" cells are the tree builder's dummy
loads. By kind of power, the 190 ungated leaves split 0.94 mW internal and
0.94 mW switching, the top tree 1.02 and 1.18 mW.

The registers: 3,012 sit under ungated leaves (mean 348.6 ps at TT) and
6,880 under the gates' subtrees (mean 340.5 ps). The SRAM clock pins arrive
20 to 55 ps after the registers' mean at SS and reach 47.9 ps of slew at
TT, on the writeback link SRAMs.

How often each kind of gate opens on the workload, from the activity of its
gated clock:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Open in
   * - ready-queue matrix, issue register, admission decision
     - 3
     - 98% of cycles
   * - admission slots, CSR counters
     - 8
     - 49 to 50%
   * - reorder tail and sequence
     - 32
     - 6.3%
   * - ready-queue entries
     - 32
     - 3.2%
   * - context-state entries, reorder links
     - 512
     - 0.3 to 0.6%
   * - CSR registers
     - 6
     - 0.1 to 0.2%

What it shows
-------------

* Two thirds of the clock power is at full rate above the gates: the top
  tree (2.20 mW), the ungated leaves (1.88 mW) and the delay buffers
  (0.77 mW). The top tree has 203 buffers for about 800 sinks (190 ungated
  leaves, 592 gates, 12 SRAM branches).
* The 82 delay buffers (six in series at the root, 76 on upper branches)
  exist to even the ungated registers with the gated ones, which sit three
  cells deeper (gate, subtree buffer, BUFx16f leaf). They add about 125 ps
  of insertion at SS at the root.
* The gates' subtrees cost 1.5 mW although most gates open in under 1% of
  cycles, because three gates are open nearly always and their 1,000-odd
  registers hang on BUFx16f leaves.
* The gates are ICGx1 and reach 153.6 ps of output slew at SS.
* The 3,012 ungated registers' clock pins alone take about 0.9 mW of
  switching at TT. Whether some of them load on an event and could sit
  under a gate is a question for the RTL, which this job does not change.

Not checked here: the power of hclk's tree is listed but not broken down
further (0.03 mW); the SRAMs' stated power is outside the script's groups.
