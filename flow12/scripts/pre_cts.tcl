# Base revision 1.2, before the tree: the base's steps, then the clock gates
# made leaf drivers
#
# The base's steps (flow/scripts/pre_cts.tcl): SRAM clock pins off their nets,
# each clock gate to the centroid of its registers, legalization.
source [file join [file dirname [info script]] .. .. flow scripts pre_cts.tcl]

# In the base the tree builder built a subtree below each of the 592 gates
# (604 buffers, then 1,479 leaf drivers, nearly all BUFx16f, for 6,880
# registers) and evened their latency with the ungated registers by 82 delay
# buffers (run record clock_power_base). Here a gate drives its registers
# itself, as a leaf driver: it is sized by its load, and a gate with more
# registers than a leaf holds gets leaf buffers of its own below it, made
# here. The tree builder then builds the register tree of each clock port
# only (its -clk_nets), so that nothing is built or balanced below a gate.

proc b12_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sinks per gate -> gate cell, in rising order of the bound
set b12_gate_sizes [b12_setting B12_GATE_SIZES {4 ICGx2_ASAP7_75t_R 8 ICGx3_ASAP7_75t_R 16 ICGx4_ASAP7_75t_R}]
set b12_leaf_sinks [b12_setting B12_GATE_LEAF_SINKS 16]
set b12_leaf_cell [b12_setting B12_GATE_LEAF_CELL BUFx6f_ASAP7_75t_L]
set b12_big_gate_cell [b12_setting B12_BIG_GATE_CELL ICGx5_ASAP7_75t_R]
# A gate's registers may lie apart, and their wire then sets the slew: in a
# first trial an ICGx2 drove eight context registers over 48 x 26 um and
# reached 149 ps at TT. Registers spread wider than the span bound get leaf
# buffers in groups of at most the group span.
set b12_gate_span [expr { [b12_setting B12_GATE_SPAN 30] * $dbu }]
set b12_group_span [expr { [b12_setting B12_GATE_GROUP_SPAN 20] * $dbu }]


proc b12_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "pre_cts (1.2): no cell $name"
  }
  return $master
}

proc b12_register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc b12_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set b12_gate_fanout [b12_setting B12_GATE_FANOUT 6]
set b12_trunk_cell [b12_setting B12_GATE_TRUNK_CELL BUFx12_ASAP7_75t_L]
set sized [dict create]
set split_gates 0
set leaf_buffers 0
set trunk_buffers 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [b12_register_pins $net]
  set count [llength $sinks]
  set points [lmap sink $sinks { b12_centre $sink }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= $b12_leaf_sinks && $width + $height <= $b12_gate_span } {
    set cell ""
    foreach {bound name} $b12_gate_sizes {
      if { $count <= $bound } {
        set cell $name
        break
      }
    }
    if { $cell eq "" } {
      set cell [lindex $b12_gate_sizes end]
    }
    $inst swapMaster [b12_master $cell]
    dict incr sized $cell
    continue
  }

  # A gate with more registers than a leaf holds, or spread wider: equal-count
  # groups along the longer side of its registers, each on a leaf buffer at
  # its centroid.
  $inst swapMaster [b12_master $b12_big_gate_cell]
  dict incr sized $b12_big_gate_cell
  set axis [expr { $width >= $height ? 0 : 1 }]
  set order [lsort -integer -index $axis [lmap sink $sinks point $points { list {*}$point $sink }]]
  set groups [expr { min($count, max(int(ceil(double($count) / $b12_leaf_sinks)), \
    int(ceil(double($width + $height) / $b12_group_span)))) }]
  set master [b12_master $b12_leaf_cell]
  set gate_leaves {}
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $order [expr { $group * $count / $groups }] [expr { ($group + 1) * $count / $groups - 1 }]]
    set cx [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])) }]
    set cy [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])) }]
    # New names keep no brackets: a flat name with [n] in it is read as a bus
    # bit against the parasitics, and sign-off found 1,737 such leaf nets of
    # the first base 1.2 run without parasitics.
    set name "[$inst getName]_leaf_$group"
    set buffer [odb::dbInst_create $block $master [string map {/ _ \\ {} [ _ ] _} $name]]
    set leaf_net [odb::dbNet_create $block "[string map {/ _ \\ {} [ _ ] _} $name]_net"]
    $leaf_net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if { [$term isInputSignal] } {
        $term connect $net
      } elseif { [$term isOutputSignal] } {
        $term connect $leaf_net
      }
    }
    $buffer setLocation [expr { $cx - [$master getWidth] / 2 }] [expr { $cy - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set sink [lindex $member 2]
      $sink disconnect
      $sink connect $leaf_net
    }
    lappend gate_leaves [list $cx $cy $buffer]
    incr leaf_buffers
  }

  # A gate's leaf buffers in sets of at most the gate fanout, each set on a
  # buffer of its own, so that one gate never drives a wide fan of leaves.
  if { $groups > $b12_gate_fanout } {
    set sets [expr { int(ceil(double($groups) / $b12_gate_fanout)) }]
    set trunk_master [b12_master $b12_trunk_cell]
    for { set set_index 0 } { $set_index < $sets } { incr set_index } {
      set members [lrange $gate_leaves [expr { $set_index * $groups / $sets }] [expr { ($set_index + 1) * $groups / $sets - 1 }]]
      set cx [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])) }]
      set cy [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])) }]
      set name [string map {/ _ \\ {} [ _ ] _} "[$inst getName]_trunk_$set_index"]
      set trunk [odb::dbInst_create $block $trunk_master $name]
      set trunk_net [odb::dbNet_create $block "${name}_net"]
      $trunk_net setSigType CLOCK
      foreach term [$trunk getITerms] {
        if { [$term isInputSignal] } {
          $term connect $net
        } elseif { [$term isOutputSignal] } {
          $term connect $trunk_net
        }
      }
      $trunk setLocation [expr { $cx - [$trunk_master getWidth] / 2 }] [expr { $cy - [$trunk_master getHeight] / 2 }]
      $trunk setPlacementStatus PLACED
      foreach member $members {
        foreach term [[lindex $member 2] getITerms] {
          if { [$term isInputSignal] } {
            $term disconnect
            $term connect $trunk_net
          }
        }
      }
      incr trunk_buffers
    }
  }
  incr split_gates
}
puts "pre_cts (1.2): gates sized [join [lmap {cell count} $sized { string cat $count " " $cell }] {, }];\
  $split_gates gates over $b12_leaf_sinks registers or [expr { $b12_gate_span / $dbu }] um got $leaf_buffers leaf buffers ($b12_leaf_cell)\
  and $trunk_buffers buffers above them ($b12_trunk_cell)"

# The register tree of each clock port: the net after the port's own buffers
set roots {}
foreach clock [all_clocks] {
  if { [$clock is_virtual] } {
    continue
  }
  foreach source [$clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    while { 1 } {
      set loads [b12_register_pins $net]
      if { [llength $loads] != 1 } {
        break
      }
      set inst [[lindex $loads 0] getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if { $cell eq "" || ![$cell is_buffer] } {
        break
      }
      set net [[$inst getFirstOutput] getNet]
    }
    lappend roots [$net getName]
  }
}
puts "pre_cts (1.2): register trees from [join $roots {, }]"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $roots]]
detailed_placement
check_placement -verbose
