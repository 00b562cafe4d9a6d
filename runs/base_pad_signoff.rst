Rebuilt base: routed to the end, first sign-off, post-route repair
===================================================================

Runs base_pad (its detailed route to the end, commit 7bf84e6, in the build
folders of run base_pad, whose stages up to global routing had not changed)
and base_pad_signoff1 (``make signoff`` on that database, same commit).
Both used the flow's thread counts (twelve for detailed routing and the
reroute stage, six for the others).

Detailed routing bounded at 24 rounds
-------------------------------------

Base_pad's first detailed route (record closure_route_density) held one
marker from round 22 to round 52, when the session's end stopped it; rounds
43 and 46 took 21 and 18 minutes. The flow now stops detailed routing after
24 rounds (``DETAILED_ROUTE_END_ITERATION`` in ``flow/config.mk``) and
leaves what is left to the reroute stage (``route_clean.tcl``). At a fixed
thread count the route repeats exactly: the rerun passed the same counts
(36,820, 10,483, 9,293, ... 1) and ended round 23 with the same marker, an
M3 spacing between ``u_context_state/_01969_`` and a VSS via landing at
(18.71, 11.32) um, after 78 min 36 s (peak 26.3 GB).

The reroute stage then ran on a real marker for the first time:

.. code-block:: text

   route_clean: 1 markers in the router's report, 1 signal nets named
   route_clean: wires of u_context_state/_01969_ taken off
   [INFO DRT-0199]   Number of violations = 1.      (rounds 0 to 3)
   [INFO DRT-0199]   Number of violations = 0.      (round 4)
   route_clean: detailed route left 0 violations

Its detailed route took 11 min 48 s (rounds 0 and 1 visit every tile, 5
minutes each; the rest took seconds), 12 min 50 s for the stage.

The Vt-swap stage read setup +56.0 ps at the slow corner and hold -5.2 ps
at the fast corner (three endpoints) on the routed block's own extraction,
swapped four cells slower for hold and stopped at -2.9 ps with no swap left.

First sign-off of the rebuilt base (base_pad_signoff1)
------------------------------------------------------

``SIGNOFF FAIL``: 21 checks passed; gatesim, equiv, rtl, structure, slack,
clocks and electrical failed. Passed, among others: setup at every corner
and mode (worst +56.0 ps at SS in ``func``), register clock-pin slew
(59.5 ps at TT against 60), port buffers, DRC, LVS as far as the kit allows,
IR drop 1.89% (13.2 mV), power 86.4 mW on the bench workload. The first
pass's setup, clock-slew and port-buffer misses were therefore closed by the
fixes of the earlier records; their pending rows failed as obsolete.

The failures, by cause:

1. **A second driver on** ``scan_out[0]`` **in the written netlist**
   (structure: drivers; equiv and rtl: ``u_context_state.live[224]``'s next
   state; gatesim: three seeds of the final netlist; the own scan-shift
   simulation: chain 0 differs at ``scan_out[0]``).

   .. code-block:: text

      fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
      fail registers: 1 of 9975 registers' next states differ from the synthesised netlist: u_context_state.live[224]

   In the database the port is driven only by its buffer
   (``scan_out_buffer_0``, net ``scan_out_net_0``). But an inner net is still
   named ``scan_out[0]``: placement's repair had buffered the last flop's
   output net while the port was on it and the resizer kept the port's name
   on the net it cut off (driver ``wire11379``, load
   ``u_context_state/load_slew11378``). When the tree stage re-stitched the
   chain to a port buffer of its own, that net lost the port but kept the
   name, and the netlist writer wrote it as the port:
   ``BUFx2_ASAP7_75t_L \u_context_state/load_slew11378 (.A(scan_out[0]), ...``
   beside ``assign scan_out[0] = scan_out_net_0;``.

2. **Slew on one context-state net** (electrical: 20 pins at SS, 16 at TT
   and FF, in both modes, worst 379.05 ps against 320 ps at
   ``u_context_state/_13555_/A3``). All are loads of
   ``u_context_state/net9365``, a placement-repair buffer's net (BUFx6f,
   37 loads over 33 x 40 um, 36.7 fF, 9.0 kOhm in 233 segments at
   sign-off's extraction). The flow's final report read the same
   379.05 ps: detailed routing made the net longer than the global route,
   and no stage after it repaired slew.

3. **Port skew at SS** (clocks: 62.3 ps against 61.0 ps, 23 of 757 port
   registers over). The descriptor slot 0's registers,
   ``u_admit/g_slot[0].stored_data[*]``, reach 395.5 ps against a mean of
   457.8 ps; slot 1's reach about 438 ps. Slot 0's clock gate hangs on top-tree
   buffers in SLVT, slot 1's on LVT ones. TT (46.1 ps) and FF (36.1 ps)
   passed. At 850 MHz the bar is 58.8 ps.

4. **Hold in** ``shift`` **at FF** (slack: -4.8 ps, one endpoint,
   ``scan_in[1]`` to ``u_context_state/g_context[31].stored_set[3]``'s SI).
   The Vt-swap stage saw it at -2.9 ps and had no slower cell left on the
   path. ``func`` held +1.2 ps at FF.

Fix: a post-route repair stage
------------------------------

``make repair`` (``flow/scripts/eco.tcl``), between the route and the
Vt-swap stages, on the routed block's own extraction (made in a child
process, since extraction in the session rewrites the wires; record
eco_route_mechanism):

- port registers' clock arrival: every register that a data port reaches
  or that reaches one, beyond 4% of the core period (48.8 ps, under the
  850 MHz bar) from the registers' mean at the slow corner, gets the clock
  buffer nearest to it whose registers all lie on its side of the mean
  swapped one Vt slower (early) or faster (late); the flavours share
  footprint and pins, so no wire changes. A swap is undone if any register
  clock pin below it then exceeds the worst clock-pin slew the tree had
  before the stage (62.6 ps at the slow corner here).
- ``repair_design`` with 5% slew and capacitance margins, since the
  parasitics are the routed block's own (the flow and sign-off read the
  same 379.05 ps).
