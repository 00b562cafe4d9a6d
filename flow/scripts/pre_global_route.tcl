# Before global routing: clock nets on M4 to M7, at normal spacing

# The roots of the 256 context-gate subtrees once started in one 10 x 26 um
# patch west of the index table. Held to M4 and above at the tree's double
# spacing they overflowed its gcells by up to 198 tracks. Opening M2 and M3
# to the clocks cleared that, but raised the worst clock-pin slew from 52 to
# 101 ps, since clock wires then took the thin lower layers. The clock gates
# now stand among their flops (pre_cts.tcl), so clocks keep to M4 and above;
# the spacing rule comes off, since nothing here checks coupling and the
# double spacing halved the tracks that the roots could use.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: spacing rule taken off $cleared clock nets"

# The platform derates every routing layer by 25%. On the first full pass
# the layers were 6% (M7) to 46% (M2) used, and the 38 tracks that overflowed
# lay in about twenty gcells at SRAM corners, 1 or 2 tracks each, nearly all
# on M4 and M6. Global routing stops at any overflow once timing repair has
# run (GRT-0116), so M4 to M7 are derated by 15% instead; M2 and M3, where
# pin access is crowded, keep 25%.
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
