Mindanao-SCHED design plan
==========================

Mindanao-SCHED orders the stateful-register operations of one match-action
pipeline of a SmartNIC. A descriptor that names a register index reaches the
stateful ALU array only after every older descriptor on the same index has
written its result back. Descriptors on different indices issue at one per
cycle, and every descriptor leaves on one of 16 reorder queues in its arrival
order. The block is a flat ASAP7 strip of about 50,000 instances with 12
two-port SRAM macros, closed at 820 MHz. The same database signs off at
850 MHz, and a timing ECO on the routed base that only swaps threshold
voltages makes the 900 MHz grade.

What is seen at the ports and registers is specified in the Mindanao-SCHED
interface document. This plan describes how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``sched_admit``
     - input skid buffer, Toeplitz queue hash, context allocation, index-table
       lookup with forwarding, admission decision, table update, context-store
       writes, link word on append
   * - ``sched_index_table``
     - four ways of 64 sets, one 64x64 SRAM per way, holding tag, wait-list
       tail and pending count
   * - ``sched_context_state``
     - per-context phase, has-successor bit and the (set, way) it joined, and
       the live bit of every (set, way), all in flops
   * - ``sched_ready_queue``
     - ``READY_DEPTH`` entries of 32 bits (context, ALU flags, opcode, index),
       two insert ports, an age matrix and a one-cycle oldest-first select
   * - ``sched_issue``
     - operand read, issue register, outstanding-credit count
   * - ``sched_writeback``
     - write-back register, result-store write, successor lookup in the link
       memory, wake-up insert
   * - ``sched_reorder``
     - 16 arrival-order queues as linked lists of contexts, window fill and
       retire each round-robin over the queues, head-done tracking, header
       and result reads, retire skid buffer, context release
   * - ``sched_csr``
     - AHB-Lite slave on ``hclk`` and the request and acknowledge bridge to
       the core-domain registers and counters
   * - wrappers
     - ``sched_sram_2p_64x64``, ``sched_sram_2p_128x64``,
       ``sched_clock_gate``, ``sched_sync``, ``sched_reset_sync``

Every descriptor takes one of 256 contexts at admission and keeps it until it
retires, so the reorder queues can hold all of them. A descriptor with opcode
0 is complete at admission. A descriptor whose index is not live goes into
the ready queue as a chain head. One whose index is live is appended to the
index's wait list: the link word of the old tail gets the new context with
its ALU flags, opcode and index, and the tail's has-successor bit is set.

Index liveness is kept in flops. A completion never reads the table, because
each way SRAM has one read port and admission uses it every cycle. A context
that completes with no successor clears the live bit of the (set, way) it
recorded at admission. The pending count in the table is therefore the
number of descriptors admitted to the chain since the entry was allocated,
and it is cleared when the entry is reallocated.

Wake-up loop
------------

The loop that bounds a chain runs one step a cycle, counted from a
write-back at the pins in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - write-back register, has-successor check, link memory read address
   * - 2
     - link word read, ready-queue insert
   * - 3
     - oldest-first select, which drives the operand SRAM read address
   * - 4
     - operand read, issue register loaded at the end of the cycle
   * - 5
     - issue word at the pins

Five cycles meet the limit of seven. The select is never pipelined, because
back-to-back issues need the previous grant removed from the queue before
the next select.

The ready queue keeps one age order. A new chain head enters as the youngest
entry. A woken context enters ahead of every chain head and behind earlier
woken contexts, so a chain keeps its five-cycle gap under full-rate traffic
on other indices. Left alone, that order lets a stream of woken contexts on
hot indices pass a chain head forever. To avoid that, after eight woken
grants in a row while a chain head waits, the oldest chain head is granted
once. This costs a woken context at most one cycle, which the two spare
cycles of the loop absorb.

Hazards
-------

1. Back-to-back admissions to one set. The table read of the second
   descriptor comes before the first one's write, so every table update in
   flight is forwarded by (set, way) into the lookup, for all four ways,
   including a way just allocated by a different index. A descriptor that
   waits in the lookup stage keeps the forwarded word, since the table it
   read before the wait misses the update that was forwarded to it.
