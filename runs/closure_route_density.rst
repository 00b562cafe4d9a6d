Detailed routing in the context-state corner
============================================

Run signoff_base stalled in detailed routing (record signoff_base_route):
711 violations after round 10 and 604 after round 12, nearly all between
x 30 and 50 um and y 0 and 20 um, in the context state. This record reads
that corner in three databases of the same floorplan: the first full pass
(first-pass layout, which routed clean in 17 rounds), signoff_base, and run
base_route_r4, which keeps signoff_base's placement and reruns the tree with
the fix below.

Where the violations were
-------------------------

In the report of signoff_base's round 10 (``5_route_drc.rpt-10.rpt``),
593 of 604 violations lie in the 15 x 15 um patch at x 30-45, y 0-15 um:
end-of-line keep-outs (327), shorts (171), end-of-line spacing (73) and cut
spacing (58), on M2 to M4. The nets named most often are context-state nets
that placement's repair buffered (``net9443``, ``net9365``, ``net9449``,
``net9349``, ...): each is driven by a BUFx2 to BUFx5 and has 23 to 46
loads over 10 to 35 um, the entries' shared update and select signals.

Cell area in windows of 10 x 10 um and 20 x 20 um at global routing (the
same tally for each database; taps, fill and SRAMs not counted):

.. code-block:: text

                                        first pass   signoff_base   base_route_r4
   x 30-40, y 0-10 (um2 of 100)                 6         71.3          51.7
   x 40-60, y 0-20 (um2 of 400)             327.7        353.2         351.8
   BUFx16f in x 30-60, y 0-20                 180          460             -
   gated leaves split / buffers added           -      421 / 439       101 / 119

In the first pass the corner at x 20-40, y 0-20 um was nearly empty (14%);
in signoff_base the placement, made from the RTL of commit 2622837, filled
it to 49%, and 71% in the 10 um window where the violations sat.

Of the 460 BUFx16f in x 30-60, y 0-20 um, 421 gated leaves had been split
by ``clock_leaves.tcl``: the context-state entries have eight flops under
each gate, spread over up to 45 um, and the tree gives each entry a root
and two leaves of two to four flops, each a BUFx16f. Splitting those leaves
added 439 buffers, most of them in this corner, and the legalizer pushed the
cells they displaced into the near-empty strip at x 30-40 um.

Fix
---

Only leaves of five sinks or more are split (``leaf_min_sinks`` in
``flow/scripts/clock_leaves.tcl``). The split was made for the ready-queue
entries, whose leaves drove up to 33 flops; on the first full pass no pin
of a leaf of four sinks or fewer was over the 60 ps bar, although 177 such
leaves spanned more than 30 um unsplit. Run base_route_r4 keeps
signoff_base's synthesis, floorplan and placement (content stamps) and
reruns the tree, global and detailed routing.

Results
-------

.. code-block:: text

   stage                         signoff_base     base_route_r4     base_pad
   tree: hold buffers                 2,740             2,663        2,404
   gated leaves split / added      421 / 439         101 / 119    114 / 135
   global route setup / hold      +46.1 / +3.5     +42.9 / -0.8   +38.6 / +9.8 ps (flow estimate)
   global route overflow                  0                 0            0
   global route usage M2 / M3     -                 46.6 / 44.8%  49.9 / 48.4%

   detailed routing, violations after each round
   round          0      1      2     3     4     5    6    7    8    9   10
   first pass 33258   8982   8153  1160   540   333  209  157  122   63   20
   signoff_base 39199 13332 12143  2719  1677  1354 1163 1052  870  770  711
   r4         38325  12271  11313  1828  1018   596  450  355  291  265  233
   r4, rounds 11 to 16: 183 154 124 91 75 75 75 (rounds of 7 to 9 minutes)
   base_pad  36820  10483   9293  1837  1081   654  473  413  300  283  184
   base_pad, rounds 11 to 22: 111 50 13 10 8 8 8 7 7 7 14 1, then 1 to round 52

