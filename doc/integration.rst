Integration notes
=================

Mindanao-SCHED is one hard block in the pipeline column of the chip. It sits
between the match stage (north) and the stateful ALU array (south), hands
retired descriptors to the next stage (east), and takes its AHB-Lite control
port, clocks, resets and scan on the west edge. These notes give what the
chip must provide and what it can rely on. Ports, fields and registers are
in the Mindanao-SCHED interface document.

Revisions
---------

The block ships in three revisions with the same outline, pins, pin order,
macros, power grid, netlist function and scan chains, so any of them can be
dropped into the same place in the floorplan. Release 1.3 builds them
from the RTL of commit a078496 with revision 1.2's flow, whose clock tree
is built for power (Mindanao-SCHED design plan, section "Clock tree of
base revision 1.2").

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - Flow variant
     - Final database
     - Built by
     - Sign-off configuration
   * - base
     - 820 MHz (1.2195 ns)
     - ``base12``
     - ``build/flow/results/asap7/mindanao_sched/base12/6_final.odb``
     - ``make -f base12.mk final12``
     - ``signoff/mindanao_sched_12.toml``
   * - 850 MHz grade
     - 850 MHz (1.1765 ns)
     - ``base12`` (the base's database)
     - ``build/flow/results/asap7/mindanao_sched/base12/6_final.odb``
     - ``make -f base12.mk final12``
     - ``signoff/mindanao_sched_850_12.toml``
   * - 900 MHz grade
     - 900 MHz (1.1111 ns)
     - ``eco900_12``
     - ``build/flow/results/asap7/mindanao_sched/eco900_12/6_final.odb``
     - ``make -f base12.mk eco900-12``
     - ``signoff/mindanao_sched_900_12.toml``

The base meets 850 MHz without a change (+31.8 ps at SS, run
signoff_release_1_3), so the 850 MHz grade is the base's own database,
signed off with the 850 MHz constraints. The 900 MHz grade is one round on
the base's routed database that only swaps cells to a faster threshold
voltage (96 cells, 0.17% of the base's placed cells, run
signoff_release_1_3), so it keeps every footprint and wire. Its
configuration's frozen list compares it with the base's final database and
keeps ports, logic, pins, pin order, outline and the M8 and M9 layers, and
a goal holds the cells added, removed, resized and moved within 5%.

``make signoff`` builds the base (the base flow's synthesis, floorplan and
placement, then the 1.2 tree, routing, repair and Vt-swap stages of
``base12.mk``), its final stage beside the 900 MHz round, and runs
sign-off with ``--record`` and the project's own checks on each revision,
into ``build/signoff/mindanao_sched_12``,
``build/signoff/mindanao_sched_850_12`` and
``build/signoff/mindanao_sched_900_12``, and fails if any of them fails.
``make handoff`` then writes the views of the three revisions (see below).
It never starts the flow or sign-off, and a revision whose database or
sign-off run is missing fails before anything is written for it.

The die is 305.42 x 75.60 um in every revision (run signoff_release_1_3),
since the floorplan sizes the core from the synthesized area. Earlier
releases' notes and views come from the checkouts of their commits (22c8548
for release 1.2, f12b68b for 1.1), whose die of 306.29 x 75.60 um puts the
east edge and the pins along the long edges elsewhere, so a 1.3 revision
takes an earlier one's place only with its own LEF.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Interface
   * - match stage
     - north
     - ``desc_valid``, ``desc_ready``, ``desc_data``
   * - stateful ALU array
     - south
     - ``issue_valid``, ``issue_data``, ``issue_credit``, ``wb_valid``,
       ``wb_tag``, ``wb_result``
   * - next stage
     - east
     - ``retire_valid``, ``retire_ready``, ``retire_data``
   * - AHB-Lite fabric
     - west
     - slave port, ``hclk``, ``hresetn``
   * - clocks, resets, scan
     - west
     - ``core_clk``, ``core_rst_n``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``

Clocks
------

``core_clk`` and ``hclk`` are asynchronous to each other. The only
crossings are the CSR bridge and the resets, both synchronized inside the
block. In scan shift both clock ports run at 100 MHz in every revision.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Base
     - 850 MHz grade
     - 900 MHz grade
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - functional
     - 1.2195 ns (820 MHz)
     - 1.1765 ns (850 MHz)
     - 1.1111 ns (900 MHz)
     - 35 ps
     - 8 ps
   * - ``hclk``
     - functional
     - 4.0 ns (250 MHz)
     - 4.0 ns
     - 4.0 ns
     - 120 ps
     - 8 ps
   * - ``core_clk``, ``hclk``
     - scan shift
     - 10 ns (100 MHz)
     - 10 ns
     - 10 ns
     - 35 ps and 120 ps
     - 8 ps

The block is timed with these uncertainties, so the jitter of the chip's
clocks at the block's clock pins must fit within them.

Insertion delay
~~~~~~~~~~~~~~~

The block has its own clock trees, so the chip sees a fixed latency from
each clock port to the registers. The table gives the mean arrival of the
rising edge at the register clock pins (9,907 on ``core_clk``, 85 on
``hclk``) and the furthest that any register at a port lies from that mean,
which sign-off limits to 5% of the period (run signoff_release_1_3).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Port registers from the mean (ps)
   * - ``core_clk``
     - SS
     - 384.8
     - 47.5
   * - ``core_clk``
     - TT
     - 286.0
     - 38.6
   * - ``core_clk``
     - FF
     - 231.3
     - 35.1
   * - ``hclk``
     - SS
     - 126.1
     - 20.1
   * - ``hclk``
     - TT
     - 87.9
     - 13.5
   * - ``hclk``
     - FF
     - 67.2
     - 9.8

The arrivals on ``core_clk`` spread over 147.2 ps at SS (sign-off's clock
skew figure, run signoff_release_1_3), and the shift mode gives identical
arrivals. The repair stage's Vt swaps on the tree, the issue gate among
them, bring the port registers from 74.1 ps of the mean in the stage's own
view to 47.5 ps in sign-off's (run record signoff_release_1_3). The
``hclk`` registers arrive in two groups: the 37 behind the bridge's
holding gate (``held_data``, ``held_select``, ``held_write``) at 143 to
146 ps at SS and the other 48 at 111 to 112 ps, so the port registers lie
up to 20.1 ps from the mean, well within the 200 ps bar.

The grades keep the base's clock network and read the same means, spread
and 47.5 ps at SS (run signoff_release_1_3), against bars of 58.8 and
55.6 ps.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
In the constraints the port delays are set against the clock pin of the
register whose arrival lies nearest that mean at each corner. In run
signoff_release_1_3 these are the same in every revision and in both
modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - ``u_context_state/g_context[81].stored_way[0]``
     - ``u_context_state/live[212]``
     - ``u_context_state/g_context[114].stored_set[0]``
   * - ``hclk``
     - ``u_csr/hreadyout``
     - ``u_csr/hreadyout``
     - ``u_csr/u_core_reset_sync/stage1``

A top-level run that times the block's ports should use the same
reference. On ``core_clk`` the reference lies within 0.1 ps of the mean.
On ``hclk`` no register lies near the mean, and the reference
(``u_csr/hreadyout``) arrives 13.6 ps before it at SS, 8.9 ps at TT and
6.2 ps at FF, so a run that takes the mean latency instead moves the
``hclk`` budgets by that much.

The outside share belongs to the neighbour. For an input it is the time
from the clock edge to stable data at the block's pin, and for an output it
is the time from the pin to the neighbour's capturing register, setup
included. The inside figure is what the block keeps, the period less the
outside share and the setup uncertainty. For example, at 820 MHz the match
stage must have ``desc_data`` stable at the pin 487.8 ps after the edge,
and ``issue_valid`` reaches the pin at most 696.7 ps after the edge, which
leaves the ALU array 487.8 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside share
     - Outside, 820 / 850 / 900 MHz (ps)
     - Inside, 820 / 850 / 900 MHz (ps)
   * - descriptor in
     - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - 40%
     - 487.8 / 470.6 / 444.4
     - 696.7 / 670.9 / 631.7
   * - issue out
     - ``issue_valid``, ``issue_data`` out, ``issue_credit`` in
     - 40%
     - 487.8 / 470.6 / 444.4
     - 696.7 / 670.9 / 631.7
   * - write-back in
     - ``wb_valid``, ``wb_tag``, ``wb_result``
     - 45%
     - 548.8 / 529.4 / 500.0
     - 635.7 / 612.1 / 576.1
   * - retire out
     - ``retire_valid``, ``retire_data`` out, ``retire_ready`` in
     - 50%
     - 609.8 / 588.3 / 555.6
     - 574.8 / 553.3 / 520.6
   * - AHB-Lite slave
     - slave inputs and ``hresetn`` in, ``hrdata``, ``hreadyout``,
       ``hresp`` out
     - 2.0 ns of 4.0 ns
     - 2000 in each
     - 1880 in each
   * - scan, shift mode only
     - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - 4.0 ns of 10 ns
     - 4000 in each
     - 5965 in each (chain 8 on ``hclk``, 5880)

Hold budgets are zero both ways. An input must not change before the clock
edge reaches the block's registers at their mean arrival, and no output
changes before then. Each input is timed with a ``BUFx2_ASAP7_75t_R``
driving it and each output with a 4 fF load.

Every data port is driven by or drives a register inside, so the budgets
hold unchanged in every revision. Three places pass one gate and are
constrained like any other port: ``retire_ready`` is the load enable of the
retire output register and its skid buffer, the AHB address-phase decode
feeds ``hreadyout`` and ``hresp``, and the handshake outputs are gated by
the synchronized reset. ``hresetn`` is timed as an ``hclk`` input with the
bus's 2.0 ns, because AHB releases it synchronously and the release acts on
the slave's front end through one gate. Its assertion, which may come at
any time, reaches only the first stage of a two-flop synchronizer, and the
front end stays out of reset until the synchronized copy has fallen too.
``core_rst_n`` has no budget. It is asynchronous, and
only its wire to the first synchronizer stage is bounded, by one core
period.

Resets
------

Both resets are active low and may assert at any time. ``core_rst_n`` is
synchronized on both edges inside the block. The assertion of ``hresetn``
is synchronized as well, and its release, which AHB makes synchronous to
``hclk``, acts at the first ``hclk`` edge after it. The minimum lengths are those of the Resets
section of the Mindanao-SCHED interface document, given here in time at
each speed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Base
     - 850 MHz grade
     - 900 MHz grade
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles and 4 ``hclk`` cycles
     - 48.8 ns
     - 47.1 ns
     - 44.4 ns
   * - ``hresetn``
     - 4 ``hclk`` cycles, released synchronously to ``hclk``
     - 16.0 ns
     - 16.0 ns
     - 16.0 ns

The core reset's length covers the two-flop synchronizer, the clock-gate
latch, the issue and retire pipelines and the 32-cycle round trip of the
ALU array, which takes the same reset. Within three ``core_clk`` edges of
its assertion ``desc_ready``, ``issue_valid`` and ``retire_valid`` are low,
and after its release ``desc_ready`` rises within 8 cycles. The slave
drives ``hreadyout`` high and ``hresp`` OKAY from the third ``hclk`` edge
after ``hresetn`` falls (the fourth when it falls within the setup time of
the first), and an AHB transfer may start in the first ``hclk`` cycle after
``hresetn`` rises.

Rules for the chip
------------------

- The stateful ALU array must take the same ``core_rst_n``. Its longest
  round trip, from an issue word to the last write-back or credit for it,
  must stay under 32 core cycles, so that nothing crosses a core reset.
- The ALU array must give back one credit for each issue word, and must not
  hold more credits than ``CREDIT_LIMIT`` (32 after reset).
- On a bus with several slaves, ``hready`` may be high while this slave is
  in reset. The slave captures a transfer from the first ``hclk`` cycle
  after ``hresetn`` rises.
- The match stage and the next stage must ignore ``desc_ready`` and
  ``retire_valid`` while ``core_rst_n`` is low, unless they take the same
  reset.
- ``scan_en`` and ``test_mode`` must be low in functional operation, and
  ``scan_in`` is held low there, as the functional constraints assume.
  ``scan_out`` is not sampled in functional operation.
- During a scan shift ``scan_en`` and ``test_mode`` are high, both resets
  are held inactive, and every functional and AHB input is held low. The
  shift constraints are written for this.

Scan chains
~~~~~~~~~~~

There are nine chains, so no chain crosses clocks. Each scan flop has only
an inverting output, so the chains invert at every stage. The flow writes
the chain description, with each flop's position and inversion, to
``scan_chains.txt`` in the base's results folder
(``build/flow/results/asap7/mindanao_sched/base12``), and ``make handoff``
copies it into each revision's views as ``mindanao_sched_scan_chains.txt``.
The 850 MHz grade is the base's database and the 900 MHz round keeps the
chains, so the base's file serves all three revisions. The lengths below
are those of the base in run signoff_release_1_3, whose scan shift
simulation passed through all nine chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 5, 7
     - ``core_clk``
     - 1,238
     - true
   * - 1, 3, 6
     - ``core_clk``
     - 1,239
     - inverted
   * - 8
     - ``hclk``
     - 85
     - inverted

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``, both on the M9 straps of
the grid. The supply is 0.7 V nominal (0.63 V at the slow corner). M8 and M9 carry power only, and signals use M2 to M7.
The M9 straps come in pairs every 10.8 um across the whole width, so a strap
of each rail lies under any 10 um bump of a 40 um array.

The chip feeds the block from bumps 10 um wide in two rows, at y 20 and
60 um from the block's lower left corner. ``VDD`` and ``VSS`` bumps
alternate every 20 um along each row, so each rail's bumps are 40 um apart.
Sign-off feeds each M9 strap under a bump at three points, at the row's
height and 4 um either side (y 16, 20 and 24 um, and 56, 60 and 64 um),
which makes 54 ``VDD`` and 48 ``VSS`` points (run signoff_release_1_3).
The static drop below holds only with every one of these bumps in place.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - M9 straps fed, x (um)
   * - ``VDD``
     - 20, 60, 100, 140, 180, 220, 260, 300
     - 20.36, 63.56, 95.96, 139.16, 182.36, 214.76 and 225.56, 257.96,
       301.16
   * - ``VSS``
     - 40, 80, 120, 160, 200, 240, 280
     - 39.96, 83.16, 115.56, 158.76, 201.96, 234.36 and 245.16, 277.56

The bumps at 220 um and 240 um each land on two straps of their rail.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop must stay within 3% on each rail (21 mV at 0.7 V). The
grid is frozen for the ECO, so it was sized for 850 MHz activity with
leakage at the grade's SLVT cap. At 900 MHz activity the drop is 1.94%
(run signoff_release_1_3), still within the limit. Power is taken at TT on
the testbench's workload run in functional mode, and sign-off checks that
the run's clock periods are the mode's. The figures below are those of run
signoff_release_1_3. The 850 MHz grade is the base's database, so its
power differs from the base's only by the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 850 MHz grade
     - 900 MHz grade
   * - total power, workload at TT
     - 83.9 mW
     - 86.4 mW
     - 90.4 mW
   * - of it the 12 SRAMs
     - 69.0 mW
     - 71.0 mW
     - 74.1 mW
   * - of it the clock network
     - 4.6 mW
     - 4.8 mW
     - 5.0 mW
   * - of it leakage
     - 1.7 mW
     - 1.7 mW
     - 1.7 mW
   * - static drop, ``VDD``
     - 1.42% (9.9 mV), worst at a clock leaf buffer at the east edge
     - 1.47% (10.3 mV), same point
     - 1.54% (10.8 mV), same point
   * - static drop, ``VSS``
     - 1.80% (12.6 mV), worst at bank 1 of the result store
     - 1.85% (13.0 mV), same point
     - 1.94% (13.6 mV), same point

The ``VDD`` point lies at (285.6, 65.1) um and the ``VSS`` one at
(298.8, 18.7) um (run signoff_release_1_3).

Estimates
---------

The SRAMs have typical views only, so some figures are estimates and should
be treated with margin:

- Every path into or out of an SRAM takes a 10% derate in place of a slow or
  fast view (5% on cells and wires elsewhere), so its slack is an estimate.
  No port path passes an SRAM, so the port budgets and the models' port arcs
  are not affected.
- Power counts each SRAM at what its typical Liberty tables give for the
  workload plus the 1.2 mW that the sign-off configuration states for it.
  In the base in run signoff_release_1_3 that is 54.6 mW from Liberty and
  14.4 mW stated, together 69.0 mW. The activity comes from a simulation
  without cell delays, so glitch power is left out.
- The static drop is computed from that power, so it is an estimate too.

Hand-off views
--------------

``make handoff`` writes each revision's views into
``build/handoff/base``, ``build/handoff/850`` and ``build/handoff/900``
(the base, and the base's database for the 850 MHz grade, so its layout,
abstract and netlists equal the base's; its models and SDC are the
850 MHz ones). Each timing model is written in a session with its corner
alone.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mindanao_sched.gds``
     - layout, a copy of the final GDS
   * - ``mindanao_sched.lef``
     - abstract with the signal pins, ``VDD``, ``VSS`` and obstructions on
       M1 to M9
   * - ``mindanao_sched_SS.lib``, ``mindanao_sched_FF.lib``
     - timing models at the slow and fast corners
   * - ``mindanao_sched.v``, ``mindanao_sched_physical.v``
     - final netlist, and the same with taps, fill and decap and their
       supply pins
   * - ``mindanao_sched_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction
   * - ``mindanao_sched_func.sdc`` (``mindanao_sched_func_850.sdc`` and
       ``mindanao_sched_func_900.sdc`` for the grades),
       ``mindanao_sched_shift.sdc``
     - constraints of both modes

The top must take four things into account when it uses these views:

- The timing models carry no on-chip variation, so the top must derate the
  block's arcs itself (5% on cells and wires, 10% on the SRAMs).
- The models are written without the constraints' driving cell on the
  inputs, because the top drives those ports with its own cells.
- The hand-off SDCs set their port delays through sign-off's clock-arrival
  helper (``at_mean_arrival``). A top-level flow without it can write the
  budgets above as numbers against the reference registers named there.
  The helper chooses the register at each corner, and the choices differ
  (see the reference table in Port budgets), so numbers must be taken at
  each corner.
- Hold inside the block is +4.8 ps at SS and +8.0 ps at FF in every
  revision (run signoff_release_1_3). At SS the worst path runs from a
  write-back forwarding register into a ready-queue entry, and at FF along
  the scan chain between two context-state registers. Setup at SS is
  +74.8 ps in the base, +31.8 ps in the 850 MHz grade and +5.0 ps in the
  900 MHz grade. Flat timing at the top was not run here. The block leaves
  no more margin than those figures for any difference a flat top-level
  analysis finds on these paths.

The views of the three revisions are built from run signoff_release_1_3,
and the read-back check passes on each (run record signoff_release_1_3).
The models have not been compared with sign-off's own timing of the block
or used in a top-level run.