2. Append against completion. If the tail completes in the cycle in which an
   admission decides to append behind it, the admission treats the index as
   free and the descriptor goes to the ready queue as a chain head. The
   admission's set of the live bit wins over the completion's clear. A
   completion reads the has-successor bit only after every earlier append has
   set it.
3. Ready-queue space. A write-back has no ready, so every wake-up must find a
   slot. One slot is reserved for each issued context that has a successor.
   A new chain head, or an append that gives an issued tail its first
   successor, waits while the free slots equal the reservations. The select
   takes its reservation from the selected context's next-state
   has-successor bit, which includes an append to that context in the same
   cycle, and the admission treats a tail that the select takes in that
   cycle as issued for its wait condition only. The reservation for that
   tail is taken once, by the select, because the protocol model showed
   that counting it at both ends keeps a slot reserved for good.
4. Set full. A descriptor on a new index whose four ways are all live holds
   the input until a way drains. With the XOR set mapping a stride of 64
   spreads over all sets, but random indices can still put five live indices
   in one set.
5. Contexts, credits and limits. No free context, or ``CTX_LIMIT`` reached,
   holds the input. No credit holds the select.
6. Reorder. Admission into an empty queue and retirement of its last context
   in the same cycle are both kept.
7. Write-back across a core reset. The stateful ALU array takes the same
   ``core_rst_n``, and the minimum core reset is longer than its longest
   round trip, so no write-back or credit crosses a core reset. A write-back
   to a context that is not issued is dropped and counted. The credit count
   starts from zero at reset exit.

The ordering protocol is model-checked before the admission, select and
wake-up RTL, as described in the protocol model document.

Memories
--------

All twelve SRAMs are the platform's two-port register files: one read port
and one write port, synchronous read, bit write mask, 218 ps from clock to
data, 50 ps setup and hold. They have a typical view only, so they take a
10% derate and their timing figures are estimates. ``fakeregfile_64x64`` is
8.36 x 28.0 um and ``fakeregfile_128x64`` is 8.36 x 33.6 um, with every
signal pin on the west edge on M4. The project models them itself, because
the behavioural models shipped with the platform have other ports.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Contents
     - Written by
     - Read by
   * - index table
     - 4 x ``fakeregfile_64x64``
     - way 0 to 3: tag, tail, pending count
     - admission
     - admission
   * - header store
     - 2 x ``fakeregfile_128x64``
     - descriptor [127:64], bank by context[7]
     - admission
     - retire
   * - operand store
     - 2 x ``fakeregfile_128x64``
     - descriptor [63:0], bank by context[7]
     - admission
     - issue
   * - link memory
     - 2 x ``fakeregfile_128x64``
     - successor with its ALU flags, opcode and index
     - append
     - write-back
   * - result store
     - 2 x ``fakeregfile_128x64``
     - result
     - write-back
     - retire

Each memory needs at most one read and one write a cycle. A read and a write
of one address in one cycle return the old data, and the RTL forwards where
it matters.

Clocks and resets
-----------------

``core_clk`` (820 MHz in the base, 850 MHz and 900 MHz in the two grades)
and ``hclk`` (250 MHz) are asynchronous. The only crossings are the CSR
bridge and the resets.

Both resets are synchronized on both edges. An asynchronous assertion
reaching the handshake outputs directly could drop ``desc_ready`` or
``retire_valid`` inside the setup window of a neighbour that is still
running, so we take the reset through two flops and use that one registered
signal for the synchronous resets and the output gating. Every flop outside
the synchronizers has a synchronous reset or none, which also suits ASAP7,
whose scan flops have no asynchronous reset. AHB asserts ``hresetn`` at any
time and releases it synchronously to ``hclk``, so the AHB-Lite front end is
in reset while both ``hresetn`` and its two-flop synchronized copy are low.
Assertion then reaches the front end only through the synchronizer, and
release acts at once, so a transfer in the first cycle after the reset is
captured. ``hreadyout`` is high from the third ``hclk`` edge of the
reset.

