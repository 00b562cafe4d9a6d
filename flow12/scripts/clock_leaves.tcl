# Split wide register leaves below the clock gates, and ungated leaves that
# the tree builder left far wider than its cluster bound
#
# Base revision 1.2: the base's script with the second kind added. A leaf of
# 28 registers spanning 97 x 15 um reached 69 ps of clock-pin slew at TT in
# a trial, while its cluster bound was 35 um.

# The tree builder clusters the sinks of a gated subtree by count only. The
# ready-queue entry gates drive flops spread over up to 35 x 35 um, so a
# single BUFx16f leaf reached 77.7 ps of clock-pin slew at the typical corner
# on the first full pass, against the 60 ps bar. Every leaf whose registers
# span more than the bound below is cut into equal-count groups along its
# longer side, each driven by a copy of the leaf buffer at the group's
# centroid. The copies hang on the same input net, so the depth of the tree
# stays the same.
#
# Leaves of four sinks or fewer are left whole. The context-state entries
# have eight flops under a gate, spread over up to 45 um, and the tree gives
# each entry two such leaves. None of their pins was among those over the bar
# on the first full pass, where 177 of them spanned more than 30 um unsplit.
# Splitting them on the rebuild added 439 BUFx16f copies, most of them in the
# context-state corner at x 30-60, y 0-20 um, where cell density then reached
# 88% and detailed routing stalled at about 700 violations.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_span_bound [expr { 30 * $dbu }]
set leaf_group_span [expr { 24 * $dbu }]
set leaf_min_sinks 5

proc leaf_is_register_pin { iterm } {
  set inst [$iterm getInst]
  return [expr { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK" \
    && ![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]] }]
}

proc leaf_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Only leaves below a clock gate are split. Splitting the ungated leaves too
# (445 in all) hung their copies on the tree's upper nets, whose wires then
# grew by tens of um: at global routing the register latency spread rose
# from 125 to 193 ps, and the SRAM clocks fed from those nets came 150 ps
# late, which broke hold at their read addresses by 20 ps.
proc leaf_below_gate { driver } {
  set inst [$driver getInst]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set feed ""
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set feed [$term getNet]
      }
    }
    if { $feed == "" || $feed == "NULL" } {
      return 0
    }
    set source ""
    foreach term [$feed getITerms] {
      if { [$term isOutputSignal] } {
        set source [$term getInst]
      }
    }
    if { $source == "" } {
      return 0
    }
    if { [string match ICG* [[$source getMaster] getName]] } {
      return 1
    }
    set inst $source
  }
  return 0
}

set ::ungated_span_bound [expr { [expr { [info exists ::env(B12_UNGATED_SPAN)] && $::env(B12_UNGATED_SPAN) ne "" ? $::env(B12_UNGATED_SPAN) : 45 }] * $dbu }]
proc leaf_far_wider { sinks } {
  set points [lmap sink $sinks { leaf_centre $sink }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $::ungated_span_bound }]
}

# leaves: clock nets driven by a buffer below a clock gate, with register
# clock pins, and ungated ones far wider than the cluster bound
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [leaf_is_register_pin $iterm] } {
      lappend sinks $iterm
    }
  }
  if { $driver == "" || [llength $sinks] < $leaf_min_sinks } {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
  if { $cell == "" || ![$cell is_buffer] } {
    continue
  }
  if { ![leaf_below_gate $driver] && ![leaf_far_wider $sinks] } {
    continue
  }
  lappend leaves [list $net $driver $sinks]
}

set split 0
set added 0
foreach leaf $leaves {
  lassign $leaf net driver sinks
  set points [lmap sink $sinks { leaf_centre $sink }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width + $height <= $leaf_span_bound } {
    continue
  }

  # equal-count groups along the longer side
  set groups [expr { min([llength $sinks] / 2, int(ceil(double($width + $height) / $leaf_group_span))) }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set order [lsort -integer -index $axis [lmap sink $sinks point $points { list {*}$point $sink }]]
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set feed [[lindex [lmap term [$driver_inst getITerms] { if { [$term isInputSignal] } { set term } else { continue } }] 0] getNet]
  for { set group 0 } { $group < $groups } { incr group } {
    set first [expr { $group * [llength $order] / $groups }]
    set last [expr { ($group + 1) * [llength $order] / $groups - 1 }]
    set members [lrange $order $first $last]
    set cx [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]]] / [llength $members]) }]
    set cy [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]] / [llength $members]) }]
    set x [expr { $cx - [$master getWidth] / 2 }]
    set y [expr { $cy - [$master getHeight] / 2 }]
    if { $group == 0 } {
      $driver_inst setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block $master "[$driver_inst getName]_split_$group"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$group"]
    $copy_net setSigType CLOCK
    foreach term [$copy getITerms] {
      if { [$term isInputSignal] } {
        $term connect $feed
      } elseif { [$term isOutputSignal] } {
        $term connect $copy_net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach member $members {
      set sink [lindex $member 2]
      $sink disconnect
      $sink connect $copy_net
    }
    incr added
  }
  incr split
}
puts "clock_leaves: [llength $leaves] register leaves, $split wider than\
  [expr { $leaf_span_bound / $dbu }] um split, $added leaf buffers added"
