# 900 MHz, round 1: threshold-voltage swaps on the routed base
#
# The base misses 1.1111 ns at SS on 87 endpoints by up to 52.4 ps and meets
# it at TT and FF (run record histogram_900). 76 of the endpoints are in the
# reorder, and 73 start at two registers, fill_queue[5] and fill_queue[7].
# Of the 630 standard cells on the failing paths 167 are RVT and 222 LVT. A
# swap to the next faster Vt keeps every footprint and wire, so this round
# needs no routing.
#
# Each pass takes the endpoints below the setup margin at SS and swaps the
# slowest stage of each one's worst path that can still go faster. Unlike
# the base's swap stage, the launching and capturing registers may be
# swapped too: a faster register's clock-to-output delay moves no clock
# arrival. A swap that takes a cell's hold slack at any of the three corners
# below the smaller of its old value and the hold margin is undone, and the
# cell is not offered again. Cells on the clock network keep their Vt.
source [file join [file dirname [info script]] eco900.tcl]

set input [eco_setting ECO900_INPUT 5_0_base.odb]
set output [eco_setting ECO900_OUTPUT 5_1_round1]
set sdc [eco_require ECO900_SDC]
set setup_margin [eco_setting ECO900_SETUP_MARGIN 5]
set hold_margin [eco_setting ECO900_HOLD_MARGIN 3]
set slvt_limit [eco_setting ECO900_SLVT_LIMIT 35]
set passes [eco_setting ECO900_PASSES 60]

eco_extract $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/${output}_before.spef
eco_load $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/${output}_before.spef $sdc
foreach reference [eco_references] {
  puts "round1 reference: $reference"
}
set before_timing [eco_timing "round1 before"]
set before [eco_snapshot]
set block [ord::get_db_block]
set net_count [llength [$block getNets]]

# The next faster lib cell of an instance, or nothing. Clock gates, ties
# and every cell that a clock passes keep their Vt. A register's clock pin
# is a clock pin, but the clock ends there, so registers may go faster.
proc faster_cell { inst } {
  set db_inst [sta::sta_to_db_inst $inst]
  if { ![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$db_inst getMaster] getName] -> base vt] } {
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
  set next [dict get {R L L SL} $vt]
  set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$next] 0]
  if { $cell eq "" || [get_property $cell dont_use] } {
    return ""
  }
  return $cell
}

lassign [eco_slvt_share] slvt_count cell_count
set swapped [dict create]
set refused [dict create]
set stop "pass limit"
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  if { [llength $ends] == 0 } {
    set stop "margin met"
    break
  }
  set batch [dict create]
  foreach end $ends {
    # stage delays along the data path: each cell's output arrival less its
    # input's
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
    foreach stage [lsort -real -decreasing -index 0 $stages] {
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
      break
    }
  }
  if { [dict size $batch] == 0 } {
    set stop "no swap left"
    break
  }
  set hold_before [dict create]
  dict for {name entry} $batch {
    dict set hold_before $name [eco_inst_slack [lindex $entry 0] min]
  }
  dict for {name entry} $batch {
    replace_cell [lindex $entry 0] [lindex $entry 2]
  }
  # undo the swaps that hurt hold, until none is left
  set undone 0
  while { 1 } {
    set hurt {}
    dict for {name entry} $batch {
      set floor [expr { min([dict get $hold_before $name], $hold_margin) }]
      if { [eco_inst_slack [lindex $entry 0] min] < $floor } {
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
  puts [format "round1 pass %d: %d endpoints below %.1f ps at SS, %d swapped, %d undone for hold, setup WNS at SS %.1f ps, SLVT %.2f%%" \
    $pass [llength $ends] $setup_margin [dict size $batch] $undone $worst [expr { 100.0 * $slvt_count / $cell_count }]]
}
puts "round1: stopped, $stop; [dict size $swapped] cells swapped, [dict size $refused] refused for hold"

# nothing but masters changed, each within its footprint
set changes [eco_changes $before]
puts "round1 changes: [dict get $changes added] added, [dict get $changes removed] removed,\
  [dict get $changes resized] resized, [dict get $changes moved] moved"
if { [dict get $changes added] || [dict get $changes removed] || [dict get $changes moved] \
       || [llength [$block getNets]] != $net_count } {
  error "round1: the database changed beyond Vt swaps"
}
dict for {name entry} $swapped {
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $entry 0] {} was
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $entry 1] {} now
  if { $was ne $now } {
    error "round1: $name went from [lindex $entry 0] to [lindex $entry 1]"
  }
}

set report [open $::env(REPORTS_DIR)/$output.tsv w]
puts $report "instance\tfrom\tto"
dict for {name entry} $swapped {
  puts $report "$name\t[join $entry \t]"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc

# timing after, on the written database's own extraction
eco_extract $::env(RESULTS_DIR)/$output.odb $::env(RESULTS_DIR)/$output.spef
eco_read_parasitics $::env(RESULTS_DIR)/$output.spef
eco_timing "round1 after"
lassign [eco_slvt_share] slvt_count cell_count
puts [format "round1 after: SLVT %d of %d standard cells, %.2f%%" $slvt_count $cell_count [expr { 100.0 * $slvt_count / $cell_count }]]
report_checks -path_delay max -scenes SS -fields {capacitance slew fanout} -digits 2 > $::env(REPORTS_DIR)/${output}_worst_setup_SS.rpt
report_checks -path_delay min -scenes FF -digits 2 > $::env(REPORTS_DIR)/${output}_worst_hold_FF.rpt
