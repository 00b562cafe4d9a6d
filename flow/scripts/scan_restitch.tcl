# Re-stitch the scan chains by clock arrival, and buffer scan_out

# Chains stitched by placement alone crossed between branches of the tree at
# random, and their shift paths saw up to 90 ps of skew: at a 20 ps margin,
# 8,500 of the 9,400 endpoints that needed hold repair were scan inputs. Each
# chain keeps its members, its synchronizer pairs and its length, and is
# walked again so that consecutive flops sit close and their clocks arrive
# within a bound of each other. The scan_out ports, left without a buffer by
# the stitch, get one each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set placed_file [file join $::env(RESULTS_DIR) scan_chains_placed.txt]

proc restitch_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc restitch_kind { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $cell != "" && [$cell is_buffer] } {
    return buffer
  }
  if { $cell != "" && [$cell is_inverter] } {
    return inverter
  }
  return other
}

# The flop whose QN reaches this net through buffers and inverters only
proc restitch_source { net } {
  while { $net != "NULL" } {
    set driver [restitch_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    if { [restitch_kind $inst] == "other" } {
      return ""
    }
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# Remove buffers that fed only a pin that moved
proc restitch_drop_dangling { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [restitch_driver $net]
    if { $driver == "NULL" || [llength [$net getITerms]] != 1 || [restitch_kind [$driver getInst]] != "buffer" } {
      return
    }
    set inst [$driver getInst]
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set input_net [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# clock arrivals at the flops, on placement estimates of the built tree
set arrival_bound 2.0
set drop_weight [expr { 0.5 * $dbu }]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc restitch_arrival { name } {
  return [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
}

# chains as the placement stitch wrote them
set chains {}
set stream [open $placed_file r]
while { [gets $stream line] >= 0 } {
  set fields [split $line " "]
  if { [lindex $fields 0] == "chain" } {
    lappend chains [dict create index [lindex $fields 1] clock [lindex $fields 3] in [lindex $fields 7] \
      out [lindex $fields 9] flops {}]
  } elseif { [lindex $fields 0] == "flop" } {
    set chain [lindex $chains end]
    dict lappend chain flops [lindex $fields 3]
    lset chains end $chain
  }
}
close $stream
if { [llength $chains] != 9 } {
  error "scan_restitch: [llength $chains] chains in $placed_file, nine expected"
}

set stream [open $chain_file w]
puts $stream "# chain INDEX clock CLOCK length FLOPS in PORT out PORT out_inversion PARITY"
puts $stream "# flop POSITION INVERSION NAME, where INVERSION 1 means the flop captures"
puts $stream "# the complement of the bit at the chain's scan_in"
set crossings_before 0
set crossings_after 0
foreach chain $chains {
  set index [dict get $chain index]
  set flops [dict get $chain flops]

  # units: a flop, or a flop with the next one when that one's D comes
  # straight from it, as a synchronizer's two stages do
  set units {}
  for { set position 0 } { $position < [llength $flops] } { incr position } {
    set name [lindex $flops $position]
    set next [lindex $flops [expr { $position + 1 }]]
    if { $next != "" && [restitch_source [[[$block findInst $next] findITerm D] getNet]] == $name } {
      lappend units [list $name $next]
      incr position
    } else {
      lappend units [list $name]
    }
  }

  # Walk the chain from its latest-clocked unit, each time to a unit whose
  # clock arrives no later than the bound after the present one, the nearest
  # by distance plus the drop in arrival, else to the latest remaining. A
  # capture clock that is no later than the launch clock keeps each shift
  # path's hold slack at the flop's own clock-to-output delay.
  set left {}
  foreach unit $units {
    set first [$block findInst [lindex $unit 0]]
    lassign [$first getLocation] x y
    set arrival [restitch_arrival [lindex $unit 0]]
    lappend left [list $x $y $arrival $unit]
    if { [llength $left] > 1 && $arrival > $previous_arrival + $arrival_bound } {
      incr crossings_before
    }
    set previous_arrival [restitch_arrival [lindex $unit end]]
  }
  set left [lsort -real -decreasing -index 2 $left]
  set ordered {}
  set here [lindex $left 0]
  set left [lrange $left 1 end]
  lappend ordered [lindex $here 3]
  set here_arrival [restitch_arrival [lindex $here 3 end]]
  while { [llength $left] > 0 } {
    set best -1
    set best_cost 1e18
    set position 0
    foreach candidate $left {
      lassign $candidate x y arrival
      if { $arrival <= $here_arrival + $arrival_bound } {
        set cost [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) \
          + $drop_weight * ($here_arrival - $arrival) }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best $position
        }
      }
      incr position
    }
    if { $best < 0 } {
      set best 0
      incr crossings_after
    }
    set here [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered [lindex $here 3]
    set here_arrival [restitch_arrival [lindex $here 3 end]]
  }

  # never end on a synchronizer's first stage
  set last [lindex $ordered end]
  if { [llength $last] == 1 && [regexp {(^|[./])stage1(_reg)?(\\?\[[0-9]+\\?\])?(\$|$)} [lindex $last 0]] } {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  set new_flops [concat {*}$ordered]
  if { [lsort $new_flops] != [lsort $flops] } {
    error "scan_restitch: chain $index lost or gained flops"
  }

  # scan_in through its input buffers
  set previous_net [[$block findBTerm [dict get $chain in]] getNet]
  while { 1 } {
    set loads [lmap term [$previous_net getITerms] { if { [$term isInputSignal] } { set term } else { continue } }]
    if { [llength $loads] != 1 || [restitch_kind [[lindex $loads 0] getInst]] != "buffer" } {
      break
    }
    set previous_net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }

  set length 0
  puts $stream "chain $index clock [dict get $chain clock] length [llength $new_flops]\
    in [dict get $chain in] out [dict get $chain out] out_inversion [expr { [llength $new_flops] % 2 }]"
  set position 0
  foreach name $new_flops {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if { $old_net != $previous_net } {
      $si disconnect
      restitch_drop_dangling $old_net
      $si connect $previous_net
    }
    if { $position > 0 } {
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous_inst $inst
    set previous_net [[$inst findITerm QN] getNet]
    puts $stream "flop $position [expr { $position % 2 }] $name"
    incr position
  }

  # scan_out through a buffer of its own beside the port
  set bterm [$block findBTerm [dict get $chain out]]
  set old_net [$bterm getNet]
  $bterm disconnect
  restitch_drop_dangling $old_net
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  $bterm connect $port_net
  foreach term [$buffer getITerms] {
    if { [$term isInputSignal] } {
      $term connect $previous_net
    } elseif { [$term isOutputSignal] } {
      $term connect $port_net
    }
  }
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan_restitch: chain %d, %d flops, %.0f um between flops" \
    $index [llength $new_flops] [expr { double($length) / $dbu }]]
}
close $stream
puts "scan_restitch: shift paths whose capture clock arrives more than $arrival_bound ps after launch,\
  $crossings_before before and $crossings_after after"
