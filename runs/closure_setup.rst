Setup: estimates brought to the extraction, and a Vt-swap stage after routing
=============================================================================

On the first full pass the flow read setup +45.9 ps at global routing
(margin 45 ps) and sign-off -3.3 ps at SS on one endpoint
(``u_reorder`` ``fill_queue[14]`` to ``g_queue[7].stored_list_head[4]``).

Diagnosis
---------

Run record rc_correlation compares the two timings path by path on the
worst hundred setup endpoints. The gap is in the data path, wires and the
cells that drive them, not in detours: detailed routes are shorter than
global ones (0.96 on the critical nets) but move wire from M2 to M3 and M4
and add vias, and the extracted capacitance is 0.187 fF/um of routed wire
against about 0.173 in the estimate. Placement's Steiner estimate was 101
ps optimistic on the same paths. The SRAM derate is the same in both and
touches two of the hundred endpoints. The corrected estimates below account
for the whole 49 ps (mean gap -1.1 ps), so the reorder's spread west of its
region was left as it is, and its region was not resized.

Fix
---

- ``flow/scripts/wire_rc.tcl`` raises the capacitance of M2 to M7 by 12%
  for global-routing estimates and the signal wire to 0.0373 kohm/um and
  0.218 fF/um for placement; clock wires keep M5's figures. On the first
  pass's database the worst hundred paths then read 1.1 ps pessimistic on
  average at global routing.
- A stage after routing (``flow/scripts/vt_swap.tcl``, run record
  vt_swap_stage) times the routed block on its own extraction, which equals
  sign-off's, and swaps the slowest cells of paths below 10 ps to the next
  faster Vt of the same footprint, R to L to SL, with SLVT held to 30%. It
  also slows cells on hold paths below 3 ps where setup allows. No cell
  moves and no wire changes.
