# Revision 1.2: setup and hold of a routed database as sign-off times it
#
# One child session per corner loads that corner's Liberty alone, the
# database, its extraction, and sources the constraints after it, so that
# each corner gets its own reference register as in sign-off (a session
# with SS, TT and FF together picks one for all three and reads port paths
# up to 2.6 ps off). The functional and the shift mode are both timed; the
# three-corner session's figures are printed beside them.
#
# Run alone (make run RUN_SCRIPT=.../view.tcl):
#   VIEW_ODB    the routed database: a path, or a file in RESULTS_DIR
#   VIEW_SPEF   optional; its parasitics. Without it the database is
#               extracted here (child process) into RESULTS_DIR.
#   VIEW_SDC    optional; the constraints, MINDANAO_FUNC_SDC by default
#   VIEW_LABEL  optional; names the files written (view by default)
#   VIEW_THREE  optional; 0 leaves out the three-corner session
#   VIEW_SHIFT  optional; 0 leaves out the shift mode
# The shift mode's constraints are FLOW12_SHIFT_SDC, by default the
# project's constraints/mindanao_sched_shift.sdc.
# Liberty: ECO900_LIBS_SS, _TT and _FF as eco/eco.mk sets them, or, unset,
# the same lists made here from PLATFORM_DIR and the run-time sequential
# copies in ECO900_LIB_DIR (WORK_HOME/eco900_liberty by default, written by
# eco/eco.mk). Every missing file is an error.
#
# Internal: with VIEW_CORNER set (the child of a view), the script times that
# one corner and prints the line 'view12 corner ...' that the parent reads.
# Sourced with ::view12_procs_only set, it only defines its procedures.

set ::view12_script [file normalize [info script]]
set ::view12_root [file normalize [file join [file dirname $::view12_script] .. ..]]
if { [info commands eco_load] eq "" } {
  source $::view12_root/eco/eco900.tcl
}

proc view12_file { path what } {
  if { $path eq "" || ![file isfile $path] } {
    error "view12: no $what '$path'"
  }
  return [file normalize $path]
}

# A database or SPEF named by path, or by name in RESULTS_DIR
proc view12_results_file { name what } {
  if { [file pathtype $name] ne "absolute" && ![file isfile $name] } {
    set name $::env(RESULTS_DIR)/$name
  }
  return [view12_file $name $what]
}

# The functional constraints, which every view sources after the parasitics
proc view12_sdc { {name ""} } {
  if { $name eq "" } {
    set name [eco_setting FLOW12_SDC [eco_setting MINDANAO_FUNC_SDC ""]]
  }
  if { $name eq "" } {
    error "view12: no constraints named (FLOW12_SDC or MINDANAO_FUNC_SDC)"
  }
  return [view12_file $name "constraints file"]
}

# The shift mode's constraints, which the one-corner sessions also time
proc view12_shift_sdc {} {
  return [view12_file [eco_setting FLOW12_SHIFT_SDC $::view12_root/constraints/mindanao_sched_shift.sdc] \
    "shift constraints file"]
}

