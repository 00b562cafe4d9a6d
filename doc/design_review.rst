Design review
=============

The review reads only the requirements and the Mindanao-SCHED design plan,
works concrete cases through them and recomputes the plan's budgets. Rows
R1 to R12 come from a first reading and rows S1 to S3 from a second. Each
row gives the failing case, its severity, the fix in the plan and in the
Mindanao-SCHED interface document, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A descriptor with ALU flags 0x2A on a free index. The issue word needs
       the flags, but neither the ready-queue entry nor the operand store nor
       the link word held them.
     - high
     - The ready-queue entry and the link word carry the flags. Chain heads
       take them from admission.
     - bench: every issue word field checked against its descriptor in every run (``test=workload``, ``test=chain``)
   * - R2
     - The select issues tail T in the cycle in which descriptor A appends
       behind T. Neither reserves a ready-queue slot, the reservation count
       drifts down, and a later wake-up can find the queue full and be lost.
     - high
     - The select reserves from the next-state has-successor bit, including
       a same-cycle append. The admission treats a tail taken by the select
       in that cycle as issued. A live-bit set wins over a clear.
     - bench ``test=ordering`` (append in the select cycle at one credit, 15 offsets) and ``test=stalls`` (reservations); the cycle-level protocol model
   * - R3
     - A chain of five on one index under one new index per cycle. With an
       age order by insertion each wake-up lands behind the new heads and
       the gap grows by a cycle per link.
     - high
     - A woken context enters ahead of every chain head and behind earlier
       woken contexts.
     - bench ``test=ordering``, figure mixed_chain_gap_cycles (5)
   * - R4
     - A no-op takes a context whose result entry holds an older flow's
       result, or X after reset, and retires with it.
     - medium
     - The result is forced to zero at retire for opcode 0.
     - bench ``test=ordering`` and ``test=stalls``, no-ops on reused contexts
   * - R5
     - Indices 0x0000, 0x0040, 0x0080, 0x00C0, 0x0100 all mapped to set 0,
       so a stride-64 stream ran at about 0.16 descriptors a cycle.
     - medium
     - set = index[5:0] XOR index[11:6], tag = index[13:6]. Five live
       indices in one set still stall the input, and the specification
       says so.
     - bench ``test=stalls``, figure stride64_accept_rate_pct (100) and the set-full case
   * - R6
     - A fabric reset after the request toggle reset the request and the
       held fields, so the core performed a torn write and then a second
       one. A core reset during an access replayed it after reset.
     - high
     - Four-phase handshake, bridge reset as a unit, held fields without
       reset loaded at request start, no core access until both sides are
       idle.
     - bench ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``. Sign-off's crossings check passes on the bridge's synchronizers and held fields (run signoff_release_1_3).
   * - R7
     - Context 0 issues, the core is reset, context 0 is reused, and the
       stale write-back marks it done while its real operation is in the
       ALU. A stale credit overfills the counter.
     - high
     - The ALU array shares ``core_rst_n``, whose minimum length exceeds the
       array's round trip. A write-back to a context that is not issued is
       dropped and counted. The credit count restarts at zero.
     - bench ``test=reset_core`` (write-backs and credits in every cycle around the reset) and ``test=stalls`` (dropped write-backs)
   * - R8
     - A core reset in mid-traffic with gated reorder lists. The gates are
       closed, the lists keep old contexts, and retire waits forever.
     - high
     - Each gate's enable includes the synchronized reset and
       ``test_mode``. The minimum reset counts the gate latch.
     - bench ``test=reset_core`` and ``test=reset_both`` (queues and counters empty after reset)
   * - R9
     - Dynamic current rises by 850/820, so a grid that passes at 2.9% at
       820 MHz reaches 3.0% at 850 MHz, and the ECO may not change it.
     - medium
     - The grid is sized for 850 MHz activity with leakage at the SLVT cap,
       and the base aims at 2.8%.
     - static drop on ``VSS``, the worse rail, 1.80% (12.6 mV) at 820 MHz,
       1.85% (13.0 mV) at 850 MHz and 1.94% (13.6 mV) at 900 MHz activity
       (run signoff_release_1_3)
   * - R10
     - No logic between pin and flop was impossible for ``retire_ready``,
       ``hreadyout`` and handshake outputs after a reset.
     - high
     - One level of logic is allowed at these three places and constrained
       like any other path.
     - bench ``test=stalls`` (``retire_ready`` toggling every cycle). Sign-off's sdc and slack checks pass on the routed database (run signoff_release_1_3).
   * - R11
     - The ECO touches at most 2,500 instances, while a base closed at zero
       slack fails every endpoint within 43 ps of the 850 MHz period.
     - medium
     - The base repairs setup with 45 ps of margin and keeps SLVT within
       30%. The 850 MHz slack histogram is taken before the first ECO round.
     - the base meets 1.1765 ns as it stands, with setup +31.8 ps at SS and SLVT at 16.1%, so the 850 MHz grade is the base's own database and touches no cell (run signoff_release_1_3)
   * - R12
     - A 32-bit seed does not define a 32-to-4-bit Toeplitz hash, which
       needs a 35-bit key.
     - medium
     - The seed is extended cyclically to the 35-bit key.
     - the reference model's self-test of the worked example, and bench ``test=model`` (replay of the model's retire words)
   * - S1
     - Round trip 15 cycles, twenty hot indices with waiters and one new
       descriptor a cycle on them. A wake-up enters ahead of every chain
       head each cycle, so a new index is never selected while the traffic
       lasts.
     - high
     - After eight woken grants in a row while a chain head waits, the
       oldest chain head is granted once.
     - bench ``test=ordering``, figure fairness_wait_cycles (14), and the fairness bound of the cycle-level protocol model
   * - S2
     - An AHB write in the first cycle after ``hresetn`` rises, with
       ``hready`` high from another slave. The slave's flops were still in
       synchronized reset, so the write was acknowledged and lost.
     - high
     - The AHB front end is in reset while ``hresetn`` and its two-flop
       synchronized copy are both low, so the release, which AHB makes
       synchronous, acts at once. ``hreadyout`` is high in reset, and an
       access captured before the bridge is ready waits.
     - bench ``test=reset_fabric`` (a write in the first ``hclk`` cycle after the reset, with ``hready`` driven apart from ``hreadyout``)
   * - S3
     - ``core_rst_n`` falls at an arbitrary time and the asynchronous
       assertion drops ``desc_ready`` inside the setup window of the running
       match stage.
     - medium
     - Both edges of each reset are synchronized, and the one registered
       signal drives the synchronous resets and the output gating.
     - every bench run checks that the handshake outputs change only at a clock edge; ``test=reset_core`` and ``test=reset_both``

