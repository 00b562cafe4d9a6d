# After the tree: SRAM clocks, port budgets from the tree, timing repair
source [file join [file dirname [info script]] flow_report.tcl]
set block [ord::get_db_block]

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
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    $buffer setLocation [expr { $leaf_x + [$master getWidth] }] $leaf_y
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
