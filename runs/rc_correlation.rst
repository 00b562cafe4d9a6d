Parasitic estimates against sign-off extraction
================================================

The flow repairs timing at global routing on estimated parasitics
(``estimate_parasitics -global_routing`` with the layer figures of
``flow/scripts/wire_rc.tcl``), while sign-off times the detailed-routed block
on OpenRCX's SPEF. On build ``mindanao_build_h1`` the two disagreed by 49 ps
of setup at the slow corner: +45.9 ps after repair at global routing, -3.3 ps
at sign-off. Hold was repaired to +5 ps and came out at -8.5 ps at the fast
corner (24 scan inputs below zero) and -2.7 ps at the typical corner.

This run measures the gap net by net and stage by stage, and proposes new
estimate figures in ``flow/scripts/wire_rc.tcl`` (then a proposal beside it, now taken into the flow).

Method
------

Every timing below uses sign-off's own setup: the libraries of its corner,
``constraints/mindanao_sched_func.sdc`` with the sign-off SDC helper,
propagated clocks and on-chip variation. The estimate side is
``5_1_grt.odb`` with the estimate under test; the extraction side is the
sign-off layout (``final.odb``) with its SPEF, and it reproduces sign-off
exactly:

.. code-block:: text

   est  5_1_grt.odb, wire_rc.tcl   worst max 0.0459 ns
   ext  final.odb, SS.spef         worst max -0.0033 ns
   ext  final.odb, FF.spef         worst min -0.0085 ns
   ext  final.odb, TT.spef         worst max 0.2034 ns, worst min -0.0027 ns

The worst hundred setup endpoints are taken from the extraction (95 of them
in ``u_reorder``, 2 at SRAM pins). For each one we compare the reported paths
in full: launch and capture clock latency, wire and cell delay of the data
path, CRPR and the library check. Net R and C come from the SPEF that
``estimate_parasitics -global_routing -spef_file`` writes and from sign-off's
SPEF. Per-layer lengths come from ``grt::route_layer_lengths`` on
``5_1_grt.odb`` and ``drt::route_layer_lengths`` on the routed layout. The
scripts (OpenROAD Tcl and Python) were run from a scratch folder,
``/var/cache/mindanao_rc``, and are not part of the repository. Each
timing ran on one thread.

Where the 49 ps go
------------------

On the worst hundred setup paths the estimate was 45 ps optimistic on
average. Split by path section (estimate minus extraction, ps):

=====================  ========  ========
Section                Platform  Proposal
=====================  ========  ========
launch clock latency   +13.45    +29.90
capture clock latency  +9.64     +24.37
data path, wires       -25.84    -11.39
data path, cells       -22.69    +8.84
CRPR                   +0.86     +2.02
library setup          -0.36     -0.20
slack                  +45.25    -1.14
=====================  ========  ========

Nearly all of the gap is in the data path: the wires themselves and the
cell delays that their extra load and slew cause. The clock is estimated
late on both sides of the path, so its error mostly cancels and costs about
4 ps of skew. The SRAM derate is the same in both timings and touches only
2 of the hundred endpoints, so it plays no part.

On the 262 data nets of those paths the extracted C is 6% above the
estimate (862 against 814 fF) and R 4% below (202 against 211 kohm), while
over all 58,351 signal nets C is 2% below and R 13% below. The error grows
with the net: of the stages on those paths, nets estimated under 2 fF come
out 20% lighter and nets over 20 fF 16% heavier. Typical stage on the worst path
(``u_reorder/fill_queue[14]`` to ``u_reorder/g_queue[7].stored_list_head[4]``):

.. code-block:: text

   driver                  load cap est/ext fF   wire ps est/ext   slew ps est/ext
   u_reorder/place7934/Y   20.20 / 23.73          9.9 / 13.7       117.0 / 138.6
   u_reorder/place7246/Y   36.47 / 40.56         38.2 / 50.5       150.1 / 181.7
   u_reorder/place7245/Y   21.14 / 25.04          8.5 / 12.4        86.0 / 103.4