Clock tree of base revision 1.2
-------------------------------

These rows read the base's clock tree (Mindanao-SCHED design plan, section
"Clock tree of base revision 1.2") against release 1.1's tree broken down
by level (run record clock_power_base). Each row names the trial of run
record clock_tree_trials, or the check, that covers it. Trial t1 is a first
run of the tree stage that shows how the tree builder treats clock gates
whose subtrees it does not build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gate drives its registers itself, but they lie far apart. The
       context-state entries put eight registers over up to 48 x 26 um, and
       an ICGx2 then reaches about 150 ps of clock-pin slew at TT against
       the 60 ps bar.
     - high
     - A gate whose registers spread over more than 30 um (width plus
       height), or that has more than 16, drives leaf buffers, each for a
       group of at most 16 registers within the group span.
     - trials t1 (149 ps) and t3 onward (worst register clock-pin slew at
       TT in each trial's table)
   * - C2
     - The tree builder takes every clock-gate clock pin as a macro sink and
       builds a tree of its own for them, evened with the register tree at
       the gates' clock pins by delay buffers ahead of the register tree. A
       register behind a gate would then come a gate later than an ungated
       one, and a leaf buffer later again where the gate drives leaves.
     - high
     - Measured before fixing: a gate at its own small load is faster than
       a loaded leaf buffer, so the directly driven registers came 28 ps
       before the ungated ones (trial t4). Lifting gates up their tree, by
       count or by latency, widened the spread (t3, t6, t8, t10), because a
       lifted gate hangs on a long upper net. The builder's two delay
       buffers are taken out instead, and no gate is lifted.
     - trials t3 to t13 (registers' arrival by the kind of clock driver,
       spread and hold buffers at the tree and at global routing); t13:
       spread 159.0 ps, 1,925 hold buffers
   * - C3
     - A lifted gate joins an upper net of the gates' tree, which then drives
       several gates far apart: an upper net reached 97 ps of slew at TT in
       trial t1 and 167 ps in trial t2, and the whole subtree below it is
       late.
     - medium
     - No gate is lifted (row C2).
     - top-tree output slew in every trial's table
   * - C4
     - Three gates (the ready-queue matrix, the issue register and the
       admission decision) are open in 98% of the workload's cycles, and six
       counter gates in 49%. Their subtrees are a full-rate clock, so their
       leaf buffers cost as much as ungated leaves.
     - medium
     - Their leaf buffers are the smaller BUFx6f, sized for slew, not
       release 1.1's BUFx16f. Whether those registers need a gate at all is a
       question for the RTL and is left open.
     - clock power by level in each trial; listed as an open item
   * - C5
     - Without release 1.1's 82 delay buffers nothing evens the register tree
       against the gates' tree except the builder's own balancing at its two
       roots.
     - medium
     - Equal delay by construction (row C2): a gate and a leaf buffer are
       both one cell above their registers. The builder's two delay buffers
       at the register tree's root are taken out, since they put the
       ungated registers after the gated ones.
     - spread and hold-buffer count at the tree and at global routing in
       every trial (t9 with them: 180.3 ps; t13 without: 159.0 ps)
   * - C6
     - The SRAM clock buffers hang beside the nearest ungated leaf driver.
       With fewer or larger leaves that driver lies farther from the SRAM,
       and its clock pins see a long wire (134 ps of slew at TT on the
       writeback link SRAMs at global routing in trial t7).
     - medium
     - The branch buffer stands beside the SRAM's clock pins, fed from the
       net that feeds the nearest ungated leaf. Each SRAM's read-data setup
       and input hold are reported with it; a branch one level higher would
       be taken only where the read-data setup calls for it.
     - trials t8 to t13: SRAM slew 39 to 41 ps at TT, at least 281 ps of
       read-data setup at SS and 9.6 ps of input hold at FF (t13)
   * - C7
     - Trials measured with the workload's activity by pin name leave new
       clock buffers without a figure of their own.
     - low
     - Unnamed pins take the activity that the timer propagates from their
       driver, and the script prints how many pins took each kind.
     - the power session of scripts/clock_power.tcl in every trial
