# Base revision 1.2, after the tree: delay buffers out, SRAM clocks beside
# their pins, port budgets from the tree, timing repair
#
# The base's script (flow/scripts/post_cts.tcl) with the 1.2 changes: no
# delay buffers, the SRAM branch buffers beside the SRAMs' clock pins,
# ungated outlier leaves split, and the scan chains re-stitched by the 1.2
# script, which renames the port's old net where it arises.
set b12_base_scripts [file join [file dirname [info script]] .. .. flow scripts]
source [file join $b12_base_scripts flow_report.tcl]
set block [ord::get_db_block]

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

# The tree builder evens its two trees at their clock pins with delay
# buffers in series ahead of the register tree. A gate that drives its
# registers is faster than a loaded leaf buffer, so with them the ungated
# registers came about 45 ps after the gated ones at SS. They are taken out.
set delay_buffers 0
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
puts "post_cts (1.2): $delay_buffers delay buffers taken out"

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
# driver's size fed from the net that feeds the nearest ungated leaf driver,
# so that it sees the registers' latency, and the buffer stands beside the
# SRAM's clock pins. Beside the leaf driver instead, up to 34 um away, it
# left 134 ps of slew at the pins at TT in the tree trials, against 39 ps
# here, with at least 220 ps of read-data setup at SS and 10 ps of input
# hold at FF on every SRAM at global routing.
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
    set macro_box [$inst getBBox]
    $buffer setLocation [expr { [$macro_box xMin] - [$master getWidth] - 2 * $dbu }] $pin_y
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
