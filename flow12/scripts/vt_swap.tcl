# Setup repair on the routed block by threshold-voltage swaps only
# (revision 1.2)
#
# A cell moves to the next faster Vt of the same size (R to L, L to SL); the
# flavours share outline and pins, so no wire changes. Release 1.1's stage
# (flow/scripts/vt_swap.tcl) with the timing view of eco.tcl: SS, TT and FF,
# setup at SS and hold at FF, the block's own extraction and constraints
# sourced after it, figures from one session per corner. The SDC written
# beside the database is the flow's own (VT_SWAP_SDC), copied, so that the
# stages after this one read what they read in release 1.1.
set ::view12_procs_only 1
source [file join [file dirname [file normalize [info script]]] view.tcl]
source $::view12_root/flow/scripts/flow_report.tcl

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set input [setting VT_SWAP_INPUT 5_route.odb]
set output [setting VT_SWAP_OUTPUT 5_4_swap]
set input_odb [view12_file $::env(RESULTS_DIR)/$input "input database"]
# the flow's written SDC, passed on unread
set flow_sdc [view12_file $::env(RESULTS_DIR)/[setting VT_SWAP_SDC 5_route.sdc] "flow SDC"]
set sdc [view12_sdc]
set shift_sdc [view12_shift_sdc]
view12_liberty
if { ![info exists ::env(LAYER_PARASITICS_FILE)] || $::env(LAYER_PARASITICS_FILE) eq "" } {
  error "vt swap: LAYER_PARASITICS_FILE is not set"
}
# Extraction runs in a process of its own. In this session it would rewrite
# every routed wire (its segments reordered and the patch rectangles
# dropped), and those wires would go into the written database.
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
source $::env(LAYER_PARASITICS_FILE)
foreach reference [eco_references] {
  puts "vt swap: reference register $reference (three-corner session)"
}
set block [ord::get_db_block]
set db [ord::get_db]

set setup_margin [setting VT_SWAP_SETUP_MARGIN 10]
set hold_margin [setting HOLD_SLACK_MARGIN 5]
set slvt_limit [setting VT_SWAP_SLVT_LIMIT 30]
set cells_per_path [setting VT_SWAP_CELLS_PER_PATH 1]
set rounds [setting VT_SWAP_ROUNDS 40]

# R, L and SL masters alike
# Obstructions are left out of a master's footprint because they carry the
# Vt implant layers.
proc master_footprint { master } {
  set footprint [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [$master getType]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  lappend footprint [lsort -index 0 $pins]
  return $footprint
}

set pairs 0
set pin_count 0
set shape_count 0
set unlike {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { ![regexp {^(.+)_ASAP7_75t_R$} [$master getName] -> base] } {
      continue
    }
    set reference [master_footprint $master]
    foreach vt {L SL} {
      set twin [$db findMaster ${base}_ASAP7_75t_$vt]
      if { $twin == "NULL" } {
        lappend unlike "${base}_ASAP7_75t_$vt missing"
        continue
      }
      incr pairs
      foreach pin [lindex $reference end] {
        incr pin_count
        incr shape_count [llength [lindex $pin end]]
      }
      if { [master_footprint $twin] ne $reference } {
        lappend unlike ${base}_ASAP7_75t_$vt
      }
    }
  }
}
puts "vt swap: $pairs R to L or SL master pairs, $pin_count pins and $shape_count pin shapes compared, [llength $unlike] differ"
if { [llength $unlike] > 0 } {
  error "vt swap: masters unlike their R flavour: $unlike"
}

# Setup at SS, hold at FF, in ps
proc corner_timing { label } {
  set figures {}
  foreach {side corner} {max SS min FF} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr { min($worst, $slack) }]
      set total [expr { $total + $slack }]
    }
    if { [llength $ends] == 0 } {
      set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]]
    }
    lappend figures $worst $total [llength $ends]
  }
  puts [format "%s timing: setup at SS WNS %.1f ps, TNS %.1f ps, %d failing; hold at FF WNS %.1f ps, TNS %.1f ps, %d failing" \
    $label {*}$figures]
  return $figures
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
      incr total
      if { $vt eq "SL" } {
        incr slvt
      }
    }
  }
  return [list $slvt $total]
}

set before [corner_timing "vt swap before"]
report_stage_timing "vt swap before"
set before_three [eco_timing "vt swap before (three-corner session)"]
report_vt_mix

# instances as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set net_count [llength [$block getNets]]

# The next faster lib cell of an instance, or nothing. Registers, clock
# gates and cells on the clock network keep their Vt, since a swap there
# moves clock arrivals and with them every hold check downstream.
proc faster_cell { inst } {
  set db_inst [sta::sta_to_db_inst $inst]
  if { ![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$db_inst getMaster] getName] -> base vt] } {
    return ""
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $base] } {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [sta::is_clock $pin] } {
      return ""
    }
  }
  set next [dict get {R L L SL} $vt]
  set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$next] 0]
  if { $cell eq "" || [get_property $cell dont_use] } {
    return ""
  }
  return $cell
}