Detours are not the cause. Detailed routes are shorter than global ones
(0.908 over all signal nets, 0.964 on the critical ones), but they move wire
from M2 to the layers above and use far more vias. On the critical nets M2
falls from 26% to 16% of the length while M4 rises from 20% to 25%, and V2
cuts grow from 1,063 to 2,750, V3 from 295 to 1,185. The extracted C per
routed micron is 0.187 fF on signal nets (0.190 on the critical ones),
against about 0.173 fF per global micron in the estimate.

Per layer (R in kohm/um, C in fF/um). The rules columns read
``rcx_patterns.rules`` for a wire between M(n-1) and M(n+1): the resistance
table, and the coupling to both neighbours plus fringe at the table's
smallest spacing and at twice the pitch. The fitted columns are
least-squares fits of extracted net C on the routed lengths of signal nets
longer than 30 um (5,014 nets).

=====  ========  ========  ========  =========  =========  ==========  ==========  ========
Layer  setRC R   rules R   setRC C   rules C,   rules C,   fit C on    fit C on    proposal
                                     min space  2x pitch   detailed    global      C
=====  ========  ========  ========  =========  =========  ==========  ==========  ========
M2     0.0462    0.0297    0.1845    0.196      0.072      0.158       0.119       0.2067
M3     0.0363    0.0313    0.1540    0.202      0.080      0.188       0.222       0.1724
M4     0.0203    0.0180    0.1894    0.224      0.107      0.209       0.211       0.2122
M5     0.0193    0.0190    0.1716    0.227      0.107      0.204       0.206       0.1922
M6     0.0119    0.0119    0.1761    0.249      0.096      0.174       0.181       0.1973
M7     0.0125    0.0125    0.1470    0.275      0.106      0.197       (too few)   0.1647
=====  ========  ========  ========  =========  =========  ==========  ==========  ========

The platform's R matches the rules from M5 up. On M2 and M3 it is higher
than the rules, probably to stand for the vias and pin access that the
global route does not show. The fits split M2 and M3 poorly, because nearly every short
net uses both, but their combined figure is close to the platform's. The
layers above are 3% (M6) to 20% (M5) heavier than the platform on the
global lengths.

Proposal
--------

Several candidates were timed on ``5_1_grt.odb`` against the same
extraction (estimate minus extraction, worst hundred setup paths, ps):

=================================================  ======  ======  =====  ======
Layer figures                                      mean    median  rms    worst
=================================================  ======  ======  =====  ======
platform (``wire_rc.tcl``)                         +45.25  +43.28  46.58  +45.87
C x1.10                                            +6.61   +3.52   11.70  +4.24
C x1.08, R x1.10                                   +2.56   -0.86   10.40  +1.84
C x1.12 (proposal)                                 -1.14   -4.35   9.47   -4.33
C x1.10, R x1.10                                   -5.30   -8.99   11.19  -6.84
C x1.16 on M2-M3, x1.08 on M4-M7                   -1.90   -3.54   10.27  -1.56
C x1.08 on M2-M3, x1.10 to x1.20 above, R x1.08    -9.26   -10.70  12.89  -16.76
=================================================  ======  ======  =====  ======

The worst column is the estimate's worst setup slack, which is -3.27 ps at
sign-off. The proposal row was timed again with the final
``wire_rc_proposal.tcl`` and gave the same figures.

We propose a flat 12% on every layer's capacitance and the platform's
resistance. It has the smallest scatter, a mean 1 ps on the pessimistic
side, and reads the worst endpoint 1 ps below sign-off. Weighting the upper
layers as the fits suggest makes things worse, because at global routing the
clock nets take the same layer figures: ``estimate_parasitics
-global_routing`` ignores ``set_wire_rc``, so ``set_wire_rc -clock -layer
M5`` in ``wire_rc.tcl`` does nothing at this stage (the estimated clock C
equals the layer figures times the routed lengths exactly). Clock wire is
53% on M4 to M6 (79% on the critical paths), and the extracted clock on the
critical paths is 11% lighter than estimated, so every increase there raises
both latencies.

