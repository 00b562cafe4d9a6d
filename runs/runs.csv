run,commit_or_state,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,instances,notes
placement_52_before_swap,0a4c3f7,detailed placement,-23.3,-92.3,-5.4,,,12363.4,63806,core sized at 52% before the scan swap; placed at 55.8% against the 56% ceiling
floorplan_scan_area,0a4c3f7 with the floorplan counting the scan swap,detailed placement,15.2,0,-7.7,,,12368.6,63897,placed at 52.2%; ideal clocks; floorplan check passed
cts_trial_clusters_20,0a4c3f7 placement in scratch,clock tree before repair,-86.2,-436.6,-462.2,,,,,leaf slew 85 ps at typical; scan ports on the bare clock; stopped before repair
cts_trial_clusters_16,0a4c3f7 placement in scratch,clock tree before repair,-412.6,-152362.7,-89.4,,,,,reset bound carried the tree latency; stopped in repair
placement_depth32,70a8fb8,detailed placement,51.5,0,-7.4,,,10415.1,56269,READY_DEPTH 32; ideal clocks; SLVT 17.0%; floorplan utilization 52.1%; CI through global placement 14 min 19 s
full_flow_depth48_cts,0a4c3f7 RTL with the flow of this pass,clock tree,45.2,0,3.6,,,13177.8,66749,worst over slow and fast after repair; 3794 hold buffers; SLVT 14.2%; latency 467 to 559 ps slow
full_flow_depth48_grt,0a4c3f7 RTL with the flow of this pass,global route (lost),-80.2,,-72.9,0,,,,figures before repair; 2516 hold buffers added; stage failed in its closing report before writing the database
full_flow_depth32_cts,70a8fb8,clock tree,49.9,0,4.7,,,12017.2,58905,worst over slow and fast after repair; 2468 hold buffers; SLVT 14.8%; latency 426 to 509 ps slow
full_flow_depth32_grt,70a8fb8,global route,11.7,0,-22.2,27,,,63251,worst over slow and fast after repair; core_clk spread 148 ps and clock-pin slew 101 ps after clocks opened to M2; overflow at SRAM channel mouths; instances count cells without taps
clock_gate_spread_cts,6f2cbd5 with clock gates moved to their flops,clock tree,50.6,0,2.7,,,,60454,first pass placement; 4923 hold buffers; latency 405 to 493 ps slow; clock-pin slew 53.1 ps
clock_gate_spread_grt,6f2cbd5 with clock gates moved to their flops,global route (failed),,,,38,,,,incremental route after repair_design stopped with GRT-0116 after 58 min
grt_derated,6f2cbd5 with gate spread and M4-M7 derated 15%,global route,45.4,0,4.2,0,,,61260,first pass placement; clock-pin slew 88.6 ps over slow and fast; spread 95 ps slow
grt_pin_edges,6f2cbd5 with gate spread; derating; pin-edge blockages,global route,45.9,0,5.0,0,,,60734,new floorplan and placement on six threads; 472 hold buffers at global route; clock-pin slew 80.1 ps over slow and fast
first_route,bb72042,detailed route and GDS,,,,0,0,,,17 rounds to no violation in 69 min on six threads; 534490 um of wire; no antenna violation; flow IR 10.5 mV VDD and 12.8 mV VSS fed from every top strap
signoff_first_pass,60ab79c layout,whole sign-off,-3.3,-3.3,-8.5,0,0,9156.1,60734,SIGNOFF OPEN; 25 checks pass; clock-pin slew 77.7 ps at TT; IR 1.92%; 85.5 mW
eco_first_trial,60ab79c layout with flow/scripts/eco.tcl,ECO detailed route (stopped),-3.3,-3.3,-8.5,,,,,before-ECO timing equal to sign-off; 1776 hold buffers at a 10 ps margin; 8869 nets unrouted by unlocked placement; 823420 violations at 40% of round 0
eco_second_trial,60ab79c layout with locked eco.tcl,ECO detailed route (stopped),-3.3,-3.3,-8.5,,,,,81 hold buffers at 2 ps; 177 nets touched and 89 unrouted; 1237693 violations at 40% of round 0
histogram_850,60ab79c layout (signoff_first_pass parasitics),850 MHz STA at SS on the routed base,-46.3,-1274.5,,,,,60746,76 setup endpoints fail (75 in u_reorder); 272 cells on their paths (0.45%)
cts_restitch_leaf_groups,78cb326 draft (chains grouped by leaf; first-pass placement),clock tree,49.6,0,13.2,,,,,2670 hold endpoints at a 15 ps margin; 4154 hold buffers; chain wire 50 mm against 17 mm
grt_restitch_latest_arrival,78cb326 (clean checkout),global route,45.4,0,6.7,0,,,61336,chains walked from the latest clock down; 4634 hold buffers at the tree (2750 on scan inputs); 675978 um of wire; stopped before detailed routing
grt_restitch_unshared_clock,c44d387 (clean checkout; placement of 78cb326),global route,46.5,0,9.3,0,,,58665,chains walked by distance plus unshared clock latency; 1916 hold buffers at the tree and 357 at global route; 667281 um of wire; stopped for the RTL check change
grt_split_all_leaves,6843917 (clean checkout; RTL with reset-qualified checks),global route,19.6,0,-20.2,0,,,59621,445 leaves split incl. ungated ones; latency spread 193 ps at SS; operand SRAM clocks 150 ps late (hold -20.2 ps at raddr_in); 2638 hold buffers at the tree; stopped before detailed routing
eco_fourth_trial,60ab79c layout with eco.tcl (no in-session extraction),ECO detailed route (stopped in round 6),-3.3,-3.3,-8.5,,8,,,in-session extraction had rewritten every wire (8.23 M to 3.63 M wiring bytes); without it round 0 ended at 713 violations then 90 62 16 8 8; pin access 5:53; rounds 0 and 1 about 13 min; 24.5 GB peak; stopped for memory
cts_split_gated_only,ca464bd (clean checkout of 6843917; tree stage rerun),clock tree,18.4,0,-18.6,,,,,421 gated leaves split; operand SRAM clocks 70 ps after the registers mean; setup repair stuck at u_admit decide-gate enable (18.5 ps) and hold repair refused within the setup margin (RSZ-0064; 2 hold buffers); stopped
eco850_trial,f06950b round 1 on the first-pass layout (make eco850 in a scratch build),850 MHz round 1 to GDS,10.2,0,-7.9,,,,60746,flow extraction at 1.1765 ns: 76 endpoints at -46.3 ps before; 57 setup swaps in two rounds and 116 hold swaps; frozen check passes with 173 cells resized and 0 moved or rerouted; about 17 min to GDS on four threads
signoff_base,8a74e62 (clean checkout started at 6843917; RTL of 2622837),detailed route round 10 (not finished),46.1,0,3.5,0,711,,59155,global route with no overflow; detailed routing stalls at x 30-50 um y 0-20 um where cell density reaches 88%; 2740 hold buffers at the tree; 421 gated leaves split
base_route_r4,e275208 (signoff_base's placement; tree and routing rerun),detailed route round 17 (stopped),42.9,0,-0.8,0,75,,58514,gated leaves of four sinks or fewer left whole (101 split; 119 buffers); 2663 hold buffers at the tree; detailed routing held 75 markers in x 34-42 y 6-16 um from round 14; stopped after 2 h 20 min on six threads
base_pad,448f6c7 (synthesis of signoff_base; placement and later rerun),detailed route round 53 of 64 (1 marker; stopped at the session's end),38.6,0,9.8,0,1,,58402,a site of padding each side of every cell; 2404 hold buffers at the tree; 1 marker (M3 spacing to a VSS via landing) from round 22 to round 52; rounds 43 and 46 took 21 and 18 minutes; detailed routing on twelve threads
base_comb_trial,448f6c7 with an uncommitted soft-blockage comb over the context-state corner,global route,44.2,0,7.4,0,,,58391,12 stripes of 1.08 um every 4.32 um over x 2-57 y 2-39 um on top of the padding; corner windows 31 and 64% against 54 and 78%; 2248 hold buffers at the tree; not kept
base_pad_route24,7bf84e6 (base_pad's build through global routing; detailed routing bounded at 24 rounds),reroute stage and Vt swaps,56.0,0,-2.9,0,0,,58402,detailed route 78 min on twelve threads with the same counts as the 64-round run and one marker after round 23; route_clean.tcl rerouted u_context_state/_01969_ to zero markers in 12.8 min; flow figures after the Vt-swap stage (4 cells swapped for hold)
base_pad_signoff1,7bf84e6 (make signoff on base_pad_route24),sign-off,56.0,0,-4.8,0,0,9048.3,58402,SIGNOFF FAIL 21 passed: second driver on scan_out[0] in the written netlist (structure equiv rtl gatesim and the own scan-shift run); 20 pins at 379 ps on u_context_state/net9365; port skew 62.3 ps against 61.0 at SS; hold -4.8 ps in shift at FF on scan_in[1]; setup clock-pin slew (59.5 ps) and port buffers passed
signoff_release_base,clean checkout of 7bf84e6 through routing then make signoff at faa0ff0,sign-off,24.0,0,3.9,0,0,9049.7,58418,SIGNOFF FAIL 27 passed and electrical failed: the repair stage's series buffer left u_context_state/net9365's loads at 381.2 ps; port skew 44.3 ps; 17 clock cells swapped 15 hold buffers; own checks pass; first make 35 min to global routing plus detailed routing held 55 min for memory; second make 79 min with the 850 grade
signoff_release_850,faa0ff0 (make signoff: eco850 round 1 on signoff_release_base),sign-off at 1.1765 ns,13.0,0,5.0,0,0,,58418,SIGNOFF FAIL 28 passed and electrical failed (the base's net at 382.1 ps); 61 cells resized (0.10%) nothing added or moved; frozen check passes; port skew 53.7 ps against 58.8; SLVT 15.4%; own checks pass
signoff_base_pass,ecdd075 (make signoff in base_pad's checkout; stages to the fill cells byte-identical to signoff_release_base),sign-off,56.0,0,3.9,0,0,9049.8,58420,SIGNOFF PASS 28 passed: repair stage split u_context_state/net9365 under 3 buffers; port skew 44.3 ps; clock-pin slew 59.5 ps at TT; IR drop 1.89%; power 86.4 mW; SLVT 15.4%; own checks pass; 0 failing endpoints at 1.1765 ns (make histogram-850)
signoff_850,ecdd075 (make signoff: eco850 round 1 on signoff_base_pass),sign-off at 1.1765 ns,13.0,0,5.0,0,0,,58420,SIGNOFF PASS 29 passed: 55 cells resized (0.09%) none added removed or moved; frozen check passes; port skew 44.3 ps against 58.8; IR drop 1.94%; power 89.0 mW; SLVT 15.4%; own checks pass
hold_850_flow_view,4699eb6 (analysis of signoff_850's round 1 files from ecdd075),timing analysis only,13.0,0,-5.0,,,,58420,flow's fast-corner hold view 10.2 ps below sign-off's on port paths: its written SDC keeps the reference register u_csr/g_counter[4].count[22] (251.65 ps at fast) while sign-off chooses u_context_state/issued[224] (261.87 ps) at FF; same 28 endpoints with one or two corners loaded
restitch_name_trial,d92ba14 with the re-stitch rename (not applied) on signoff_release_clean's placed database,clock tree (3 threads),-18.9,-18.9,9.9,,,,62075,no net bears a port's name after the tree stage (1 in the release run's); written netlist differs only in the net's name; same cells and locations and timing; 2404 hold buffers in both
signoff_release_clean,4699eb6 (clean clone and empty build folder: one make signoff 13020 s),sign-off,56.0,0,3.9,0,0,9049.8,58420,SIGNOFF PASS 28 passed; own checks pass; every database MD5-identical to signoff_base_pass's; report.json equal but for times and paths; runs/signoff.csv written as committed; make handoff 341 s with both read-back checks passing
signoff_release_clean_850,4699eb6 (same make signoff: eco850 round 1 on signoff_release_clean),sign-off at 1.1765 ns,13.0,0,5.0,0,0,,58420,SIGNOFF PASS 29 passed; 55 cells resized (0.09%); own checks pass; databases MD5-identical to signoff_850's; report.json equal but for times and paths
histogram_900,28d8f8c with the 900 MHz constraints (analysis of signoff_release_clean's base database),timing analysis only,-52.4,-1764.5,11.7,,,,58420,87 endpoints fail at SS (76 in the reorder; 73 from fill_queue[5] and fill_queue[7]); none at TT; 632 cells on up to 50 failing paths per endpoint: 167 RVT; 222 LVT; 241 SLVT; 2 macros
timing_view_900,28d8f8c with eco/eco900.tcl (base database at 1.1111 ns),timing analysis only,-52.4,-1764.5,2.1,,,,58420,rounds' view against sign-off's (--only slack on the base): setup SS -52.4/-52.4; TT 170.1/172.6; FF 242.2/243.4; hold SS 11.7/11.7; TT 8.2/8.2; FF 2.1/3.9; differences only on port paths (one reference register for three corners)
signoff_900,bc879d5 (eco900 round 1 on signoff_release_clean's routed base),sign-off at 1.1111 ns,5.1,0,3.9,0,0,9049.8,58420,SIGNOFF PASS 29 passed; round 1: 128 Vt swaps (0.22% of cells) and nothing added; removed or moved; no net rerouted; SLVT 15.6%; own checks pass; power 93.2 mW; IR 2.03% VSS
signoff_release_1_1,ab632a3 (clean clone and empty build folder: one make signoff 12111 s),sign-off,56.0,0,3.9,0,0,9049.8,58420,SIGNOFF PASS 28 passed; own checks pass; every database MD5-identical to release 1.0's (signoff_release_clean); runs/signoff.csv written as committed
signoff_release_1_1_850,ab632a3 (same make signoff: eco850 round 1),sign-off at 1.1765 ns,13.0,0,5.0,0,0,,58420,SIGNOFF PASS 29 passed; own checks pass; databases MD5-identical to release 1.0's
signoff_release_1_1_900,ab632a3 (same make signoff: eco900 round 1),sign-off at 1.1111 ns,5.1,0,3.9,0,0,,58420,SIGNOFF PASS 29 passed; 128 Vt swaps (0.22%); own checks pass; databases and swap list MD5-identical to signoff_900's
clock_power_base,release 1.1 (ab632a3) sign-off database and files,sign-off database measured,,,,,,,,clock network 6.788 mW at TT by level: top tree 2.200; ungated leaves 1.880; gated leaves 1.007; delay buffers 0.772; mean 458.0 ps and spread 163.6 ps at SS as sign-off reads
clock_tree_t7,70a318a settings of t7,global routing,,,,0,,,,tree trial: clock 4.67 mW; mean 395.2 ps and spread 153.3 ps at SS; register slew 68.8 ps at TT; 1999 hold buffers; 900 MHz histogram 121 failing at -41.6 ps
clock_tree_t13,70a318a settings of t13,global routing,,,,0,,,,tree trial: clock 4.83 mW; mean 405.6 ps (port buffer) and spread 159.0 ps at SS; register slew 46.2 ps; SRAM slew 40.5 ps; 1925 hold buffers; 900 MHz 185 failing at -50.5 ps
base12_grt,c17d488,global routing,,,,0,,,,base 1.2 tree: clock 4.81 mW against 7.10 for 1.1 at the same stage; mean 385.6 ps; spread 157.0 ps; slews 45.7 and 39.1 ps; 1745 hold buffers; 900 MHz 128 failing at -48.6 ps
stage_view_base12,8bed0a0 stages on a copy of release 1.1's routed base,repair and Vt swap,56.0,0,5.0,,0,,,one-corner views equal sign-off's figures; shift hold -3.09 ps at FF left by the functional-only repair session
base12_first_route,8bed0a0,sign-off,68.2,0,-10.7,0,0,8495.4,56675,SIGNOFF FAIL (parasitics: 1737 bracketed leaf nets unmatched; power and ir blocked); figures from a renamed copy; clock 4.55 mW; mean 372.6 ps; spread 152.4 ps; own checks pass
signoff_base12,c2de990 flow (working build),sign-off,72.9,0,7.4,0,0,8497.2,56699,base 1.2: all checks pass but record (no row before a --record run); clock 4.53 mW (1.1: 6.79); power 83.9 mW against the 84.7 goal; mean 372.8 ps; spread 152.4 ps; slew 46.5 ps; own checks pass
signoff_850_12,c2de990 flow (working build),sign-off,29.9,0,7.4,0,0,8497.2,56699,850 MHz on base 1.2's own database (the round swapped nothing); all checks pass but record; no [frozen] (sign-off refuses a start that is the final layout); 86.4 mW
signoff_900_12,c2de990 flow (working build),sign-off,5.4,0,7.4,0,0,8497.2,56699,900 MHz round 1 on base 1.2: 68 Vt swaps (0.12%); all checks pass but record; frozen passes; 90.5 mW; SLVT 15.9%
signoff_release_1_2,22c8548 clean checkout,sign-off,72.9,0,7.4,0,0,8497.2,56699,release 1.2: make signoff from a clean checkout in 9470 s; SIGNOFF PASS for base 1.2 (28 passed) and the 850 (28) and 900 MHz (29) grades; own checks pass; databases equal the working build's (MD5)
signoff_release_1_3,28a4eba (stages to detailed routing run at a078496 and kept),sign-off,74.8,0,4.8,0,0,8492.2,56640,release 1.3 base on the mended RTL: SIGNOFF PASS (27 passed with --record; 29 in a second run with the lock); own checks pass; 38 port-register clock swaps incl. the issue gate; 83.9 mW; mean arrival 384.8 ps
signoff_release_1_3_850,28a4eba,sign-off,31.8,0,4.8,0,0,8492.2,56640,850 MHz on the release 1.3 base's own database: SIGNOFF PASS (28 passed); own checks pass; 86.4 mW
signoff_release_1_3_900,28a4eba,sign-off,5.0,0,4.8,0,0,8492.2,56640,900 MHz round 1 on the release 1.3 base: 96 Vt swaps (0.17%); SIGNOFF PASS (29 passed); frozen passes; own checks pass; 90.4 mW; SLVT 16.2%
signoff_release_1_3_clean,9f02156 clean checkout,sign-off,74.8,0,4.8,0,0,8492.2,56640,release 1.3: make signoff from a clean checkout in 14084 s; SIGNOFF PASS for the base (28 passed with the lock) and the 850 (28) and 900 MHz (29) grades; own checks pass; databases equal signoff_release_1_3's (MD5); hand-off views equal and read back