The bridge is a four-phase request and acknowledge through ``sched_sync``,
reset as a unit: each side is held in reset by its own reset or by a
synchronized copy of the other side's reset, so neither side sees a request
or acknowledge left over from before. Address, data and write flag are held
in flops without reset and loaded only when a request starts. No core access
starts until both sides are idle.

Scan and clock gating
---------------------

Scan uses nine chains, eight on ``core_clk`` and one on ``hclk``, so no chain
crosses clocks. Flops are swapped to scan flops after the floorplan and
stitched by placement after global placement. ``test_mode`` bypasses the
reset synchronizers and opens every clock gate.

Clock gates sit on the ready-queue entries, the per-context arrays, the
reorder lists, the CSRs and the counters, each through ``sched_clock_gate``.
A gate's enable is the functional enable OR the domain's synchronized reset
OR ``test_mode``, so gated flops see the synchronous reset. The minimum
reset length counts the gate latch.

The placer pulls each clock gate toward the logic of its enable, 15.3 um
from the centroid of its flops on average and up to 87.5 um (tree stage of
run signoff_release_1_3). Before the clock tree is built, every gate is
moved to the centroid of its flops, so that its subtree starts among them
and the long wire is the enable. Clock nets route on M4 to M7.

Timing budget
-------------

The slow corner is SS, 0.63 V, 100 C with 5% OCV on cells and nets and 10%
on the SRAMs. Hold is checked at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - Item
     - 820 MHz
     - 850 MHz
     - 900 MHz
   * - core period
     - 1219.5 ps
     - 1176.5 ps
     - 1111.1 ps
   * - setup uncertainty
     - 35 ps
     - 35 ps
     - 35 ps
   * - descriptor and issue ports, 40%
     - 487.8 ps outside, 696.7 ps inside
     - 470.6 ps outside, 670.9 ps inside
     - 444.4 ps outside, 631.7 ps inside
   * - write-back input, 45%
     - 548.8 ps outside, 635.7 ps inside
     - 529.4 ps outside, 612.1 ps inside
     - 500.0 ps outside, 576.1 ps inside
   * - retire port, 50%
     - 609.8 ps outside, 574.8 ps inside
     - 588.3 ps outside, 553.3 ps inside
     - 555.6 ps outside, 520.6 ps inside
   * - AHB-Lite ports
     - 2000 ps outside, 1880 ps inside
     - unchanged
     - unchanged

The inside figure is the period less the outside delay and the setup
uncertainty. Every data port is registered, so these budgets hold in every
revision. Three places take one level of logic and are constrained like any
other path: ``retire_ready`` is the load enable of the retire output register
and its skid buffer, the AHB address-phase decode feeds ``hreadyout`` and
``hresp``, and the handshake outputs are gated by the synchronized reset.

The 850 MHz step takes 43 ps from every core path, and the ECO may touch at
most 5% of the instances. About 2,500 cells cannot repair a base that ends
at zero slack, so the base flow repairs setup with 45 ps of margin over its
820 MHz constraints and keeps SLVT within 30% of the cells, which leaves the
ECO five points of SLVT. The base signs off with the real 820 MHz
constraints. It meets the 850 MHz constraints as it stands (setup +31.8 ps
at SS with SLVT at 16.1%, run signoff_release_1_3), so the 850 MHz grade is
the base's own database signed off with them, and no cell is touched.

The 900 MHz step takes 108.4 ps from every core path, and on the base it
leaves 56 endpoints failing by up to 33.6 ps at SS (run
signoff_release_1_3). The grade is planned as rounds on the routed base in
the order the paths justify. Vt swaps come first, then sizing and buffering
with the touched nets routed again, then cell moves or clock-arrival
changes only where the paths name them as the cause. Each round times the
database with sign-off's Liberty and its own extraction, with the
constraints sourced after the extraction and the three corners in one
session (run record timing_view_900). That session reads port paths up to
2.6 ps away from sign-off's one-corner sessions, so a swap that takes a
cell's hold slack below the smaller of its old value and 5 ps at any
corner is undone (run record stage_view_base12).

