Release 1.3: the mended reorder fill and fabric reset to sign-off (signoff_release_1_3)
=====================================================================================

Faults and fixes
----------------

Two RTL faults of release 1.2 (and 1.1), both mended in commit a078496.

The reorder moved one context per cycle from a queue's list into its
two-entry window, and chose the queue with a fixed priority toward queue 0
(first the queues whose window would be empty, then any with room). The
retire arbiter is round-robin but sees only the windows, and an admission
into an empty queue makes that queue urgent in the same cycle, so while
lower-numbered queues kept receiving descriptors a higher queue whose window
had emptied was never filled: its complete descriptors stayed invisible and
retire slots went empty. The fill now rotates as the retire arbiter does,
over the urgent set and then the room set, with the rotation taken from a
register of the last queue chosen, so that the mask adds nothing behind the
late next-state signals. A queue whose window is empty stays urgent until it
is chosen, so it is chosen within 16 cycles. The interface's Ordering
outcomes now give the bound that follows: from 17 cycles after the later of
a descriptor's completion and its queue's previous retire, at most 18 retire
words of other queues are taken before it (15 for one round of the arbiter,
up to three already selected).

The AHB-Lite front end took ``hresetn`` straight as its synchronous reset,
so an asynchronous assertion reached the D inputs of ``hreadyout``,
``hresp``, ``core_pending`` and ``hrdata``, the bridge's request flop and
acknowledge synchronizer, the fabric reset flop and, through
``request_start``, the enable of ``u_held_gate``. The front end is now in
reset while ``hresetn`` and its two-flop synchronized copy are both low:
assertion waits for the synchronizer, and release, which AHB makes
synchronous, acts at once, so the first transfer after it is still taken
(design review row S2). ``hreadyout`` is high from the third ``hclk`` edge
after the fall (the fourth if it meets the first edge's setup time), and
``hresetn`` must stay high two ``hclk`` cycles before it falls again. Its
timing entry is unchanged: the release is still an ``hclk`` input with the
bus's 2.0 ns.

Tests
-----

Bench (commit 5f62c78): at every retire word each other queue whose oldest
descriptor has been complete since T + 17 counts it, and a 19th word fails.
A write-back's cycle is exact; for a no-op the acceptance cycle stands in
for admission in ``test=workload`` and the queue-15 case (stricter), and
elsewhere the first later issue or retire (looser). ``test=ordering`` starts
with the queue-15 case (A with opcode 1 and a 20 to 29 cycle ALU round
trip, ten no-ops behind it, then 1,500 no-ops to queues 0 to 14). The
reset response is checked from the fourth ``hclk`` edge, an idle slave's
from the first.

.. list-table:: Largest count of other queues' words (limit 18)
   :header-rows: 1

   * - Run
     - Release 1.2 reorder
     - Mended reorder
   * - ``test=workload``
     - fails (at least 42, stopped after 10 errors)
     - 0
   * - ``test=ordering``
     - fails (1,439 in the queue-15 case)
     - 0
   * - ``test=random`` (seeds 1, 2, 6), ``stalls``, ``reset_core``
     - 17
     - 17

The random runs start their count at the looser point and do not tell the
two designs apart; the bound is exercised where the count is exact or
stricter.

Own check ``make reset-reach`` (commit 9092b41): yosys synthesizes the RTL
to generic gates, the check finds ``hresetn``'s two-flop synchronizers by
structure, holds each second stage at its released value, folds constants
and lists what ``hresetn`` still reaches.

.. code-block:: text

   mended RTL:
   loads of hresetn with the second stages held: 1
     first stage  u_csr.u_hresetn_sync.stage1 D (data)  $_DFF_P_  rtl/sched_sync.sv:15
   PASS hresetn reaches only the first stages of its synchronizers

   release 1.2's CSR (make reset-reach-selftest):
     unsynchronized  u_csr.hreadyout = hreadyout R (synchronous reset)  $_SDFFE_PN1P_
     unsynchronized  u_csr.u_held_gate.u_cell ENA (enable)  ICGx1_ASAP7_75t_R
     ... 42 items, hrdata's 32 bits among them
   FAIL no synchronizer of hresetn was found, so every load above is unsynchronized

It is zero-delay and structural on generic gates: it shows neither that the
mapped gate stays glitch-free nor anything of metastability, and it assumes
``hresetn`` has been high two edges, as the interface now asks.

Layout
------

The mended RTL went through release 1.2's flow unchanged up to detailed
routing: the base flow's synthesis, floorplan and placement (six threads),
the 1.2 tree and global routing, detailed routing on twelve threads. At
placement the worst path into the fill choice (``fill_queue``, slow corner,
ideal clocks) had 217.3 ps of slack against 253.4 ps on release 1.2's RTL
placed the same way; after the tree, timed at 900 MHz, the reorder's worst
endpoint read -48.5 ps (124 endpoints below +30 ps) against -72.1 ps (187)
on the old RTL, the admission's -62.2 ps (34) against -43.2 ps (5). The
rotation adds about 50 ps of logic behind the retire arbiter at the slow
corner, which this placement more than made up for elsewhere in the
reorder. Global routing read setup +22.4 ps
and hold +9.6 ps (1.2: +46.6 and +9.9), detailed routing ended with no
violation after its ninth round, and the reroute stage found nothing.

The repair stage's port-register step could not bring every register at a
port within its 48.8 ps bar: after three rounds of Vt swaps on the clock
tree, 37 issue-word registers sat up to 60.4 ps late at SS under the issue
gate, with every buffer below the gate already in SLVT, and the step found
no cell left to swap. That is inside the base's 61.0 ps bar but beyond the
900 MHz grade's 55.6 ps, and the grade's round does not touch the tree.
The step now takes clock gates as it takes buffers (commit 28a4eba); a
what-if of its rounds on the routed database at SS gave 48.6 ps with the
issue gate one Vt faster, and the stage's run did the same:

.. code-block:: text

   eco: port registers round 3: 37 of 3141 beyond 48.8 ps of the mean 385.0 ps, worst 60.4 ps
   eco: clock cell u_issue/u_issue_gate/u_cell ICGx5_ASAP7_75t_R to ICGx5_ASAP7_75t_L
   eco: port registers round 4: 0 of 3141 beyond 48.8 ps of the mean 384.8 ps, worst 48.6 ps
   eco: 38 clock cells swapped for the port registers' arrival

The stage then repaired hold (before it -30.7 / -16.1 / -10.3 ps at SS /
TT / FF), rerouted 141 nets with no violation, and left setup +74.8 /
+206.7 / +265.3 ps and hold +4.8 / +10.3 / +8.0 ps (one corner per
session, both modes alike in hold). The Vt-swap stage had nothing to do.

The 900 MHz round on the routed base:

.. code-block:: text

   round1 before setup at SS: WNS -33.6 ps, TNS -648.5 ps, 56 failing
   round1: stopped, margin met; 96 cells swapped, 0 refused for hold
   round1 changes: 0 added, 0 removed, 96 resized, 0 moved
   round1 after setup at SS: WNS 5.0 ps, TNS 0.0 ps, 0 failing
   round1 after hold at FF: WNS 8.0 ps, TNS 0.0 ps, 0 failing
   round1 after: SLVT 9156 of 56640 standard cells, 16.17%

Of the 96 swapped cells 37 are in the reorder, 36 in the context state, 16
in admission, 6 in the index table and one is a placement buffer (the
round's list of swaps, ``5_1_round1.tsv``); on release 1.2's base the
round swapped 68.

What was run
------------

A clean clone of commit a078496 with ``build`` linked to a new, empty
folder ran ``make -f base12.mk swap12`` (the base flow's synthesis,
floorplan and placement, then base 1.2's tree, global routing, detailed
routing and repair stage). It was stopped inside the repair stage once
its port-register step had come out at 60.4 ps (above). After commit
28a4eba the clone was brought to it and the same commands ran again: the
stamps compare the content of each stage's inputs, which are the same at
both commits up to detailed routing, so only the repair stage and what
follows ran. Then base 1.2's final stage beside the 900 MHz round, and
one ``make signoff`` (5,050 s), which found the layout done and ran
sign-off with ``--record`` and the own checks on the base, the 850 MHz
grade and the 900 MHz grade, one after another:

.. code-block:: text

   start Sat Dec 26 20:22:12 UTC 2026 commit 28a4ebaa85ef3a44c5eca19afcfe2ef8acd30242
   make signoff rc=0 elapsed 5050 s end Sat Dec 26 21:46:22 UTC 2026

The base's run with ``--record`` had no locked files beside the checkout,
so its ``lock`` item was not applicable. A second run of the base's
configuration, with them beside it and without ``--record``
(``--out build/signoff/mindanao_sched_12_lock``), compared the lock and
the figures just recorded. ``make -f base12.mk clock-power-base12`` gave
the clock network by level, and ``make handoff`` wrote the three
revisions' views (12 minutes; the read-back check passed on each). Sign-off
draws the same two surviving mutants as in 1.2, 91 and 97;
``make mutant-proofs`` on the mended RTL proved both again (803 s):

.. code-block:: text

   mutant 91: miter PASS, same miter on a caught mutant UNKNOWN
   mutant 91: miter environment PASS, same proof on a known-bad issue unit FAIL
   mutant 97: miter PASS, same miter on a caught mutant UNKNOWN

This is not one ``make signoff`` from an empty build folder at 28a4eba.
The stages up to detailed routing have the same inputs at both commits and
the flow repeats at its fixed thread counts, so such a run should give the
same databases, but it was not run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mindanao_sched_12: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1255 shift cycles at 10 ns, 103 s
   xcheck: PASS 1444 samples of desc_ready, issue_valid, retire_valid, hreadyout, hresp known in 400 core cycles after 40 core and 4 fabric reset cycles
   slvt_share: PASS SLVT is 16.1% of the standard cells (limit 35%, aim 30%)
   utilization: PASS within 49% to 56%

   SIGNOFF PASS mindanao_sched_12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (second run)

   SIGNOFF PASS mindanao_sched_850_12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1255 shift cycles at 10 ns, 107 s
   slvt_share: PASS SLVT is 16.1% of the standard cells (limit 35%, aim 30%)

   SIGNOFF PASS mindanao_sched_900_12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS 9 chains, 1255 shift cycles at 10 ns, 124 s
   slvt_share: PASS SLVT is 16.2% of the standard cells (limit 35%, aim 30%)

``xcheck`` passed on all three databases. ``runs/signoff.csv`` is committed
as the run wrote it: ``--record`` replaced the rows of the three 1.2
configurations with this run's. The timing excerpts ``timing_base13.rst``,
``timing_850_13.rst`` and ``timing_900_13.rst`` come from its reports.

Before and after
----------------

Release 1.2's figures are those of run records signoff_base12 and
signoff_grades_12.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - release 1.3
   * - synthesized cells, placed cells
     - 52,864, 56,699
     - 52,623, 56,640
   * - die
     - 306.29 x 75.60 um
     - 305.42 x 75.60 um
   * - setup, func SS / TT / FF (ps)
     - +72.9 / +220.8 / +288.5
     - +74.8 / +206.7 / +265.3
   * - hold, func and shift, SS / TT / FF (ps)
     - +8.5 / +11.4 / +7.4
     - +4.8 / +10.3 / +8.0
   * - core_clk port registers from the mean, SS (ps)
     - 50.2
     - 47.5
   * - hclk port registers from the mean, SS (ps)
     - 19.5
     - 20.1
   * - mean register clock arrival, SS (ps); spread
     - 372.8; 152.4
     - 384.8; 147.2
   * - register clock-pin slew, TT (ps); SRAM clock pins
     - 46.5; 36.9
     - 47.2; 36.9
   * - power on the workload at TT (mW); clock network
     - 83.91; 4.535
     - 83.85; 4.592
   * - IR drop, VSS and VDD
     - 1.88% and 1.42%
     - 1.80% and 1.42%
   * - SLVT share
     - 15.8%
     - 16.1%
   * - 850 MHz: setup at SS, power
     - +29.9 ps, 86.4 mW
     - +31.8 ps, 86.4 mW
   * - 900 MHz: cells swapped, setup at SS, power, IR on VSS
     - 68, +5.4 ps, 90.5 mW, 2.03%
     - 96, +5.0 ps, 90.4 mW, 1.94%

The clock network's groups against release 1.1's base (run record
signoff_base12): sequential 5.257 mW (+0.031), combinational 5.035 mW
(-0.35), leakage 1.730 mW (-0.016). The mean register clock arrival at SS
is 384.8 ps, 4.8 ps above release 1.2's 380 ps target; the tree stage and
its settings are unchanged, and the mean was already 384.6 ps on the
routed database before the repair stage, so it comes with the new
placement. It was not traced further.

Picture
-------

``signoff_release_1_3.png`` (``scripts/gds_picture.py``): the base's
routed block with its clock wires by role, as in signoff_base12.

Not done or not checked
-----------------------

* One ``make signoff`` from an empty build folder at 28a4eba (above).
* The picture of the 900 MHz round's swaps: ``flow/scripts/unit_picture.py
  --mark`` stopped, since two names in the round's list were not found in
  the final database (the first ``u_index_table/g_way[0].u_way/place7627``);
  not followed up.