# Sign-off's Liberty at each corner, set in ECO900_LIBS_* where it is not
# set yet, every file checked
proc view12_liberty {} {
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  set seq_dir [eco_setting ECO900_LIB_DIR [eco_setting WORK_HOME ""]/eco900_liberty]
  foreach corner $::eco_corners {
    if { [eco_setting ECO900_LIBS_$corner ""] eq "" } {
      set libs {}
      foreach vt {RVT LVT SLVT} {
        lappend libs $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
          $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
          $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
          $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
          $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      }
      lappend libs $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_128x64.lib
      set ::env(ECO900_LIBS_$corner) [join $libs " "]
    }
    foreach lib $::env(ECO900_LIBS_$corner) {
      view12_file $lib "Liberty file at $corner"
    }
    # The sequential files must be the run-time copies whose clock gates'
    # 'when' lines are emptied, not the kit's.
    foreach lib $::env(ECO900_LIBS_$corner) {
      if { [string match *_SEQ_* [file tail $lib]] && [string match $nldm/* $lib] } {
        error "view12: $lib is the kit's sequential file, not sign-off's copy (eco/eco.mk, ECO900_LIB_DIR)"
      }
    }
  }
}

# {worst total failing}, in ps, over every path end like sign-off's figure;
# scene "" for every loaded corner
proc view12_slack { side { scene "" } } {
  set scenes [expr { $scene eq "" ? {} : [list -scenes $scene] }]
  set ends [find_timing_paths -path_delay $side {*}$scenes -group_path_count 10000000 \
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
  set first [lindex [find_timing_paths -path_delay $side {*}$scenes -sort_by_slack] 0]
  if { $first eq "" } {
    error "view12: no $side path is timed"
  }
  return [list [sta::time_sta_ui [$first slack]] $total $count]
}

# One corner in a session of its own, as sign-off times it: that corner's
# Liberty alone, the database, its parasitics, the constraints sourced
# after them with the helper, the parasitics read again.
proc view12_time_corner { corner odb spef sdc label } {
  suppress_message STA 1212
  foreach lib $::env(ECO900_LIBS_$corner) {
    read_liberty $lib
  }
  read_db $odb
  read_spef $spef
  eco_constrain $sdc
  read_spef $spef
  foreach reference [eco_references] {
    puts "view12 reference $corner $reference"
  }
  set line "view12 corner $corner"
  foreach side {max min} {
    append line " [dict get {max setup min hold} $side] [view12_slack $side]"
  }
  puts $line
  report_checks -path_delay max -format end -group_path_count 5 > $::env(REPORTS_DIR)/${label}_setup_$corner.rpt
  report_checks -path_delay min -format end -group_path_count 5 > $::env(REPORTS_DIR)/${label}_hold_$corner.rpt
  report_checks -path_delay min -fields {slew capacitance} -digits 2 > $::env(REPORTS_DIR)/${label}_worst_hold_$corner.rpt
}

# Starts one child per corner and returns what view12_collect needs. The
# children inherit the environment; they run on one thread, as sign-off's.
proc view12_start { odb spef sdc label } {
  view12_liberty
  set odb [view12_file $odb database]
  set spef [view12_file $spef SPEF]
  set sdc [view12_file $sdc "constraints file"]
  set saved [dict create]
  foreach name {VIEW_CORNER VIEW_ODB VIEW_SPEF VIEW_SDC VIEW_LABEL} {
    dict set saved $name [expr { [info exists ::env($name)] ? [list 1 $::env($name)] : [list 0 ""] }]
  }
  set children {}
  foreach corner $::eco_corners {
    set log $::env(LOG_DIR)/${label}_$corner.log
    file delete -force $log
    array set ::env [list VIEW_CORNER $corner VIEW_ODB $odb VIEW_SPEF $spef VIEW_SDC $sdc VIEW_LABEL $label]
    set channel [open "|[list $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit $::view12_script >& $log]" w]
    lappend children [list $corner $channel $log]
    puts "view12: $label at $corner in a session of its own (pid [pid $channel]), log $log"
  }
  dict for {name entry} $saved {
    lassign $entry was value
    if { $was } {
      set ::env($name) $value
    } else {
      unset ::env($name)
    }
  }
  return [list $label $children]
}

# Waits for the children; {corner {setup {worst total failing} hold {...}}}
proc view12_collect { started } {
  lassign $started label children
  set figures [dict create]
  set failed {}
  foreach child $children {
    lassign $child corner channel log
    if { [catch { close $channel } message] } {
      lappend failed "$corner ($message)"
      continue
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if { ![regexp -line "^view12 corner $corner setup (\\S+) (\\S+) (\\S+) hold (\\S+) (\\S+) (\\S+)\$" $text \
           -> s_wns s_tns s_count h_wns h_tns h_count] } {
      lappend failed "$corner (no figures in $log)"
      continue
    }
    dict set figures $corner [dict create setup [list $s_wns $s_tns $s_count] hold [list $h_wns $h_tns $h_count]]
    foreach {line reference} [regexp -all -line -inline "^view12 reference $corner (.*)\$" $text] {
      puts "$label reference at $corner: $reference"
    }
  }
  if { [llength $failed] > 0 } {
    error "view12: $label: one-corner sessions failed: [join $failed {, }]"
  }
  foreach side {setup hold} {
    foreach corner $::eco_corners {
      puts [format "%s %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing (one corner per session)" \
        $label $side $corner {*}[dict get $figures $corner $side]]
      if { [lindex [dict get $figures $corner $side] 0] < 0 } {
        puts [format "view12: WARNING %s: %s at %s misses by %.1f ps in sign-off's view" $label $side $corner \
          [expr { -[lindex [dict get $figures $corner $side] 0] }]]
      }
    }
  }
  return $figures
}

# The three-corner session's figures beside the one-corner sessions'
proc view12_compare { label three one } {
  puts "$label: check  corner  three-corner session  one corner per session  difference (ps)"
  foreach side {max min} {
    set word [dict get {max setup min hold} $side]
    foreach corner $::eco_corners {
      set a [lindex [dict get $three $side $corner] 0]
      set b [lindex [dict get $one $corner $word] 0]
      puts [format "%s: %-5s  %-6s  %8.1f  %8.1f  %+6.1f" $label $word $corner $a $b [expr { $a - $b }]]
    }
  }
}

if { [info exists ::view12_procs_only] && $::view12_procs_only } {
  # sourced by a stage: the procedures only
} elseif { [eco_setting VIEW_CORNER ""] ne "" } {
  # the child: one corner
  set corner $::env(VIEW_CORNER)
  if { $corner ni $::eco_corners } {
    error "view12: VIEW_CORNER $corner is none of $::eco_corners"
  }
  view12_liberty
  view12_time_corner $corner [view12_file [eco_require VIEW_ODB] database] \
    [view12_file [eco_require VIEW_SPEF] SPEF] [view12_sdc [eco_require VIEW_SDC]] [eco_require VIEW_LABEL]
} else {
  # the view of a database
  set label [eco_setting VIEW_LABEL view]
  set odb [view12_results_file [eco_require VIEW_ODB] database]
  set sdc [view12_sdc [eco_setting VIEW_SDC ""]]
  view12_liberty
  if { [eco_setting VIEW_SPEF ""] ne "" } {
    set spef [view12_results_file $::env(VIEW_SPEF) SPEF]
  } else {
    set spef $::env(RESULTS_DIR)/[file rootname [file tail $odb]]_${label}.spef
    file delete -force $spef
    eco_extract $odb $spef
  }
  puts "view12: $label of $odb, parasitics $spef, constraints $sdc"
  set started [view12_start $odb $spef $sdc ${label}_corner]
  if { [eco_setting VIEW_THREE 1] } {
    eco_load $odb $spef $sdc
    foreach reference [eco_references] {
      puts "$label reference in the three-corner session: $reference"
    }
    set three [eco_timing "$label three-corner session"]
  }
  set one [view12_collect $started]
  if { [eco_setting VIEW_THREE 1] } {
    view12_compare $label $three $one
  }
  if { [eco_setting VIEW_SHIFT 1] } {
    set shift_sdc [view12_shift_sdc]
    puts "view12: $label, shift mode, constraints $shift_sdc"
    view12_collect [view12_start $odb $spef $shift_sdc ${label}_shift_corner]
  }
}