The first round swaps 96 cells to a faster Vt (0.17% of the cells as
sign-off counts them), 37 of them in the reorder, 36 in the context state
and 16 in admission. It meets the grade with setup +5.0 ps at SS and hold
+8.0 ps at FF (run signoff_release_1_3), so no second round is made. Hold
and the clock arrivals are the base's, with a mean of 384.8 ps at SS, a
spread of 147.2 ps and the port registers within 47.5 ps of the mean
against the 55.6 ps bar. On the bench workload at 900 MHz the block takes
90.4 mW at TT, and the static drop is 1.94% on ``VSS``.

Floorplan
---------

The block is a strip in the pipeline column. The match stage abuts the north
edge, the stateful ALU array the south edge, the next stage the east edge,
and the AHB-Lite fabric, clocks and scan come in on the west edge. The
outline is 4:1 at a starting utilization of 52%. The macros follow the data
from west to east.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Logic
     - Macros
   * - 0 to 12%
     - CSR bridge, counters, reset synchronizers
     - none
   * - 12 to 48%
     - admission under the descriptor pins
     - index table, four in a row along the north edge
   * - 48 to 75%
     - write-back, ready queue, select, issue above the south pins
     - operand store and link memory along the south edge
   * - 75 to 100%
     - reorder lists and retire toward the east pins
     - header store along the north edge, result store along the south edge

Macros sit flush with the core edge, never two in one column, with their
pins facing a channel of at least 5 um kept for hold buffers. The floorplan
generator finds the macros by name and derives the outline from the
synthesized area. Signal routing uses M2 to M7.

Every SRAM has its 210 signal pins on its west edge, on M4. A soft placement
blockage 3 um wide runs along each west edge, with a 3 um band across the
macro's end toward the middle of the strip, so that pin escapes and the
corners where the south and north rows meet keep their tracks. Without
the blockages, global routing overflows at exactly those places (run record
grt_zero_overflow).

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps with macro grids over the
SRAMs, sparse M7 straps, and an M8 and M9 mesh. M8 and M9 carry power only.
The static drop must stay within 3% on each rail, counting 1.2 mW for each
SRAM. The grid is frozen for the ECO, so it is sized for 850 MHz activity
with leakage at the SLVT cap, and the base aims at 2.8%. On ``VSS``, the
worse rail, run signoff_release_1_3 reads 1.80% in the base, 1.85% in the
850 MHz grade and 1.94% in the 900 MHz grade.

Clock tree of base revision 1.2
-------------------------------

The base's clock tree is built for power. Every register sits one cell
below the tree, behind either a leaf buffer or a clock gate, and nothing is
added only to delay. The release 1.1 tree, which built a subtree below each
gate and evened the ungated registers with the gated ones by 82 delay
buffers, took 6.8 mW, two thirds of it at full rate above the gates (run
record clock_power_base).

Structure
~~~~~~~~~

``core_clk`` enters on the west edge, and the flow buffers the port net to
the tree's root with three BUFx6f. The tree builder builds two H-trees from
the root, both splitting along x first, the strip's long axis (counts from
the tree stage of run signoff_release_1_3):

* the register tree over the 3,027 ungated registers, in leaf clusters of
  up to 28 registers within 35 um, each on a BUFx12;
* the gate tree over the 592 clock-gate clock pins, in clusters of up to
  eight gates within 40 um.

Each gate stands at the centroid of its registers and drives them itself.
A gate with at most 16 registers within 30 um (width plus height) drives
them directly and is sized by their number: ICGx2 up to four, ICGx3 up to
eight, ICGx4 up to 16. A gate with more registers, or with registers spread
wider, is an ICGx5 that drives BUFx6f leaf buffers, each for at most 16
registers within 20 um, and a gate with more than six leaves drives them
through BUFx12 buffers, six leaves each. The tree builder builds nothing
below a gate. It evens its two trees at their sinks with two delay buffers
ahead of the register tree, and these are taken out after the tree is
built. A gate at its own small load is faster than a loaded leaf buffer, so
the ungated registers come out level with the gated ones without them
(trials t9 and t13 in run record clock_tree_trials).