- ``repair_timing`` for setup and hold with 5 ps margins (twice the 1.9 ps
  gap between the flow's -2.9 and sign-off's -4.8 ps on the scan input).
- new and resized cells legalized around the locked rest, their nets'
  wires taken off and routed again (incremental global and detailed
  routing); the stage fails if a marker remains, and runs again, at most
  three times, with any net whose pin lost its access point (DRT-1231).
- an inner net that bears a port's name is renamed (``scan_out_0_inner``).

A trial of the stage on base_pad's routed database, stopped before
detailed routing (two threads):

.. code-block:: text

   eco: register clock pins' worst slew 62.6 ps before the swaps (SRAMs left out)
   eco: port registers round 1: 129 of 3125 beyond 48.8 ps of the mean 457.8 ps, worst 62.3 ps
   eco: port registers round 2: 116 of 3125 beyond 48.8 ps of the mean 457.9 ps, worst 54.5 ps
   eco: port registers round 3: 0 of 3125 beyond 48.8 ps of the mean 458.0 ps, worst 44.3 ps
   eco: 17 clock cells swapped for the port registers' arrival
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco: 32 nets touched, 16 wires taken off
   eco: inner net scan_out[0] renamed scan_out_0_inner

The stage counts 3,125 port registers where sign-off counts 757: it follows
every combinational path from a port, sign-off's rule is its own. The
larger set only adds candidates; each swap still needs an outlier below it.

Known weaknesses
----------------

- The name clash arises in the tree stage's re-stitch
  (``scan_restitch.tcl``), which leaves the cut-off net its name; the fix
  renames after routing so that the routed base did not have to be rebuilt.
- The clock-arrival swaps act on symptoms of the tree builder's uneven
  top tree (SLVT and LVT branches); the tree itself was not rebuilt.

Release run from a clean checkout (signoff_release_base, signoff_release_850)
----------------------------------------------------------------------------

A fresh clone of commit 7bf84e6 with an empty build folder ran ``make
signoff``. Its synthesis, placement, tree and global route took 35 minutes,
and every database up to the fill cells was byte for byte base_pad's
(``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``route.guide``,
``5_3_fillcell.odb``, compared by MD5). Its detailed route was held 55
minutes so that two routers did not run at once (memory), then ran with the
same counts. When the run reached the Vt-swap stage it was stopped, the
checkout was brought to commit faa0ff0 (the repair stage) and ``make
signoff`` was run again in it; the stamps left every stage up to the fill
cells as it was, and the second call took 79 minutes with the 850 MHz grade.

The repair stage swapped 17 clock buffers, inserted one buffer in series
on ``u_context_state/net9365`` (``repair_design``) and 15 hold buffers, and
routed 32 nets again to no marker (196, 48, 16, 6, 6, 0 markers in six
rounds; 13 min 39 s of detailed routing).

- Base, ``SIGNOFF FAIL``: 27 passed, electrical failed. The netlist, the
  equivalence, the gate-level runs, port skew (44.3 ps at SS), hold
  (+3.9 ps at FF) and every other check passed, and so did the own
  checks. The slew stayed: the series buffer (``wire14336``, BUFx16f) drove
  35 of its 36 loads over much the same wire, 381.2 ps at
  ``u_context_state/_13555_/A3``. Setup fell to +8.5 ps in the flow (the
  worst path ran through that buffer and a 262 ps OA33 stage), and the
  Vt-swap stage brought it back to +24.0 ps at sign-off.
- 850 MHz grade on it, ``SIGNOFF FAIL``: 28 passed, electrical failed on the
  same net (382.1 ps). Round 1 resized 61 cells (0.10%), nothing added or
  moved; setup +13.0 ps at SS at 1.1765 ns, hold +5.0 ps, port skew
  53.7 ps against 58.8 ps, frozen check passed, own checks passed.