Placement needs a change as well. ``estimate_parasitics -placement`` on the
same block, with the platform's signal wire (0.0323 kohm/um, 0.1733 fF/um),
reads the worst hundred paths 101 ps optimistic. With ``set_wire_rc
-signal`` at 0.0373 kohm/um and 0.218 fF/um the mean is -1.5 ps. The clock
keeps the platform's M5 figures, given in full: taken from the corrected M5
they put the clock latency 8 to 14 ps late on these paths.

==========================================  =========  =========
Estimate against extraction, SS setup       Platform   Proposal
==========================================  =========  =========
global route, worst slack (ext -3.27 ps)    +45.87     -4.33
global route, worst 100 mean difference     +45.25     -1.14
global route, worst 100 rms difference      46.58      9.47
placement, worst slack                      +75.64     -7.14
placement, worst 100 mean difference        +101.29    -1.51
placement, worst 100 rms difference         102.90     15.71
==========================================  =========  =========

Hold and slew margins
---------------------

Hold is not helped by the new figures. Over all 9,966 scan inputs the
estimate and the extraction agree on average (0.0 ps before, +0.5 ps with
the proposal). The endpoints that end up worst at sign-off are simply those
that the estimate read too well, and on the 26 worst paths that could be
matched stage by stage most of it was in the capture clock (4 ps early in
the estimate):

===================================================  ========  ========
FF hold on scan inputs, estimate minus extraction    Platform  Proposal
===================================================  ========  ========
worst hold slack (ext -8.53 ps)                      +3.47     +2.61
worst 25 by extraction, mean                         +9.92     +9.71
worst 25 by extraction, largest                      +18.65    +18.25
worst 200 by extraction, mean                        +6.30     +6.28
all scan inputs, 99th percentile                     +8.57     +9.07
===================================================  ========  ========

At the typical corner (proposal) the worst 25 differ by 10.4 ps on
average and the 99th percentile is 11.1 ps. We suggest a
``HOLD_SLACK_MARGIN`` of 10 ps. It covers the 99th percentile and the mean
of the worst 25 at the fast corner, but not the largest single gap of
18 ps.

Slew on high-fanout nets (fanout over 16, estimated slew over 100 ps) is
low in the estimate. The worst case is the ``test_mode`` tree to the
context clock gates' SE pins (``u_context_state/net9072``, 45 loads):
21.8 fF estimated, 26.4 fF extracted.

===================================================  =========  =========
SS slew on high-fanout nets                          Platform   Proposal
===================================================  =========  =========
test_mode net, estimate / extraction (ps)            312 / 374  332 / 374
extraction / estimate, mean (1,716 and 1,763 nets)   1.051      1.002
extraction / estimate, 90th percentile               1.200      1.130
extraction / estimate, 99th percentile               1.369      1.290
pins over the 320 ps limit in the estimate           0          29
===================================================  =========  =========

With the proposal, ``repair_design`` sees the ``test_mode`` tree over its
limit. A ``SLEW_MARGIN`` of 15% covers the 90th percentile of the ratio and
the ``test_mode`` tree (ratio 1.125). The 99th percentile would need 23%.

Not checked
-----------

- The proposal was checked only by re-timing the existing ``5_1_grt.odb``.
  No flow was re-run with it, so the repair it drives, the routes that follow
  and sign-off on such a block are unknown.
- The placement figures were fitted on the block after global routing, with
  its repair buffers in place, not on ``3_place.odb``. Clock-tree synthesis,
  which takes ``set_wire_rc -clock``, was not run with them.
- Setup was correlated in functional mode at the slow corner, hold at the
  fast and typical corners. Shift mode was not timed.
- The clock's error at global routing is left in: latency is now read about
  25 to 30 ps late on the worst setup paths, and their skew about 5 ps
  pessimistic. ``set_layer_rc`` cannot correct clock and
  signal nets apart.
- The rules columns are a plain reading of the table (two neighbours at
  one spacing) and were not checked against a test structure.
