# 900 MHz rounds: the session that every round script shares
#
# A round reads the routed database, times it as sign-off does and edits it.
# Sign-off times each corner in a session of its own, with the constraints
# sourced after the parasitics, so that each port's input and output delays
# count from the register nearest the mean clock arrival at that corner
# (run record hold_850_flow_view: the flow's written SDC kept a register
# chosen elsewhere, and its fast-corner hold view of port paths was 10 ps
# pessimistic). Here the three corners SS, TT and FF are loaded in one
# session, the parasitics of the database itself are read at each, and the
# grade's constraints are sourced after them, never a written SDC. The helper
# then picks the register nearest the mean at all three corners at once; the
# round's first lines compare this view with sign-off's on the same database.
#
# The Liberty files are those that sign-off reads: its sequential files pass
# the clock through a gate with the enable held, which the make target
# copies from the kit's with the gate's 'when' lines emptied
# (ECO900_LIBS_SS, _TT and _FF).

source $::env(SCRIPTS_DIR)/util.tcl

proc eco_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc eco_require { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco900: $name is not set"
  }
  return $::env($name)
}

set ::eco_corners {SS TT FF}

# Extraction runs in a process of its own: in a session whose database is
# written it would re-encode every routed wire (run record
# eco_route_mechanism). The via resistances are those that sign-off's
# extraction sets before it extracts.
proc eco_extract { odb spef } {
  set script $::env(OBJECTS_DIR)/[file rootname [file tail $spef]]_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {"
  puts $file "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $file "}"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >& $::env(LOG_DIR)/[file rootname [file tail $spef]]_extract.log
  if { ![file isfile $spef] } {
    error "eco900: extraction wrote no $spef"
  }
}

proc eco_read_parasitics { spef } {
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

# Libraries at three corners, the database, its own parasitics, then the
# grade's constraints.
proc eco_load { odb spef sdc } {
  define_corners {*}$::eco_corners
  suppress_message STA 1212
  foreach corner $::eco_corners {
    foreach lib [eco_require ECO900_LIBS_$corner] {
      if { ![file isfile $lib] } {
        error "eco900: no Liberty file $lib"
      }
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  eco_read_parasitics $spef
  eco_constrain $sdc
  eco_read_parasitics $spef
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_constrain { sdc } {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# The reference register of each port budget, as the helper chose it
proc eco_references {} {
  set names {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend names $key
  }
  return [lsort $names]
}

# {side corner} -> {worst total failing}, in ps; the worst is the worst
# slack of any path, failing or not.
proc eco_slack { side corner } {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  set count 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr count
    }
  }
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]]
  return [list $worst $total $count]
}

proc eco_timing { label } {
  set figures [dict create]
  foreach side {max min} {
    foreach corner $::eco_corners {
      set figure [eco_slack $side $corner]
      dict set figures $side $corner $figure
      puts [format "%s %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing" $label \
        [dict get {max setup min hold} $side] $corner {*}$figure]
    }
  }
  return $figures
}

# standard cells and the SLVT count, as the project's SLVT check counts them
proc eco_slvt_share {} {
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

# worst slack through an instance's pins over the loaded corners
proc eco_inst_slack { inst side } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# the instances as they stand: master, location, orientation
proc eco_snapshot {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# Cells added, removed, resized (any change of master, a Vt swap included)
# and moved, against an earlier snapshot; taps, fill and decaps left out.
proc eco_changes { before } {
  set now [eco_snapshot]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name entry} $now {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [lindex $entry 0]] } {
      continue
    }
    if { ![dict exists $before $name] } {
      dict incr counts added
      continue
    }
    set old [dict get $before $name]
    if { [lindex $old 0] ne [lindex $entry 0] } {
      dict incr counts resized
    }
    if { [lrange $old 1 end] ne [lrange $entry 1 end] } {
      dict incr counts moved
    }
  }
  dict for {name entry} $before {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [lindex $entry 0]] } {
      continue
    }
    if { ![dict exists $now $name] } {
      dict incr counts removed
    }
  }
  return $counts
}
