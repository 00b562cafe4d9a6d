# Base revision 1.2, after the tree: clock gates lifted by latency, SRAM
# clocks, port budgets from the tree, timing repair
#
# The base's script (flow/scripts/post_cts.tcl) with two changes: the clock
# gates are lifted first, and the scan chains are re-stitched by the 1.2
# script, which renames the port's old net where it arises.
set b12_base_scripts [file join [file dirname [info script]] .. .. flow scripts]
set ::b12_sram_at_pins [expr { ![info exists ::env(B12_SRAM_AT_LEAF)] || $::env(B12_SRAM_AT_LEAF) ne "1" }]
source [file join $b12_base_scripts flow_report.tcl]
set block [ord::get_db_block]

# Clock gates lifted by latency. The tree builder takes each gate's clock
# pin as a sink and evens the gates' clock pins with the registers' clock
# pins, so a register behind a gate comes a gate later than an ungated one,
# and a leaf buffer later again where the gate drives leaf buffers. Each
# gate's clock pin moves up the tree to the ancestor net that brings its
# registers nearest the ungated registers' mean.
proc b12_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc b12_is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [$cell is_buffer] }]
}

proc b12_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The port net: the tree builder's wire repair leaves a chain of small
# buffers from the west-edge pin to the root, about 100 ps at TT in the
# trials. One strong buffer beside the pin drives the wire to the root.
proc b12_single_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return [expr { [llength $loads] == 1 ? [lindex $loads 0] : "" }]
}
if { ![info exists ::env(B12_PORT_BUFFER)] || $::env(B12_PORT_BUFFER) ne "" } {
  set port_cell [expr { [info exists ::env(B12_PORT_BUFFER)] ? $::env(B12_PORT_BUFFER) : "BUFx16f_ASAP7_75t_L" }]
  foreach port_name {core_clk} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set chain {}
    set net $port_net
    while { 1 } {
      set load [b12_single_load $net]
      if { $load eq "" || ![b12_is_buffer [$load getInst]] } {
        break
      }
      lappend chain [$load getInst]
      set net [[[$load getInst] getFirstOutput] getNet]
    }
    if { [llength $chain] == 0 } {
      error "post_cts (1.2): no buffer on the port net of $port_name"
    }
    set root_net $net
    set removed_nets {}
    foreach inst $chain {
      set output [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      if { $output ne $root_net } {
        odb::dbNet_destroy $output
      }
    }
    set master [[ord::get_db] findMaster $port_cell]
    set buffer [odb::dbInst_create $block $master ${port_name}_port_buffer]
    foreach term [$buffer getITerms] {
      if { [$term isInputSignal] } {
        $term connect $port_net
      } elseif { [$term isOutputSignal] } {
        $term connect $root_net
      }
    }
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr { max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth])) }]
    set y [expr { max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight])) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "post_cts (1.2): [llength $chain] buffers on the $port_name port net replaced by one $port_cell beside the pin"
  }
}

# The tree builder evens its two trees at their roots with delay buffers in
# series ahead of the register tree. They are taken out, and the lift below
# evens the gates with the ungated registers instead.
set delay_buffers 0
if { ![info exists ::env(B12_KEEP_DELAY_BUFFERS)] || $::env(B12_KEEP_DELAY_BUFFERS) ne "1" } {
  foreach inst [$block getInsts] {
    if { ![string match delaybuf* [$inst getName]] || ![b12_is_buffer $inst] } {
      continue
    }
    set input [b12_input_net $inst]
    set output [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr delay_buffers
  }
}
puts "post_cts (1.2): $delay_buffers delay buffers taken out"

# Each gate is lifted to the ancestor net of its clock pin at which the mean
# arrival at its registers comes nearest the mean of the ungated registers of
# its clock, at the slow corner, and by at most B12_GATE_LIFT_MAX levels.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [info commands ::clock_arrival::at_vertex] eq "" } {
  source /opt/signoff/sdc.tcl
}
sta::worst_slack_cmd max
set b12_lift_max [expr { [info exists ::env(B12_GATE_LIFT_MAX)] && $::env(B12_GATE_LIFT_MAX) ne "" ? $::env(B12_GATE_LIFT_MAX) : 3 }]

proc b12_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest ""
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners {
      if { $latest eq "" || $seconds > $latest } {
        set latest $seconds
      }
    }
  }
  return $latest
}

