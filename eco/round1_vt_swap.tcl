# 850 MHz, round 1: threshold-voltage swaps on the routed base
#
# The base misses 1.1765 ns on 76 endpoints by up to 46.3 ps (run record
# histogram_850), nearly all in the reorder's fill paths, with 0.45% of the
# instances on the failing paths. A swap to the next faster Vt keeps every
# footprint and wire, so this round needs no routing. SLVT may reach 35% of
# the cells in this grade.
set ::env(VT_SWAP_INPUT) 5_0_base.odb
set ::env(VT_SWAP_SDC) 5_0_base_850.sdc
set ::env(VT_SWAP_OUTPUT) 5_1_round1
set ::env(VT_SWAP_SLVT_LIMIT) 35
set ::env(VT_SWAP_SETUP_MARGIN) 10
source [file join [file dirname [info script]] .. flow scripts vt_swap.tcl]