# worst hold slack through an instance, over the loaded corners
proc hold_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# swap rounds
# Each round takes the endpoints below the margin at SS and
# swaps the slowest cells of each one's worst path that can still go
# faster. A swap that takes the cell's hold slack at any loaded corner below
# the smaller of its old value and the hold margin is undone, and the
# instance is not offered again.
lassign [slvt_share] slvt_count cell_count
set swapped [dict create]
set refused [dict create]
set stop "round limit"
for { set round 1 } { $round <= $rounds } { incr round } {
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  if { [llength $ends] == 0 } {
    set stop "margin met"
    break
  }

  set batch [dict create]
  foreach end $ends {
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
        lassign $previous previous_pin previous_arrival
        if { ![$previous_pin is_top_level_port] && [$previous_pin instance] eq [$pin instance] } {
          lappend stages [list [expr { $arrival - $previous_arrival }] [$pin instance]]
        }
      }
      set previous [list $pin $arrival]
    }
    set taken 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if { $taken >= $cells_per_path } {
        break
      }
      set inst [lindex $stage 1]
      set name [get_full_name $inst]
      if { [dict exists $batch $name] || [dict exists $refused $name] } {
        continue
      }
      set cell [faster_cell $inst]
      if { $cell eq "" } {
        continue
      }
      if { [string match *_SL [get_name $cell]] } {
        if { 100.0 * ($slvt_count + 1) / $cell_count > $slvt_limit } {
          continue
        }
        incr slvt_count
      }
      dict set batch $name [list $inst [get_name [$inst cell]] $cell]
      incr taken
    }
  }
  if { [dict size $batch] == 0 } {
    set stop "no swap left"
    break
  }

  set hold_before [dict create]
  dict for {name entry} $batch {
    dict set hold_before $name [hold_slack [lindex $entry 0]]
  }
  dict for {name entry} $batch {
    replace_cell [lindex $entry 0] [lindex $entry 2]
  }

  # Undo swaps that hurt hold, until none is left
  set undone 0
  while { 1 } {
    set hurt {}
    dict for {name entry} $batch {
      set floor [expr { min([dict get $hold_before $name], $hold_margin) }]
      if { [hold_slack [lindex $entry 0]] < $floor } {
        lappend hurt $name
      }
    }
    if { [llength $hurt] == 0 } {
      break
    }
    foreach name $hurt {
      lassign [dict get $batch $name] inst old new
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      if { [string match *_SL [get_name $new]] } {
        incr slvt_count -1
      }
      dict unset batch $name
      dict set refused $name 1
      incr undone
    }
  }
  dict for {name entry} $batch {
    lassign $entry inst old new
    if { [dict exists $swapped $name] } {
      dict set swapped $name [list [lindex [dict get $swapped $name] 0] [get_name $new]]
    } else {
      dict set swapped $name [list $old [get_name $new]]
    }
  }
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack] 0] slack]]
  puts [format "vt swap round %d: %d endpoints below %.1f ps, %d swapped, %d undone for hold, setup WNS at SS %.1f ps, SLVT %.1f%%" \
    $round [llength $ends] $setup_margin [dict size $batch] $undone $worst [expr { 100.0 * $slvt_count / $cell_count }]]
}
puts "vt swap: stopped, $stop"

# Hold rounds: a cell on the worst hold path of an endpoint below the hold
# target at FF moves to the next slower Vt, the launching
# register included, since its slower clock-to-output delays only its own
# data. A swap that takes the cell's setup slack at any loaded corner below the
# setup margin is undone.
proc slower_cell { inst } {
  set db_inst [sta::sta_to_db_inst $inst]
  if { ![regexp {^(.+)_ASAP7_75t_(SL|L)$} [[$db_inst getMaster] getName] -> base vt] } {
    return ""
  }
  if { [regexp {^(DHL|DLL|ICG|TIE)} $base] } {
    return ""
  }
  if { ![regexp {^(SDF|DFF)} $base] } {
    foreach pin [get_pins -of_objects $inst] {
      if { [sta::is_clock $pin] } {
        return ""
      }
    }
  }
  set next [dict get {SL L L R} $vt]
  set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$next] 0]
  if { $cell eq "" } {
    return ""
  }
  return $cell
}

