# Post-route repair of the routed block, routed incrementally (revision 1.2)
#
# Release 1.1's stage (flow/scripts/eco.tcl: slew, capacitance, setup and
# hold repair on the block's own extraction, port-register clock swaps, the
# touched nets routed again, the inner-net rename) with the 900 MHz rounds'
# timing view: SS, TT and FF with sign-off's Liberty, the block's own
# extraction, and constraints sourced after the parasitics rather than the
# SDC that the flow wrote. One session serves three corners, so its port
# budgets may read up to 2.6 ps from sign-off's; the figures the stage
# reports before and after come from one session per corner in child
# processes (view.tcl), in both modes, as sign-off times the block.
set ::view12_procs_only 1
source [file join [file dirname [file normalize [info script]]] view.tcl]
source $::view12_root/flow/scripts/flow_report.tcl

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set input [setting ECO_INPUT 5_3_fillcell.odb]
set output [setting ECO_OUTPUT 5_3_repair]
set input_odb [view12_file $::env(RESULTS_DIR)/$input "input database"]
set sdc [view12_sdc]
set shift_sdc [view12_shift_sdc]
view12_liberty
if { ![info exists ::env(LAYER_PARASITICS_FILE)] || $::env(LAYER_PARASITICS_FILE) eq "" } {
  error "eco: LAYER_PARASITICS_FILE is not set"
}

# parasitics of the routed block
# Extraction runs in a process of its own: in this session it would re-encode
# every routed wire (odb::orderWires, not geometry-preserving), and the
# router would then see the whole block as broken (run record on the ECO
# route mechanism).
set before_spef $::env(RESULTS_DIR)/${output}_before.spef
file delete -force $before_spef
eco_extract $input_odb $before_spef
# sign-off's view of the input, one corner per session, in the background,
# in the functional mode and in the shift mode
set before_views [view12_start $input_odb $before_spef $sdc ${output}_before_corner]
set before_shift_views [view12_start $input_odb $before_spef $shift_sdc ${output}_before_shift_corner]
# The session that repairs reads the flow's constraints (functional, with
# the scan ports timed), so that shift paths get hold repair as in release
# 1.1; the views above and below read sign-off's modes.
set repair_sdc [view12_file [setting FLOW12_REPAIR_SDC $sdc] "repair constraints file"]
eco_load $input_odb $before_spef $repair_sdc
# Nets that the repairs make or change have no extraction; they are
# estimated with the flow's layer and wire figures, as release 1.1 did
# through load_design.
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
foreach reference [eco_references] {
  puts "eco: reference register $reference (three-corner session)"
}
report_clock_tree
report_stage_timing "repair before"
set before_three [eco_timing "repair before (three-corner session)"]
report_check_types -max_slew -max_capacitance -violators

# Port registers' clock arrival, by Vt swaps on the clock tree
# Sign-off wants the registers at ports within 5% of the period of the
# registers' mean clock arrival (61.0 ps at 820 MHz, 58.8 ps at 850 MHz). On
# base_pad the tree put the descriptor slot 0's registers 62.3 ps early at
# the slow corner, under SLVT and LVT top-tree buffers while slot 1's ran
# through LVT ones. A clock buffer, inverter or gate one Vt slower (SL to L,
# L to R) delays every register below it, a faster one advances them, and
# the three flavours share footprint and pins, so no wire changes. Gates
# count since 1.2's tree drives registers from them: the issue word's
# registers sat 60 ps late under the issue gate with every buffer below it
# already in SLVT. Each round
# takes every port register beyond the bar (4% of the core period, below
# the 850 MHz bar) and swaps the cell nearest to it on its clock path whose
# registers all lie on the same side of the mean; hold and setup are
# repaired after it.
if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}
set skew_share [setting ECO_PORT_SKEW_PCT 4]
set skew_clock [setting ECO_PORT_SKEW_CLOCK core_clk]
set skip_ports [setting ECO_PORT_SKEW_SKIP {*clk* scan_* test_mode}]
set vt_order {SL L R}