proc b12_is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# register clock pins below a net, through buffers, and whether a gate
# stands above them
proc b12_registers_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { $current eq "NULL" } {
      continue
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst isBlock] || [b12_is_gate $inst] || [string match clkload* [$inst getName]] } {
        continue
      }
      if { [b12_is_buffer $inst] } {
        if { [$inst getFirstOutput] ne "NULL" } {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc b12_root_of { net } {
  while { 1 } {
    set driver [b12_driver $net]
    if { $driver eq "NULL" || ![b12_is_buffer $driver] } {
      return $net
    }
    set net [b12_input_net $driver]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if { [b12_is_gate $inst] } {
    lappend gates $inst
  }
}

# target: mean arrival of the ungated registers under each root
set targets [dict create]
foreach gate $gates {
  set root [b12_root_of [[$gate findITerm CLK] getNet]]
  if { [dict exists $targets [$root getName]] } {
    continue
  }
  set times {}
  foreach iterm [b12_registers_below $root] {
    set time [b12_arrival $iterm]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    error "post_cts (1.2): no ungated register below [$root getName]"
  }
  dict set targets [$root getName] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "post_cts (1.2): %d ungated registers below %s, mean arrival %.1f ps" [llength $times] \
    [$root getName] [expr { [dict get $targets [$root getName]] * 1e12 }]]
}

set lifted 0
set levels_moved 0
set choices {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set target [dict get $targets [[b12_root_of [$clock_pin getNet]] getName]]
  set registers [b12_registers_below [[$gate findITerm GCLK] getNet]]
  set times [lmap iterm $registers { b12_arrival $iterm }]
  set here [b12_arrival $clock_pin]
  if { [llength $times] == 0 || $here eq "" } {
    error "post_cts (1.2): gate [$gate getName] has no timed register or clock pin"
  }
  set below [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $here }]

  set net [$clock_pin getNet]
  set best_net $net
  set best_level 0
  set best_error [expr { abs($here + $below - $target) }]
  set level 0
  while { $level < $b12_lift_max } {
    set driver [b12_driver $net]
    if { $driver eq "NULL" || ![b12_is_buffer $driver] } {
      break
    }
    set input_pin ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input_pin $iterm
      }
    }
    set net [$input_pin getNet]
    incr level
    set error [expr { abs([b12_arrival $input_pin] + $below - $target) }]
    if { $error < $best_error } {
      set best_error $error
      set best_net $net
      set best_level $level
    }
  }
  lappend choices $best_level
  if { $best_level > 0 } {
    $clock_pin disconnect
    $clock_pin connect $best_net
    incr lifted
    incr levels_moved $best_level
  }
}
set histogram [dict create]
foreach level $choices {
  dict incr histogram $level
}
puts "post_cts (1.2): gates by levels lifted: [join [lmap level [lsort -integer [dict keys $histogram]] { string cat $level ": " [dict get $histogram $level] }] {, }]"

# buffers left driving nothing
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![b12_is_buffer $inst] } {
      continue
    }
    set out [$inst getFirstOutput]
    if { $out eq "NULL" } {
      continue
    }
    set net [$out getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "post_cts (1.2): $lifted clock gates lifted by $levels_moved levels in all; $removed tree buffers left without a load removed"

# Register tree leaves: nets below a clock net, through buffers only, that
# reach flop clock pins. Clock gates are no leaves, since their flops sit a
# gate and a subtree further down.
proc clock_cell_kind { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $cell != "" && [$cell is_buffer] } {
    return buffer
  }
  return other
}

proc clock_leaf_drivers { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getSigType] == "CLOCK" && ![$inst isBlock] && ![string match ICG* $master] } {
        incr registers
      } elseif { [clock_cell_kind $inst] == "buffer" && [$inst getFirstOutput] != "NULL" } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
    if { $registers > 0 && $net != $root } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend leaves $iterm
        }
      }
    }
  }
  return $leaves
}

# SRAM clocks on the register tree. Each SRAM gets a buffer of the leaf
# driver's size beside the nearest leaf driver, fed from the same net, so
# that it sees the registers' latency. Hanging the pins on the leaf itself
# would add 50 fF to a leaf and slow its registers' edges. A buffer beside
# the SRAM's pins instead stretched the upper tree net to it: the operand
# SRAMs' clock then came 70 ps after the registers' mean at the tree and
# 150 ps at global routing, and hold at their 50 ps read-address check could
# not be repaired within the setup margin.
set leaves [dict create]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  if { $root == "NULL" } {
    error "post_cts: the clock net $root_name of $inst_name is gone"
  }
  if { ![dict exists $leaves $root_name] } {
    dict set leaves $root_name [clock_leaf_drivers $root]
    puts "post_cts: [llength [dict get $leaves $root_name]] register leaves under $root_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { ![info exists sram_buffer($inst_name)] } {
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set nearest ""
    set best 1e18
    foreach driver [dict get $leaves $root_name] {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $best } {
        set best $distance
        set nearest $driver
      }
    }
    if { $nearest == "" } {
      error "post_cts: no register leaf under $root_name for $inst_name"
    }
    set leaf_inst [$nearest getInst]
    foreach term [$leaf_inst getITerms] {
      if { [$term isInputSignal] } {
        set feed [$term getNet]
      }
    }
    set master [$leaf_inst getMaster]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if { [$term isInputSignal] } {
        $term connect $feed
      } elseif { [$term isOutputSignal] } {
        $term connect $net
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    if { $::b12_sram_at_pins } {
      # beside the SRAM's clock pins, outside its west edge
      set macro_box [$inst getBBox]
      $buffer setLocation [expr { [$macro_box xMin] - [$master getWidth] - 2 * $dbu }] $pin_y
    } else {
      lassign [$leaf_inst getLocation] leaf_x leaf_y
      $buffer setLocation [expr { $leaf_x + [$master getWidth] }] $leaf_y
    }
    $buffer setPlacementStatus PLACED
    set sram_buffer($inst_name) $net
    puts [format "post_cts: %s on sram_clock_buffer_%d (%s), fed like %s at %.1f um" $inst_name $index \
      [$master getName] [$leaf_inst getName] [expr { double($best) / $dbu }]]
    incr index
  }
  $iterm connect $sram_buffer($inst_name)
}

# wide leaves split, chains by leaf, scan_out buffered
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(MINDANAO_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_stage_timing "cts before repair"
report_hold_endpoints "cts before repair" $::env(HOLD_SLACK_MARGIN)

# timing repair at both corners, then legalization
# Hold buffers may take setup below its margin here. Setup is repaired again
# at global routing and, on the routed block's own extraction, by the Vt
# swap stage, while a hold miss left now only grows with the routed clock.
repair_timing_helper -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree
report_stage_timing "cts"
report_vt_mix
