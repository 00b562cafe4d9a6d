# Before the tree: SRAM clock pins off their nets

# The tree builder puts SRAMs on a macro tree of their own and clocks them
# well ahead of the registers that they talk to. We take their clock pins off
# here and hang them on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { ![sta::is_clock $pin] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if { [llength $::sram_clock_pins] == 0 } {
  error "pre_cts: no SRAM clock pin found"
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# Clock gates to the middle of their registers.
#
# The placer pulls each clock gate toward the logic that drives its enable:
# on the first full pass the 593 gates stood 20 um (context gates) to 50 um
# (reorder link gates) from the centroid of their flops, and the roots of
# the 256 context-gate subtrees met in one 10 x 26 um patch, where their
# wires overflowed global routing by up to 198 tracks. Each gate now goes to
# the centroid of its flops, so that its subtree starts among them and the
# long wire is its one enable net, which may take any layer.
set dbu [$block getDbUnitsPerMicron]
set moved 0
set total 0.0
set farthest 0.0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    error "pre_cts: clock gate [$inst getName] drives nothing"
  }
  set sx 0
  set sy 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr sinks
  }
  if { $sinks == 0 } {
    error "pre_cts: clock gate [$inst getName] has no sink"
  }
  set box [$inst getBBox]
  set x [expr { round($sx / $sinks - [$box getDX] / 2.0) }]
  set y [expr { round($sy / $sinks - [$box getDY] / 2.0) }]
  set distance [expr { hypot($x - [$box xMin], $y - [$box yMin]) / $dbu }]
  set total [expr { $total + $distance }]
  set farthest [expr { max($farthest, $distance) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if { $moved == 0 } {
  error "pre_cts: no clock gate found"
}
puts [format "pre_cts: %d clock gates moved to their flops' centroid, %.1f um on average, %.1f um at most" \
  $moved [expr { $total / $moved }] $farthest]
detailed_placement
check_placement -verbose