proc is_clock_cell { inst } {
  return [regexp {^(BUF|INV|HB|ICG)[^_]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}
proc is_register { inst } {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# registers that a data input port reaches, or that reach an output port
set port_registers [dict create]
set seen [dict create]
set front {}
foreach bterm [$block getBTerms] {
  if { [matches_any [$bterm getName] $skip_ports] || [$bterm getNet] == "NULL" } {
    continue
  }
  lappend front [list [$bterm getNet] [$bterm getIoType]]
}
while { [llength $front] > 0 } {
  set next {}
  foreach item $front {
    lassign $item net direction
    if { [dict exists $seen [$net getId],$direction] } {
      continue
    }
    dict set seen [$net getId],$direction 1
    if { $direction eq "INPUT" } {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set port_registers [$inst getName] 1
          }
          continue
        }
        if { [$inst isBlock] } {
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend next [list [$out getNet] INPUT]
          }
        }
      }
    } else {
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [is_register $inst] } {
        dict set port_registers [$inst getName] 1
        continue
      }
      if { [$inst isBlock] } {
        continue
      }
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] != "NULL" && ![[$in getNet] isSpecial] } {
          lappend next [list [$in getNet] OUTPUT]
        }
      }
    }
  }
  set front $next
}

# latest clock arrival of every register over the corners (SS's), by
# instance name, in ps
proc register_arrivals { clock } {
  set arrivals [dict create]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $registers $clock] } {
    error "eco: no registers on $clock"
  }
  dict for {pin corners} [dict get $registers $clock] {
    set late 0.0
    dict for {corner seconds} $corners {
      set late [expr { max($late, $seconds * 1e12) }]
    }
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $late
  }
  return $arrivals
}