Second fix and the base's sign-off (signoff_base_pass)
------------------------------------------------------

The repair stage now splits every net over the slew limit by load before
``repair_design`` (commit ecdd075): ``u_context_state/net9365``'s 36 loads
went under three BUFx6f at the centres of three groups. The run used the
checkout of base_pad (build folders of base_pad_route24, whose stages up to
the fill cells are the release run's, byte for byte) and ``make signoff``
at commit ecdd075; only the repair stage and those after it ran.

.. code-block:: text

   eco: net u_context_state/net9365, 36 loads, split under 3 buffers
   eco: 1 nets over the slew limit split by load, 3 buffers
   eco: 34 nets touched, 16 wires taken off
   eco: detailed route left 0 violations
   vt swap before timing: setup at slow WNS 56.0 ps, TNS 0.0 ps, 0 failing; hold at fast WNS 4.1 ps, TNS 0.0 ps, 0 failing
   SIGNOFF PASS mindanao_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The rebuilt base, before and after the repair stage (sign-off's figures)
   :header-rows: 1

   * - Figure
     - base_pad_signoff1
     - signoff_release_base
     - signoff_base_pass
   * - setup, ``func`` at SS
     - +56.0 ps
     - +24.0 ps
     - +56.0 ps
   * - hold, worst mode and corner
     - -4.8 ps (``shift``, FF)
     - +3.9 ps (``func``, FF)
     - +3.9 ps (``func``, FF)
   * - port skew, ``core_clk`` at SS
     - 62.3 ps (bar 61.0)
     - 44.3 ps
     - 44.3 ps
   * - register clock-pin slew at TT
     - 59.5 ps
     - 59.5 ps
     - 59.5 ps
   * - Liberty slew
     - 20 pins, 379.1 ps
     - 21 pins, 381.2 ps
     - passes
   * - netlist, equivalence, gate-level runs
     - fail (``scan_out[0]``)
     - pass
     - pass
   * - placed cells
     - 58,402
     - 58,418
     - 58,420
   * - verdict
     - FAIL, 21 passed
     - FAIL, 27 passed
     - PASS, 28 passed

Also in signoff_base_pass: IR drop 1.44% on ``VDD`` and 1.89% (13.2 mV) on
``VSS``, power 86.4 mW on the bench workload (69.0 mW of it the SRAMs'),
wire 596 mm with 836,636 vias, DRC clean, SLVT 15.4%, scan shift through
all nine chains and the four-state reset run passed. Its ``runs/signoff.csv``
rows are that run's ``--record``. Its routed block is pictured in
``signoff_base_pass.png`` (layers M2 to M9) and ``signoff_base_pass_units.png``
(cells by unit, as in the earlier unit pictures).

.. figure:: signoff_base_pass_units.png

   signoff_base_pass, cells coloured by unit: context state blue (west),
   CSR bridge purple, admission red, ready queue green, reorder orange,
   SRAMs dark grey, clock-tree and repair cells grey.

Not done here
-------------

- No single ``make signoff`` from a clean checkout of commit ecdd075 or
  later had run when this record was written: the release run's flow went
  through two commits, and the passing run reused base_pad's build folders
  up to the fill cells. That run was made later from a clean checkout of
  commit 4699eb6 (run record signoff_release_clean, 3 h 37 min): both
  revisions ``SIGNOFF PASS``, with databases byte for byte those of
  signoff_base_pass and signoff_850.

The 850 MHz grade on the signed-off base (signoff_850)
------------------------------------------------------

The same ``make signoff`` then ran round 1 (``eco/round1_vt_swap.tcl``) on
signoff_base_pass's routed database and signed the grade off:

.. code-block:: text

   vt swap before timing: setup at slow WNS 13.0 ps, TNS 0.0 ps, 0 failing; hold at fast WNS -6.3 ps, TNS -118.4 ps, 45 failing
   vt swap: 55 instances swapped, 0 added, 0 moved, 0 changed footprint, 0 nets added
   SIGNOFF PASS mindanao_sched_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The flow's hold view at the grade's constraints stayed at -5.0 ps on 28
endpoints after the round (no slower cell left); sign-off read hold
+5.0 ps at FF, so the flow's view is pessimistic there. The cause was
found later (run record hold_850_flow_view): the flow's written SDC keeps
the input delays' reference register chosen when it was written, 10.2 ps
early at the fast corner against the register that sign-off chooses
there. Sign-off: setup +13.0 ps (``func``, SS), 55 cells resized
(0.09% of the base's 58,420), frozen check passed on ports, logic, pins, pin
order, outline, M8 and M9, port skew 44.3 ps against 58.8 ps, IR drop
1.94%, 89.0 mW, SLVT 15.4%; own checks passed. The whole ``make signoff``
call took 71 min 45 s. Picture: ``signoff_850.png``.