Base_route_r4 converged further than signoff_base, but stopped at 75
violations for three rounds, each slower than the last, and was stopped
after round 17 (2 h 20 min of detailed routing on six threads). In its
round 15 report all 75 lie in x 34-42, y 6-16 um: end-of-line keep-outs
(42), metal spacing (13), shorts (9) and end-of-line spacing (9) on M2,
among the same buffered context-state nets (``net9394`` in 20 of them).
The splits had not caused the stall, only crowded it: the patch is a
cluster of abutting OA33 gates, scan flops and the buffers of the shared
nets, with too few M2 access points, which global routing, counting only
tracks per gcell, does not see.

Second fix: a site of padding on each side of every cell
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1 in ``flow/config.mk``), so that
global placement counts the gaps and no two cells abut in any legalization
after it, the tree's and the repairs' included. Run base_pad reruns
placement, the tree and global routing with it (six threads), and detailed
routing on twelve threads (``FLOW_ROUTE_CORES``). At global routing the
context state spreads west: the densest 20 um windows are 82% at x 20-40,
y 20-40 and 78% at x 20-40, y 0-20 um, padded.

Base_pad's detailed routing (twelve threads) fell from 654 markers at
round 5 to 8 at round 15 and 1 at round 22, 81 minutes into the stage
(an earlier reading of the log put the single marker at round 15, 62
minutes in, and numbered the later rounds by count; the router skips some
numbers after round 27, and the rounds here are its own numbers); round
5's 654 lay in
the same context state, now at x 10-30, y 0-20 um, where it had spread. The
one marker left is an M3 spacing between ``u_context_state/_01969_`` and a
VSS via landing at (18.71, 11.32) um. No later round moved it: it was
still there after round 52, 2 h 10 min into the stage, and rounds 43 and
46 took 21 and 18 minutes. The run was stopped in round 53 at the
session's end, so it left no database.

Third fix, in the flow: a stage of its own after detailed routing
(``flow/scripts/route_clean.tcl``, between detailed routing and fill)
takes the wires off every signal net that the router's final report names,
routes them again with every other net kept, as in the ECO mechanism of
record eco_route_mechanism, and fails if any marker remains. It was run on
two reports of the first-pass database: with no marker it only copies the
database, and with a marker between supply wires only it stops with an
error. It had not yet rerouted a real marker when this record was written.
Detailed routing then kept the flow's 64 rounds, so that base_pad's running
route stayed the flow's own. The next record (base_pad_signoff) bounds it
at 24 rounds and shows the stage clearing base_pad's marker.

A soft-blockage comb over the corner was also tried to global routing
(run base_comb_trial, uncommitted: twelve stripes of 1.08 um every
4.32 um over x 2-57, y 2-39 um, on top of the padding). It lowered the
corner's 20 um windows from 54 and 78% to 31 and 64% (82% stayed at
x 20-40, y 20-40 um), with setup +44.2 ps, hold +7.4 ps, no overflow and
2,248 hold buffers at the tree. Since the padding alone brought detailed
routing to one marker, the comb was not kept.

.. figure:: base_pad_units.png

   Base_pad at global routing, cells coloured by unit: context state blue
   (west), CSR bridge purple, admission red, ready queue green, reorder
   orange, SRAMs dark grey, clock-tree and repair cells grey. The grey oval
   in the south-west is the context state's gated clock subtrees: a root
   and two leaves, all BUFx16f, for each entry's eight flops.

Open
----

No detailed route of the rebuilt base has finished. The next steps are
base_pad's detailed route from its global-routing database to its end
(about three hours at this rate), ``route_clean.tcl`` on what it leaves,
then the Vt-swap stage, the final stage and sign-off.
The context state's clock subtrees, about three BUFx16f for every eight
flops, are the densest cells of the corner and were left as the tree
builder makes them; a lighter subtree for those gates (one leaf, or a
smaller buffer) would relieve the corner at its cause and has not been
tried.