# registers below a clock cell
proc clock_sinks { inst } {
  set sinks {}
  set front [list $inst]
  while { [llength $front] > 0 } {
    set next {}
    foreach cell $front {
      foreach out [$cell getITerms] {
        if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
          continue
        }
        foreach iterm [[$out getNet] getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set load [$iterm getInst]
          if { [is_clock_cell $load] || [string match ICG* [[$load getMaster] getName]] } {
            lappend next $load
          } elseif { [is_register $load] } {
            lappend sinks [$load getName]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# clock cells from a register up to the root, nearest first
proc clock_path { inst } {
  set path {}
  set iterm [$inst findITerm CLK]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set driver [net_driver [$iterm getNet]]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    lappend path $cell
    set iterm NULL
    foreach in [$cell getITerms] {
      if { [$in isInputSignal] && [[$in getMTerm] getName] in {A CLK} } {
        set iterm $in
      }
    }
  }
  return $path
}

# A swap may not raise any register clock pin's slew above the worst that
# the tree has before this stage (the typical-corner bar of 60 ps was
# within 0.6 ps on base_pad).
proc clock_pin_slew { name } {
  set inst [sta::find_instance $name]
  if { $inst eq "NULL" || $inst eq "" } {
    return 0.0
  }
  set pin [$inst find_pin CLK]
  if { $pin eq "NULL" || $pin eq "" } {
    return 0.0
  }
  return [get_property $pin slew_max]
}
set slew_bar 0.0
foreach pin [sta::all_registers -clock_pins] {
  if { [[sta::sta_to_db_inst [$pin instance]] isBlock] } {
    continue
  }
  set slew_bar [expr { max($slew_bar, [get_property $pin slew_max]) }]
}
puts [format "eco: register clock pins' worst slew %.1f ps before the swaps (SRAMs left out)" $slew_bar]

set period_ps [expr { [[sta::find_clock $skew_clock] period] * 1e12 }]
set bar [expr { $period_ps * $skew_share / 100.0 }]
set swapped [dict create]
set refused [dict create]
for { set round 1 } { $round <= 10 } { incr round } {
  set arrivals [register_arrivals $skew_clock]
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
  set outliers {}
  set worst 0.0
  dict for {name late} $arrivals {
    if { [dict exists $port_registers $name] } {
      set worst [expr { max($worst, abs($late - $mean)) }]
      if { abs($late - $mean) > $bar } {
        lappend outliers $name
      }
    }
  }
  puts [format "eco: port registers round %d: %d of %d beyond %.1f ps of the mean %.1f ps, worst %.1f ps" \
    $round [llength $outliers] [dict size $port_registers] $bar $mean $worst]
  if { [llength $outliers] == 0 } {
    break
  }
  set batch [dict create]
  foreach name $outliers {
    set early [expr { [dict get $arrivals $name] < $mean }]
    foreach cell [clock_path [$block findInst $name]] {
      if { ![is_clock_cell $cell] || [dict exists $refused [$cell getName]] } {
        continue
      }
      regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$cell getMaster] getName] -> base vt
      set index [expr { [lsearch $vt_order $vt] + ($early ? 1 : -1) }]
      if { $index < 0 || $index >= [llength $vt_order] } {
        continue
      }
      set sinks [clock_sinks $cell]
      set side_ok 1
      foreach sink $sinks {
        if { [dict exists $arrivals $sink] && (([dict get $arrivals $sink] < $mean) != $early) } {
          set side_ok 0
          break
        }
      }
      if { !$side_ok } {
        continue
      }
      dict set batch [$cell getName] [list $cell ${base}_ASAP7_75t_[lindex $vt_order $index] [[$cell getMaster] getName]]
      break
    }
  }
  if { [dict size $batch] == 0 } {
    puts "eco: port registers: no clock cell left to swap"
    break
  }
  proc swap_to { name master } {
    set sta_inst [sta::find_instance $name]
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if { $sta_inst eq "NULL" || $sta_inst eq "" || $lib_cell eq "" || ![replace_cell $sta_inst $lib_cell] } {
      error "eco: $name could not be swapped to $master"
    }
  }
  dict for {name entry} $batch {
    lassign $entry cell master old
    puts "eco: clock cell $name $old to $master"
    swap_to $name $master
    dict set swapped $name 1
  }
  dict for {name entry} $batch {
    lassign $entry cell master old
    foreach sink [clock_sinks $cell] {
      if { [clock_pin_slew $sink] > $slew_bar } {
        puts [format "eco: clock cell %s back to %s, %s's clock slew %.1f ps" $name $old $sink [clock_pin_slew $sink]]
        swap_to $name $old
        dict set refused $name 1
        dict unset swapped $name
        break
      }
    }
  }
}
puts "eco: [dict size $swapped] clock cells swapped for the port registers' arrival"

# instances as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Nets over the Liberty slew limit on the routed parasitics, split by load
# On base_pad one placement-repair net (BUFx6f, 37 loads over 33 x 40 um)
# reached 379 ps at its far loads against 320 ps. repair_design put one
# buffer in series (wire14336, BUFx16f) that drove the same 36 loads, and the
# rerouted net still read 381 ps at sign-off: the slew there comes from the
# wire, not from the driver. Such a net's loads are sorted along the longer
# side of their box and cut into groups of at most twelve, and each group
# gets a buffer of its own at its centre, fed from the old net.
set split_group [setting ECO_SPLIT_GROUP 12]
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set split_nets [dict create]
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "eco: pin $pin_name of the slew report not found"
  }
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] eq "CLOCK" || [net_driver $net] == "NULL" } {
    continue
  }
  dict set split_nets [$net getName] $net
}
set split_count 0
dict for {name net} $split_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [expr { int(ceil([llength $loads] / double($split_group))) }]
  if { $groups < 2 } {
    set groups 2
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2 }]
  set loads [lsort -integer -index $axis $loads]
  set size [expr { int(ceil([llength $loads] / double($groups))) }]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    if { [llength $members] == 0 } {
      continue
    }
    set index 0
    while { [$block findInst "split_${index}"] != "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $split_master "split_${index}"]
    set new_net [odb::dbNet_create $block "split_net_${index}"]
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $new_net
      incr sx $x
      incr sy $y
    }
    foreach term [$buffer getITerms] {
      if { [$term isInputSignal] } {
        $term connect $net
      } elseif { [$term isOutputSignal] } {
        $term connect $new_net
      }
    }
    $buffer setLocation [expr { $sx / [llength $members] }] [expr { $sy / [llength $members] }]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
  puts "eco: net $name, [llength $loads] loads, split under $groups buffers"
}
# The split nets keep sign-off-like parasitics only for their old shape, so
# the repairs below leave them alone; they are routed again with the rest.
set kept_nets {}
foreach name [concat [dict keys $split_nets] [lmap i [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] split_*] { string map {split_ split_net_} $i }]] {
  set sta_net [sta::find_net $name]
  if { $sta_net ne "NULL" && $sta_net ne "" } {
    lappend kept_nets $sta_net
  }
}
if { [llength $kept_nets] > 0 } {
  set_dont_touch $kept_nets
}
puts "eco: [dict size $split_nets] nets over the slew limit split by load, $split_count buffers"

