# Stitch the scan chains by placement
set block [ord::get_db_block]
set core_chains 8
set fabric_chain 8

# net helpers
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# buffer and inverter masters, from Liberty
set ::scan_cell_kind [dict create]
proc scan_cell_kind { inst } {
  set master [[$inst getMaster] getName]
  if { ![dict exists $::scan_cell_kind $master] } {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if { $cell != "" && [$cell is_buffer] } {
      set kind buffer
    } elseif { $cell != "" && [$cell is_inverter] } {
      set kind inverter
    }
    dict set ::scan_cell_kind $master $kind
  }
  return [dict get $::scan_cell_kind $master]
}

proc scan_is_buffer { inst } {
  return [expr { [scan_cell_kind $inst] == "buffer" }]
}

# Follow a clock pin back through buffers and clock gates to its port.
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_buffer $inst] } {
      set net [[lindex [scan_signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop whose QN reaches this net through buffers and inverters only.
proc scan_source_flop { net } {
  while { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [dict exists $::scan_domain [$inst getName]] } {
      return $inst
    }
    if { [scan_cell_kind $inst] == "other" } {
      return "NULL"
    }
    set net [[lindex [scan_signal_inputs $inst] 0] getNet]
  }
  return "NULL"
}

# The net that drives this one through buffers. Thousands of pins share the
# scan_en nets, so the answers are kept.
set ::scan_root [dict create]
proc scan_root_net { net } {
  if { [dict exists $::scan_root $net] } {
    return [dict get $::scan_root $net]
  }
  set start $net
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set net [[lindex [scan_signal_inputs [$driver getInst]] 0] getNet]
  }
  dict set ::scan_root $start $net
  return $net
}

# Remove the buffers that fed only a pin that the stitch moved.
proc scan_drop_dangling { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || [llength [$net getITerms]] != 1 || ![scan_is_buffer [$driver getInst]] } {
      return
    }
    set inst [$driver getInst]
    set input_net [[lindex [scan_signal_inputs $inst] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Scan flops, their domains and places. Placement may have buffered the D and
# scan_en nets, so the state from scan_swap is compared at the nets' roots.
set scan_en_net [[$block findBTerm scan_en] getNet]
set ::scan_domain [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [scan_root_net [[$inst findITerm SI] getNet]] != [scan_root_net [[$inst findITerm D] getNet]] \
    || [scan_root_net [[$inst findITerm SE] getNet]] != $scan_en_net } {
    error "scan_stitch: $name is not as scan_swap left it (SI on D, SE on scan_en)"
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if { $port != "core_clk" && $port != "hclk" } {
    error "scan_stitch: the clock of $name does not trace back to core_clk or hclk"
  }
  dict set ::scan_domain $name $port
}
if { [dict size $::scan_domain] == 0 } {
  error "scan_stitch: no SDFH flops, scan_swap has not run"
}
if { $unplaced > 0 } {
  error "scan_stitch: $unplaced scan flops are not placed yet"
}

# The sequential cells that a flop's QN reaches through combinational logic,
# or nothing when the cone is too wide to be a synchronizer's.
proc scan_cone { inst } {
  set reached {}
  set nets [list [[$inst findITerm QN] getNet]]
  set seen 0
  while { [llength $nets] > 0 && $seen < 64 } {
    set nets [lassign $nets net]
    incr seen
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return {}
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [dict exists $::scan_domain [$load getName]] } {
        if { [[$iterm getMTerm] getName] == "D" } {
          lappend reached [$load getName]
        }
        continue
      }
      set clocked [$load isBlock]
      foreach mterm [[$load getMaster] getMTerms] {
        if { [$mterm getSigType] == "CLOCK" } {
          set clocked 1
        }
      }
      if { $clocked } {
        lappend reached [$load getName]
        continue
      }
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if { [llength $nets] > 0 } {
    return {}
  }
  return [lsort -unique $reached]
}

# First stages of synchronizers: the sched_sync and sched_reset_sync register
# stage1, and any flop that takes another clock's flop through buffers only
# and feeds one flop. Each is chained straight into that flop, its second
# stage, so that its output reaches nothing else, and the pair moves as one.
set first_stages [dict create]
set second_of [dict create]
set paired [dict create]
set named 0
dict for {name domain} $::scan_domain {
  set inst [$block findInst $name]
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  set by_name [regexp {(^|[./])stage1(_reg)?(\[[0-9]+\])?(\$|$)} $name]
  set crossing [expr { $source != "NULL" && [dict get $::scan_domain [$source getName]] != $domain }]
  if { !$by_name && !$crossing } {
    continue
  }
  set cone [scan_cone $inst]
  if { $by_name || [llength $cone] == 1 } {
    dict set first_stages $name $cone
    incr named $by_name
  }
}
dict for {name cone} $first_stages {
  set second [lindex $cone 0]
  if { [llength $cone] == 1 && [dict exists $::scan_domain $second] && ![dict exists $first_stages $second] \
    && [dict get $::scan_domain $second] == [dict get $::scan_domain $name] } {
    dict set second_of $name $second
    dict set paired $second 1
  }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages ($named by name),\
  [dict size $second_of] chained into their second stage"

# units: a flop or a first stage with its second, at the first one's place
set units [dict create core_clk {} hclk {}]
dict for {name domain} $::scan_domain {
  if { [dict exists $paired $name] } {
    continue
  }
  set box [[$block findInst $name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set members [list $name]
  if { [dict exists $second_of $name] } {
    lappend members [dict get $second_of $name]
  }
  dict lappend units $domain [list $x $y $members]
}

# Order units in lanes across the band and alternate the direction from lane
# to lane. The lane height balances lane length against the zigzag in a lane.
proc scan_serpentine { units } {
  if { [llength $units] == 0 } {
    return {}
  }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [$row getHeight]
  set lane [expr { sqrt(2.0 * $width * $height / [llength $units]) }]
  set lane [expr { max($row_height, int($lane / $row_height) * $row_height) }]
  set base [tcl::mathfunc::min {*}$ys]

  set lanes [dict create]
  foreach unit $units {
    dict lappend lanes [expr { int(([lindex $unit 1] - $base) / $lane) }] $unit
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [dict keys $lanes]] {
    set sorted [lsort -real -index 0 [dict get $lanes $index]]
    if { !$forward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr { !$forward }]
  }
  return $order
}

# core chains as x-bands of equal flop count
set core_units [lsort -real -index 0 [dict get $units core_clk]]
set core_total [dict size [dict filter $::scan_domain value core_clk]]
set chains [dict create]
set band 0
set count 0
set members_so_far {}
foreach unit $core_units {
  set limit [expr { round(double($core_total) * ($band + 1) / $core_chains) }]
  if { $count >= $limit && $band < $core_chains - 1 } {
    dict set chains $band $members_so_far
    set members_so_far {}
    incr band
  }
  lappend members_so_far $unit
  incr count [llength [lindex $unit 2]]
}
dict set chains $band $members_so_far
if { $band != $core_chains - 1 } {
  error "scan_stitch: only [expr { $band + 1 }] core chains for $core_total flops"
}
dict set chains $fabric_chain [dict get $units hclk]

# The port nets. An input buffer, if the flow added one, is kept in front of
# the chain.
proc scan_in_net { bterm } {
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# Hook the chain's last QN onto scan_out in place of the RTL's tie, through the
# port buffers that the flow may have added.
proc scan_out_connect { bterm qn_net } {
  set net [$bterm getNet]
  set load_term $bterm
  while { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set load_term [lindex [scan_signal_inputs [$driver getInst]] 0]
    set net [$load_term getNet]
  }
  if { $net == "NULL" } {
    $load_term connect $qn_net
    return
  }
  set driver [scan_driver $net]
  if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    error "scan_stitch: [$bterm getName] is not tied low in the netlist"
  }
  if { $load_term == $bterm } {
    $bterm disconnect
  } else {
    $load_term disconnect
  }
  $load_term connect $qn_net
  set others 0
  foreach iterm [$net getITerms] {
    if { $iterm != $driver } {
      incr others
    }
  }
  if { $others == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# stitch and describe
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chain_file $::env(SCAN_CHAINS_FILE)
} else {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set stream [open $chain_file w]
puts $stream "# chain INDEX clock CLOCK length FLOPS in PORT out PORT out_inversion PARITY"
puts $stream "# flop POSITION INVERSION NAME, where INVERSION 1 means the flop captures"
puts $stream "# the complement of the bit at the chain's scan_in"

set dbu [$block getDbUnitsPerMicron]
foreach index [lsort -integer [dict keys $chains]] {
  set ordered [scan_serpentine [dict get $chains $index]]

  # never end on a first stage
  if { [llength $ordered] > 1 && [dict exists $first_stages [lindex $ordered end 2 end]] } {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
  }
  if { [llength $flops] == 0 } {
    error "scan_stitch: chain $index is empty"
  }
  set clock [dict get $::scan_domain [lindex $flops 0]]
  if { [dict exists $first_stages [lindex $flops end]] } {
    error "scan_stitch: chain $index would end on the first stage [lindex $flops end]"
  }

  set previous_net [scan_in_net [$block findBTerm "scan_in\[$index\]"]]
  if { $previous_net == "NULL" } {
    error "scan_stitch: scan_in\[$index\] has no net"
  }
  set length 0
  set last_x ""
  puts $stream "chain $index clock $clock length [llength $flops] in scan_in\[$index\]\
    out scan_out\[$index\] out_inversion [expr { [llength $flops] % 2 }]"
  set position 0
  foreach name $flops {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    scan_drop_dangling $old_net
    $si connect $previous_net

    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_net_${index}_$position"]
      $qn connect $previous_net
    }
    set location [$inst getLocation]
    if { $last_x != "" } {
      incr length [expr { abs([lindex $location 0] - $last_x) + abs([lindex $location 1] - $last_y) }]
    }
    set last_x [lindex $location 0]
    set last_y [lindex $location 1]
    puts $stream "flop $position [expr { $position % 2 }] $name"
    incr position
  }
  scan_out_connect [$block findBTerm "scan_out\[$index\]"] $previous_net
  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops" \
    $index $clock [llength $flops] [expr { double($length) / $dbu }]]
}
close $stream
file copy -force $chain_file [file rootname $chain_file]_placed.txt
puts "scan_stitch: chains written to $chain_file"
