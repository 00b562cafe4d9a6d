# Re-stitch the scan chains along the clock tree, and buffer scan_out
#
# Base revision 1.2: the base's script, with the port's old net renamed
# where the re-stitch leaves it.

# Chains stitched by placement alone crossed between branches of the tree at
# random. On-chip variation then counts in full on the clock below the point
# where launch and capture part, 127 ps on an average shift path, and at the
# fast corner 2,750 of 4,634 hold buffers went to scan inputs. Each chain
# keeps its members, its synchronizer pairs and its length, and is walked
# again, each time to the flop nearest by distance plus 0.15 um for each ps
# of clock that it does not share with the present one. The scan_out ports,
# left without a buffer by the stitch, get one each.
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

# The clock tree above each flop: the net that feeds a clock net's driver,
# through buffers, inverters and clock gates, up to the port.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::restitch_parent [dict create]
proc restitch_parent { net } {
  if { [dict exists $::restitch_parent $net] } {
    return [dict get $::restitch_parent $net]
  }
  set parent ""
  set driver [restitch_driver $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set parent [[$inst findITerm CLK] getNet]
    } elseif { [restitch_kind $inst] != "other" } {
      foreach term [$inst getITerms] {
        if { [$term isInputSignal] } {
          set parent [$term getNet]
        }
      }
    }
  }
  dict set ::restitch_parent $net $parent
  return $parent
}

proc restitch_path { net } {
  set path [list $net]
  while { [set net [restitch_parent $net]] != "" } {
    set path [linsert $path 0 $net]
  }
  return $path
}

# latest arrival at a clock net, at its driver's output
proc restitch_net_arrival { net } {
  set driver [restitch_driver $net]
  if { $driver == "NULL" } {
    return 0.0
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Clock latency below the point where two flops' trees part: the on-chip
# variation derates apply to it in full on a shift path between them.
proc restitch_uncommon { first second } {
  set a [restitch_path [[[$::block findInst $first] findITerm CLK] getNet]]
  set b [restitch_path [[[$::block findInst $second] findITerm CLK] getNet]]
  set common ""
  foreach x $a y $b {
    if { $x != $y } {
      break
    }
    set common $x
  }
  set capture [get_property [sta::find_pin "$second/CLK"] arrival_max_rise]
  if { $common == "" } {
    return $capture
  }
  return [expr { $capture - [restitch_net_arrival $common] }]
}

proc restitch_location { name } {
  return [[$::block findInst $name] getLocation]
}

proc restitch_distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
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
set uncommon_before 0.0
set uncommon_after 0.0
set ::block $block
set ::uncommon_bound 60.0
set uncommon_weight [expr { 0.15 * $dbu }]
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

  # Walk the chain from its first unit, each time to the unit nearest by
  # distance plus the weighted clock latency below the point where the two
  # flops' trees part.
  set left {}
  foreach unit $units {
    set name [lindex $unit 0]
    set path [restitch_path [[[$block findInst $name] findITerm CLK] getNet]]
    set arrivals [lmap net $path { restitch_net_arrival $net }]
    lappend left [list {*}[restitch_location $name] $path $arrivals \
      [get_property [sta::find_pin "$name/CLK"] arrival_max_rise] $unit]
  }
  set here [lindex $left 0]
  set left [lrange $left 1 end]
  set ordered [list [lindex $here 5]]
  while { [llength $left] > 0 } {
    set here_path [lindex $here 2]
    set here_xy [restitch_location [lindex $here 5 end]]
    set best 0
    set best_cost 1e18
    set position 0
    foreach candidate $left {
      set cost [restitch_distance $here_xy $candidate]
      if { $cost < $best_cost } {
        set common_arrival 0.0
        foreach x $here_path y [lindex $candidate 2] arrival [lindex $candidate 3] {
          if { $x != $y } {
            break
          }
          set common_arrival $arrival
        }
        set cost [expr { $cost + $uncommon_weight * ([lindex $candidate 4] - $common_arrival) }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best $position
        }
      }
      incr position
    }
    set here [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered [lindex $here 5]
  }

  set flat_before [concat {*}$units]
  set flat_after [concat {*}$ordered]
  foreach flops_now [list $flat_before $flat_after] total {uncommon_before uncommon_after} {
    foreach first [lrange $flops_now 0 end-1] second [lrange $flops_now 1 end] {
      set uncommon [restitch_uncommon $first $second]
      set $total [expr { [set $total] + $uncommon }]
      if { $uncommon > $::uncommon_bound } {
        incr [expr { $total == "uncommon_before" ? "crossings_before" : "crossings_after" }]
      }
    }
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
  # The port's old net can outlive it, where a repair buffer on it also
  # feeds inner loads. Kept under the port's name, it would be written as
  # the port in the netlist (a second driver on scan_out; run record
  # restitch_name_trial), so it is renamed here, where it arises.
  set inner [$block findNet [$bterm getName]]
  if { $inner != "NULL" } {
    set inner_name [string map {[ _ ] _} [$bterm getName]]inner
    if { [$block findNet $inner_name] != "NULL" } {
      error "scan_restitch: $inner_name exists, cannot rename the inner net [$inner getName]"
    }
    puts "scan_restitch: inner net [$inner getName] renamed $inner_name"
    $inner rename $inner_name
  }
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
set pairs [expr { [llength [concat {*}[lmap chain $chains { dict get $chain flops }]]] - [llength $chains] }]
puts [format "scan_restitch: shift paths with more than %.0f ps of clock below their common point, %d before and %d after;\
  on average %.1f ps before and %.1f ps after" $::uncommon_bound $crossings_before $crossings_after \
  [expr { $uncommon_before / $pairs }] [expr { $uncommon_after / $pairs }]]
