# Figures that every stage from the clock tree on prints

# Register clock pins by clock and corner, SRAM clock pins, and the worst
# slew at any of them. Latencies come from the sign-off SDC helper.
proc report_clock_tree {} {
  # Stages after the tree read the SDC as written by the flow, which does not
  # load the helper.
  if { [info commands ::clock_arrival::latencies] eq "" } {
    source /opt/signoff/sdc.tcl
  }
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $registers {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr { $seconds * 1e12 }]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      puts [format "clock tree: %s at %s, %d registers, latency %.0f to %.0f ps, mean %.0f ps, spread %.0f ps" \
        $clock $corner [llength $values] $low $high $mean [expr { $high - $low }]]
    }
  }

  foreach pin [sram_clock_pins] {
    set line [format "clock tree: SRAM %s" [get_full_name $pin]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        append line [format ", %s at %s %.0f ps" $clock $corner [expr { $seconds * 1e12 }]]
      }
    }
    puts $line
  }

  set worst 0.0
  set worst_pin ""
  foreach pin [concat [sta::all_registers -clock_pins] [sram_clock_pins]] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock tree: worst clock-pin slew %.1f ps (all loaded corners) at %s" $worst $worst_pin]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if { [sta::is_clock $pin] } {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Cells by threshold voltage, without taps, fill and decap
proc report_vt_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
      dict incr counts $vt
      incr total
    }
  }
  puts [format "vt mix: %d cells, SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" $total \
    [dict get $counts SL] [expr { 100.0 * [dict get $counts SL] / $total }] \
    [dict get $counts L] [expr { 100.0 * [dict get $counts L] / $total }] \
    [dict get $counts R] [expr { 100.0 * [dict get $counts R] / $total }]]
}

# Worst over the loaded corners
proc report_stage_timing { stage } {
  puts [format "%s timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Endpoints below a hold slack, by the kind of pin they end on
proc report_hold_endpoints { stage bound } {
  set kinds [dict create]
  set ends [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $bound]]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set kind [lindex [split $pin /] end]
    if { [string match scan_* $pin] || [llength [split $pin /]] == 1 } {
      set kind port
    }
    dict incr kinds $kind
  }
  set line [format "%s hold: %d endpoints below %.0f ps" $stage [llength $ends] $bound]
  dict for {kind count} $kinds {
    append line ", $kind $count"
  }
  puts $line
}