The twelve SRAMs keep their own branch. Their clock pins are taken off the
tree before it is built, and each SRAM gets a BUFx12 beside its clock pins,
fed from the net that feeds the nearest ungated leaf driver, so that it is
clocked with the registers. With these arrivals every SRAM keeps at least
386.6 ps of read-data setup at SS and 8.1 ps of input hold at FF (the
project's clock power script on run signoff_release_1_3's layout), so no
SRAM is moved to another level. Ungated leaves that the builder leaves
wider than 45 um are split like the gates' leaves.

The tree cells are LVT and the gates RVT. The repair stage then swaps
clock cells one Vt faster or slower wherever a port register lies more than
48.8 ps (4% of the period) from the mean arrival at SS, so that the
grades' bars of 58.8 ps and 55.6 ps hold on the same tree. On the base it
swaps 38 clock cells, the issue register's gate among them (run
signoff_release_1_3).

Insertion and spread
~~~~~~~~~~~~~~~~~~~~

The budget at SS follows the stages of the strip, with cell delays at their
loads and wire lengths from the 306 x 76 um outline, as the trials measured
them at global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Wire
     - Delay at SS
   * - port net, west pin to the root
     - three BUFx6f
     - about 120 um along x
     - about 130 ps
   * - H-tree of either tree
     - four to five BUFx12 levels
     - 54, 12, 28 and 6 um segments
     - about 200 ps
   * - leaf driver (BUFx12, or a gate)
     - one
     - up to 35 um
     - about 60 ps
   * - registers' mean
     -
     -
     - about 375 to 390 ps

The spread comes from three offsets: a directly driven gate against a
loaded leaf buffer (about 25 ps), a gate with leaves against one without
(about 40 ps), and a register's distance from its leaf driver. It must stay
within 163.6 ps at SS.

Result
~~~~~~

The base signs off with this tree (run signoff_release_1_3). The clock
network by level at TT on the workload comes from the project's clock
power script on run signoff_release_1_3's layout, parasitics and activity:

.. list-table::
   :header-rows: 1

   * - Level (``core_clk``)
     - Cells
     - mW
   * - top tree
     - 105 (BUFx12, BUFx16f)
     - 1.549
   * - leaf drivers, ungated
     - 141 (BUFx12)
     - 1.663
   * - clock gates
     - 592 (ICGx3 to ICGx5)
     - 0.242
   * - gated subtrees
     - 16 (BUFx12)
     - 0.142
   * - leaf drivers, gated
     - 1,462 (BUFx6f)
     - 0.608
   * - SRAM branches
     - 12 (BUFx12)
     - 0.302
   * - port buffers, dummy loads, ``hclk``
     - 98
     - 0.085
   * - clock network
     - 2,426
     - 4.592

Insertion and slews are sign-off's (run signoff_release_1_3), and the SRAM
figures come from the same clock power script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Budget or bar
   * - mean register arrival at SS / TT / FF
     - 384.8 / 286.0 / 231.3 ps
     - 375 to 390 ps at SS (budget above); at most 380 ps (job)
   * - register spread at SS
     - 147.2 ps
     - at most 163.6 ps
   * - port registers from the mean at SS
     - 47.5 ps
     - 61.0 ps (5% of the period)
   * - register clock-pin slew at TT
     - 47.2 ps
     - 55 ps (job), 60 ps (sign-off)
   * - SRAM clock-pin slew at TT
     - 36.9 ps
     - 60 ps
   * - SRAM arrivals from the register mean at SS
     - -30.4 to +8.3 ps
     - chosen per SRAM from its read-data setup and input hold

The mean lies within the budget but 4.8 ps above the job's 380 ps. The
routed database reads 384.6 ps before the repair stage, so the offset does
not come from the repair's swaps. Its cause was not traced further (run
record signoff_release_1_3).

By the registers' drivers at SS, the registers under a gate alone sit at
353.5 ps, those under an ungated leaf at 355.6 ps and those under a gate's
leaf buffers at 412.8 ps (the project's clock power script on run
signoff_release_1_3's layout). That last offset, about 57 ps for one BUFx6f
stage and its wire, is most of the spread, as the budget above expects.