proc setup_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set hold_target [setting VT_SWAP_HOLD_TARGET 3]
set hold_stop "round limit"
for { set round 1 } { $round <= $rounds } { incr round } {
  set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
  if { [llength $ends] == 0 } {
    set hold_stop "target met"
    break
  }
  set batch [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" } {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if { [dict exists $batch $name] || [dict exists $refused $name] || [dict exists $swapped $name] } {
        continue
      }
      set cell [slower_cell $inst]
      if { $cell eq "" } {
        continue
      }
      dict set batch $name [list $inst [get_name [$inst cell]] $cell]
      break
    }
  }
  if { [dict size $batch] == 0 } {
    set hold_stop "no swap left"
    break
  }
  dict for {name entry} $batch {
    replace_cell [lindex $entry 0] [lindex $entry 2]
    if { [string match *_SL [lindex $entry 1]] } {
      incr slvt_count -1
    }
  }
  set undone 0
  dict for {name entry} $batch {
    lassign $entry inst old new
    if { [setup_slack $inst] < $setup_margin } {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      if { [string match *_SL $old] } {
        incr slvt_count
      }
      dict unset batch $name
      dict set refused $name 1
      incr undone
    }
  }
  dict for {name entry} $batch {
    lassign $entry inst old new
    dict set swapped $name [list $old [get_name $new]]
  }
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes FF -sort_by_slack] 0] slack]]
  puts [format "vt swap hold round %d: %d endpoints below %.1f ps, %d swapped slower, %d undone for setup, hold WNS at FF %.1f ps" \
    $round [llength $ends] $hold_target [dict size $batch] $undone $worst]
}
puts "vt swap: hold stopped, $hold_stop"

# nothing but masters changed, and only in Vt
set moved 0
set other 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed $name] } {
    incr other
    continue
  }
  lassign [dict get $routed $name] master x y orient status
  if { [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status] } {
    incr moved
  }
  set now [$inst getMaster]
  if { [$now getName] ne $master } {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} was_base
    regsub {_ASAP7_75t_(R|L|SL)$} [$now getName] {} now_base
    if { $was_base ne $now_base || [master_footprint $now] ne [master_footprint [$db findMaster $master]] } {
      incr resized
    }
  }
}
set count [dict size $swapped]
puts "vt swap: $count instances swapped, [expr { [llength [$block getInsts]] - [dict size $routed] }] added, $moved moved, $resized changed footprint, [expr { [llength [$block getNets]] - $net_count }] nets added"
if { $other > 0 || $moved > 0 || $resized > 0 || [llength [$block getInsts]] != [dict size $routed] || [llength [$block getNets]] != $net_count } {
  error "vt swap: the database changed beyond Vt swaps"
}

set report [open $::env(REPORTS_DIR)/$output.tsv w]
puts $report "instance\tfrom\tto"
dict for {name entry} $swapped {
  puts $report "$name\t[join $entry \t]"
}
close $report

# The one-corner sessions of the input
set before_one [view12_collect $before_views]
view12_compare "vt swap before" $before_three $before_one
set before_shift [view12_collect $before_shift_views]

orfs_write_db $::env(RESULTS_DIR)/$output.odb
# The session holds the functional constraints with this session's
# reference registers; the flow's own SDC goes on beside the database.
if { [file normalize $::env(RESULTS_DIR)/$output.sdc] ne $flow_sdc } {
  file copy -force $flow_sdc $::env(RESULTS_DIR)/$output.sdc
  puts "vt swap: [file tail $flow_sdc] copied to $output.sdc"
}

# timing after, on the written database's own extraction: in this session,
# and one corner per session as sign-off times it (the stage's figures)
set output_odb [view12_file $::env(RESULTS_DIR)/$output.odb "written database"]
set after_spef $::env(RESULTS_DIR)/$output.spef
file delete -force $after_spef
eco_extract $output_odb $after_spef
set after_views [view12_start $output_odb $after_spef $sdc ${output}_after_corner]
eco_read_parasitics $after_spef
set after [corner_timing "vt swap after"]
report_stage_timing "vt swap after"
set after_three [eco_timing "vt swap after (three-corner session)"]
report_vt_mix
if { [lindex $after 3] < [lindex $before 3] } {
  puts [format "vt swap: hold WNS at FF went from %.1f to %.1f ps" [lindex $before 3] [lindex $after 3]]
}
set after_one [view12_collect $after_views]
view12_compare "vt swap after" $after_three $after_one
# the shift mode, which this session does not time
set after_shift [view12_collect [view12_start $output_odb $after_spef $shift_sdc ${output}_after_shift_corner]]
foreach {mode was now} [list func $before_one $after_one shift $before_shift $after_shift] {
  foreach side {setup hold} {
    foreach corner $::eco_corners {
      puts [format "vt swap: %s %s at %s, one corner per session: WNS %.1f ps before, %.1f ps after" $mode $side $corner \
        [lindex [dict get $was $corner $side] 0] [lindex [dict get $now $corner $side] 0]]
    }
  }
}