# slew, capacitance, then setup and hold
# The margins are small because the parasitics are the routed block's own:
# on base_pad the flow's extraction and sign-off's read the same worst slew
# (379.05 ps at the slow corner). Hold keeps 5 ps, twice the gap seen there
# between the two on a scan input (-2.9 against -4.8 ps at the fast corner).
set slew_margin [setting ECO_SLEW_MARGIN 5]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set setup_margin [setting ECO_SETUP_MARGIN 5]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
# margins in ps, the Liberty unit
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
if { [llength $kept_nets] > 0 } {
  unset_dont_touch $kept_nets
}

# The one-corner sessions of the input are done by now; they are read here,
# before the router, so that no child outlives a stopped attempt.
set before_one [view12_collect $before_views]
view12_compare "repair before" $before_three $before_one
set before_shift [view12_collect $before_shift_views]

# legalize new and resized cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved instance
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}

# Nets whose pins lost their access point in an earlier attempt (DRT-1231)
# go with them. Their names are kept in the results folder; make starts the
# stage without the file and runs it again while the router names such pins.
set access_file $::env(RESULTS_DIR)/${output}_access_nets.txt
if { [file exists $access_file] } {
  set stream [open $access_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: net $name of $access_file not found"
    }
    dict set touched $name $net
  }
  close $stream
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken off"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${output}.rpt

# detailed route
# Nets that keep their wires are fixed for the router's first three passes,
# so only the nets above are routed there. A pin that has lost its access
# point (DRT-1231, seen on nets that were not touched) stops the router.
# Routing again in the same session doubles the wires it had already made,
# so we add that pin's net to the list above and stop, and the ECO is run
# again from the start.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set log_start [file size $log_file]
if { [dict size $touched] == 0 } {
  puts "eco: nothing to reroute"
} elseif { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/${output}_maze.log -droute_end_iter 64 \
                -drc_report_iter_step 5 -verbose 1 } message] } {
  set stream [open $log_file]
  seek $stream $log_start
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if { $pins eq "" } {
    error "eco: detailed_route stopped: $message"
  }
  set stream [open $access_file a]
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "eco: DRT-1231 on $pin, which has no net to reroute"
    }
    puts $stream [[$iterm getNet] getName]
    puts "eco: DRT-1231 on $pin, net [[$iterm getNet] getName] added to $access_file"
  }
  close $stream
  error "eco: pins without access point, run the ECO again"
}
if { [dict size $touched] > 0 } {
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if { $violations > 0 } {
    error "eco: $violations routing violations, see ${output}_drc.rpt"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# An inner net may bear a port's name. The netlist writer then writes that
# net as the port: on base_pad the net that the placement's repair had cut
# from the last flop of chain 0 kept the name scan_out[0] after the chain
# was re-stitched to a port buffer of its own, and the written netlist had
# two drivers on scan_out[0] and a context-state register fed from the port
# (sign-off's structure and equivalence checks). Such a net is renamed.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net != "NULL" && $net != [$bterm getNet] } {
    set name [string map {[ _ ] _} [$bterm getName]]inner
    if { [$block findNet $name] != "NULL" } {
      error "eco: $name exists, cannot rename the inner net [$net getName]"
    }
    puts "eco: inner net [$net getName] renamed $name"
    $net rename $name
    incr renamed
  }
}
puts "eco: $renamed inner nets renamed"

orfs_write_db $::env(RESULTS_DIR)/$output.odb

# The written block's own extraction, timed one corner per session as
# sign-off times it (the stage's figures), and in this session beside it
set output_odb [view12_file $::env(RESULTS_DIR)/$output.odb "written database"]
set after_spef $::env(RESULTS_DIR)/$output.spef
file delete -force $after_spef
eco_extract $output_odb $after_spef
set after_views [view12_start $output_odb $after_spef $sdc ${output}_after_corner]
eco_read_parasitics $after_spef
report_stage_timing "repair after"
set after_three [eco_timing "repair after (three-corner session)"]
set after_one [view12_collect $after_views]
view12_compare "repair after" $after_three $after_one
# the shift mode, which this session does not time, after the functional
# one so that no more than three children run beside the router's memory
set after_shift [view12_collect [view12_start $output_odb $after_spef $shift_sdc ${output}_after_shift_corner]]
foreach {mode was now} [list func $before_one $after_one shift $before_shift $after_shift] {
  foreach side {setup hold} {
    foreach corner $::eco_corners {
      puts [format "eco: %s %s at %s, one corner per session: WNS %.1f ps before, %.1f ps after" $mode $side $corner \
        [lindex [dict get $was $corner $side] 0] [lindex [dict get $now $corner $side] 0]]
    }
  }
}
