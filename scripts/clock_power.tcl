# Clock network of a database, broken down by tree level: power, cells,
# sinks, insertion and slew
#
# One corner a session (run it once at TT for power and timing, once at SS
# for timing). Power is computed as sign-off computes it: the corner's
# Liberty, the database, its parasitics, a 4 fF load on every port, and the
# pin activities that sign-off's activity step wrote for the bench workload,
# set by pin name, before any constraint is read; a pin that the activity
# file does not name (a clock or repair buffer that a trial added) takes the
# activity that the timer propagates from its driver. The instances are then
# grouped as sign-off groups them (clock: an output pin carries a clock;
# sequential: a register; macro: an SRAM; the rest combinational), and the
# clock group is split by level along the tree from each clock port.
#
# Without a parasitics file the database's wires are estimated with the
# flow's layer figures (CP_ESTIMATE = placement or global_routing).
#
# Environment: CP_ODB, CP_LIBS, CP_SDC, CP_CORNER, CP_REPORT, CP_TABLE; optional
# CP_SPEF, CP_ESTIMATE, CP_RC (the flow's layer script), CP_ACTIVITY (power
# only where given), CP_LABEL.

proc cp_require { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "clock_power: $name is not set"
  }
  return $::env($name)
}

proc cp_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set cp_corner [cp_require CP_CORNER]
set cp_label [cp_setting CP_LABEL [file tail [cp_require CP_ODB]]]
set cp_report [open [cp_require CP_REPORT] w]
proc cp_out { line } {
  puts $line
  puts $::cp_report $line
}

suppress_message STA 1212
foreach lib [cp_require CP_LIBS] {
  if { ![file isfile $lib] } {
    error "clock_power: no Liberty file $lib"
  }
  read_liberty $lib
}
read_db [cp_require CP_ODB]
set block [ord::get_db_block]

set cp_spef [cp_setting CP_SPEF ""]
proc cp_parasitics {} {
  if { $::cp_spef ne "" } {
    if { ![file isfile $::cp_spef] } {
      error "clock_power: no parasitics file $::cp_spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::cp_spef] 1]
    read_spef $::cp_spef
    sta::set_path_divider /
    return "parasitics $::cp_spef"
  }
  set mode [cp_require CP_ESTIMATE]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [cp_require CP_RC]
  if { $mode eq "global_routing" } {
    # The global routes are stored with the database.
    estimate_parasitics -global_routing
  } elseif { $mode eq "placement" } {
    estimate_parasitics -placement
  } else {
    error "clock_power: CP_ESTIMATE must be placement or global_routing, not $mode"
  }
  return "estimated parasitics ($mode)"
}
set cp_source [cp_parasitics]
cp_out "clock_power: $cp_label at $cp_corner, $cp_source"

# --- power, before any constraint, as sign-off computes it --------------------
# CP_MODE power: the power Liberty (sign-off's run-time SRAM views with their
# stated power), no constraints; writes every instance's power to
# CP_POWER_TSV and stops. CP_MODE timing: the timing Liberty and the
# constraints; reads that table, if given, to sum power by level.
set cp_mode [cp_require CP_MODE]
set cp_power [dict create]
if { $cp_mode eq "power" } {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  foreach port [get_ports *] {
    if { [sta::port_direction $port] ni {power ground} } {
      set_load -pin_load 0.004 $port
    }
  }
  set activity [cp_require CP_ACTIVITY]
  if { ![file isfile $activity] } {
    error "clock_power: no activity file $activity"
  }
  # The activity file sets each named pin that exists in this database.
  namespace eval ::so {}
  source $activity
  set annotated 0
  set propagated 0
  set table [open [cp_require CP_POWER_TSV] w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if { [$inst liberty_cell] eq "NULL" } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
        continue
      }
      if { [lindex [get_property $pin activity] 2] eq "user" } {
        incr annotated
      } else {
        incr propagated
      }
    }
  }
  close $table
  cp_out [format "clock_power: %d pins take the workload's activity by name, %d take a propagated one" \
    $annotated $propagated]
  if { $annotated == 0 } {
    error "clock_power: no pin of the database is named in $activity"
  }
  close $cp_report
  puts "clock_power: done"
  exit 0
} elseif { $cp_mode ne "timing" } {
  error "clock_power: CP_MODE must be power or timing, not $cp_mode"
}
if { [cp_setting CP_POWER_TSV ""] ne "" } {
  set table [open [cp_require CP_POWER_TSV]]
  gets $table
  while { [gets $table line] >= 0 } {
    set fields [split $line \t]
    dict set cp_power [lindex $fields 0] [lrange $fields 2 5]
  }
  close $table
  if { [dict size $cp_power] == 0 } {
    error "clock_power: the power table [cp_require CP_POWER_TSV] is empty"
  }
}

# --- constraints, then the clock network -------------------------------------
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
uplevel #0 [list source [cp_require CP_SDC]]
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
if { $cp_spef ne "" } {
  cp_parasitics
}

proc cp_plain { object } {
  return [string map {\\ {}} [get_full_name $object]]
}

# sign-off's groups
set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [cp_plain $inst] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if { [llength [get_property $pin clocks]] } {
    dict set group [cp_plain [$pin instance]] clock
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set group [string map {\\ {}} [$inst getName]] macro
  }
}

proc cp_is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && ([$cell is_buffer] || [$cell is_inverter]) }]
}

proc cp_is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc cp_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Levels along the tree from each clock port. Each clock cell gets one of:
# port buffer (before the first net with more than one load), root delay
# buffer (a delay buffer that no tree buffer precedes), tree delay buffer,
# top tree, clock gate, gated subtree, leaf driver (drives a register clock
# pin; ungated or gated), SRAM branch (drives an SRAM clock pin).
set level [dict create]
set odb_inst [dict create]
set below [dict create]
set sinks_of [dict create]
proc cp_walk { net kind gated branched } {
  set loads [cp_loads $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [$inst isBlock] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict set ::odb_inst $name $inst
    if { [dict exists $::level $name] } {
      continue
    }
    if { [cp_is_gate $inst] } {
      dict set ::level $name "clock gate"
      cp_walk [[$inst findITerm GCLK] getNet] $kind 1 1
      continue
    }
    if { ![cp_is_buffer $inst] || [$inst getFirstOutput] eq "NULL" } {
      continue
    }
    set out [[$inst getFirstOutput] getNet]
    if { $out eq "NULL" } {
      continue
    }
    set registers 0
    set macros 0
    foreach load [cp_loads $out] {
      set sink [$load getInst]
      if { [$sink isBlock] } {
        incr macros
      } elseif { ![cp_is_gate $sink] && ![cp_is_buffer $sink] } {
        incr registers
      }
    }
    dict set ::sinks_of $name [list $registers $macros]
    if { $macros > 0 } {
      set this "SRAM branch"
    } elseif { $registers > 0 } {
      set this [expr { $gated ? "leaf driver, gated" : "leaf driver, ungated" }]
    } elseif { [string match *delaybuf* $name] } {
      set this [expr { $kind eq "top" ? "tree delay buffer" : "root delay buffer" }]
    } elseif { $gated } {
      set this "gated subtree"
    } elseif { !$branched } {
      set this "port buffer"
    } else {
      set this "top tree"
    }
    dict set ::level $name $this
    set next_kind $kind
    if { $this in {"top tree" "leaf driver, ungated" "SRAM branch"} } {
      set next_kind top
    }
    cp_walk $out $next_kind $gated [expr { $branched || [llength [cp_loads $out]] > 1 }]
  }
}
foreach clock [all_clocks] {
  if { [$clock is_virtual] } {
    continue
  }
  foreach source [$clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm eq "NULL" } {
      error "clock_power: clock [get_name $clock] has no port source"
    }
    set before [dict size $level]
    cp_walk [$bterm getNet] root 0 0
    foreach name [lrange [dict keys $level] $before end] {
      dict set below $name [get_name $clock]
    }
  }
}

# clock cells the walk did not reach (none expected)
foreach name [dict keys $group] {
  if { [dict get $group $name] eq "clock" && ![dict exists $level $name] } {
    if { ![info exists all_insts] } {
      foreach inst [$block getInsts] {
        set all_insts([string map {\\ {}} [$inst getName]]) $inst
      }
    }
    set inst [expr { [info exists all_insts($name)] ? $all_insts($name) : "NULL" }]
    if { $inst eq "NULL" } {
      error "clock_power: clock cell $name not found in the database"
    }
    dict set odb_inst $name $inst
    dict set level $name "other clock cell"
    dict set below $name ?
  }
}

# --- timing of each clock cell at this corner --------------------------------
proc cp_arrival_ps { pin } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      lappend found [expr { $seconds * 1e12 }]
    }
  }
  if { [llength $found] == 0 } {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

proc cp_input_pin { inst_name } {
  set inst [dict get $::odb_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set mterm [[$iterm getMTerm] getName]
      if { [cp_is_gate $inst] && $mterm ne "CLK" } {
        continue
      }
      return [sta::find_pin "[$inst getName]/$mterm"]
    }
  }
  return ""
}

proc cp_output_pin { inst_name } {
  set inst [dict get $::odb_inst $inst_name]
  set out [$inst getFirstOutput]
  return [sta::find_pin "[$inst getName]/[[$out getMTerm] getName]"]
}

set table [open [cp_require CP_TABLE] w]
puts $table "instance\tcell\tclock\tlevel\tregisters\tsrams\tinput_arrival_ps\toutput_slew_ps\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set stats [dict create]
foreach name [lsort [dict keys $level]] {
  set kind [dict get $level $name]
  set clock [dict get $below $name]
  set inst [dict get $odb_inst $name]
  set cell [[$inst getMaster] getName]
  set in [cp_input_pin $name]
  set arrival [expr { $in eq "" ? "" : [cp_arrival_ps $in] }]
  set slew [expr { [get_property [cp_output_pin $name] slew_max] }]
  set power {0 0 0 0}
  if { [dict exists $cp_power $name] } {
    set power [lmap watts [dict get $cp_power $name] { expr { $watts * 1e3 } }]
  }
  lassign [expr { [dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {0 0} }] registers srams
  puts $table [join [list $name $cell $clock $kind $registers $srams $arrival [format %.1f $slew] {*}$power] \t]
  set key [list $clock $kind]
  dict lappend stats $key [list $cell $registers $srams $arrival $slew {*}$power]
}
close $table

cp_out ""
cp_out [format "%-7s %-22s %6s %6s %6s %9s %9s %9s %9s %9s %s" clock level cells regs srams \
  "arr_mean" "arr_max" "slew_max" "P_mW" "P_int" "sizes"]
set clock_total 0.0
foreach key [lsort [dict keys $stats]] {
  set rows [dict get $stats $key]
  set arrivals [lmap row $rows { set a [lindex $row 3]; if { $a eq "" } { continue }; set a }]
  set sizes [dict create]
  set registers 0
  set srams 0
  set total 0.0
  set internal 0.0
  set slew 0.0
  foreach row $rows {
    lassign $row cell r s a sl pi ps pl pt
    dict incr sizes [regsub {_ASAP7_75t_} $cell _]
    incr registers $r
    incr srams $s
    set total [expr { $total + $pt }]
    set internal [expr { $internal + $pi }]
    set slew [expr { max($slew, $sl) }]
  }
  set clock_total [expr { $clock_total + $total }]
  set size_text [join [lmap {c n} [lsort -stride 2 -integer -index 1 -decreasing $sizes] { string cat $n "x" $c }] " "]
  cp_out [format "%-7s %-22s %6d %6d %6d %9s %9s %9.1f %9.3f %9.3f %s" {*}$key [llength $rows] $registers $srams \
    [expr { [llength $arrivals] ? [format %.1f [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]] : "-" }] \
    [expr { [llength $arrivals] ? [format %.1f [tcl::mathfunc::max {*}$arrivals]] : "-" }] \
    $slew $total $internal $size_text]
}

# --- groups as sign-off forms them ---------------------------------------------
if { [dict size $cp_power] } {
  set groups [dict create clock 0.0 sequential 0.0 combinational 0.0 macro 0.0 leakage 0.0]
  dict for {name power} $cp_power {
    set kind [expr { [dict exists $group $name] ? [dict get $group $name] : "combinational" }]
    dict set groups $kind [expr { [dict get $groups $kind] + [lindex $power 3] * 1e3 }]
    dict set groups leakage [expr { [dict get $groups leakage] + [lindex $power 2] * 1e3 }]
  }
  cp_out ""
  dict for {kind mw} $groups {
    cp_out [format "clock_power: group %-13s %8.3f mW" $kind $mw]
  }
  cp_out [format "clock_power: total %8.3f mW; clock levels above sum to %.3f mW" \
    [expr { [dict get $groups clock] + [dict get $groups sequential] + [dict get $groups combinational] \
      + [dict get $groups macro] }] $clock_total]
  if { abs($clock_total - [dict get $groups clock]) > 1e-6 } {
    error "clock_power: the levels ([format %.4f $clock_total] mW) do not add up to the clock group"
  }
}

# --- register and SRAM clock pins ----------------------------------------------
lassign [::clock_arrival::measure core_clk] name pins means
set values {}
dict for {pin corners} $pins {
  dict for {corner seconds} $corners {
    lappend values [expr { $seconds * 1e12 }]
  }
}
if { [llength $values] == 0 } {
  error "clock_power: no register latency on core_clk"
}
set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
cp_out ""
cp_out [format "clock_power: core_clk registers %d, mean arrival %.1f ps, %.1f to %.1f ps, spread %.1f ps (%s)" \
  [llength $values] $mean $low $high [expr { $high - $low }] $cp_corner]

# the same by the level of each register's clock driver
set by_driver [dict create]
dict for {pin corners} $pins {
  set driver ""
  set net [$pin net]
  if { $net ne "NULL" } {
    foreach candidate [get_pins -quiet -of_objects $net] {
      if { [get_property $candidate direction] eq "output" } {
        set driver [cp_plain [$candidate instance]]
      }
    }
  }
  set kind [expr { [dict exists $level $driver] ? [dict get $level $driver] : "other" }]
  dict for {corner seconds} $corners {
    dict lappend by_driver $kind [expr { $seconds * 1e12 }]
  }
}
foreach kind [lsort [dict keys $by_driver]] {
  set times [dict get $by_driver $kind]
  cp_out [format "clock_power: core_clk registers under %-22s %5d, mean %.1f ps, %.1f to %.1f ps (%s)" $kind \
    [llength $times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] $cp_corner]
}
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property [$pin instance] ref_name] in [::clock_arrival::macros] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
cp_out [format "clock_power: worst register clock-pin slew %.1f ps at %s (%s)" $worst $worst_pin $cp_corner]
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { ![sta::is_clock $pin] } {
      continue
    }
    cp_out [format "clock_power: SRAM %s arrival %.1f ps (%+.1f from the mean), slew %.1f ps (%s)" \
      [get_full_name $pin] [cp_arrival_ps $pin] [expr { [cp_arrival_ps $pin] - $mean }] \
      [get_property $pin slew_max] $cp_corner]
  }
}

# each SRAM's read-data setup (worst slack through its outputs) and input
# hold (worst hold slack at its inputs) at this corner
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set setup ""
  set setup_pin ""
  set hold ""
  set hold_pin ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if { [$iterm isOutputSignal] } {
      set slack [get_property $pin slack_max]
      if { $setup eq "" || $slack < $setup } {
        set setup $slack
        set setup_pin [get_full_name $pin]
      }
    } elseif { [$iterm isInputSignal] && ![sta::is_clock $pin] } {
      set slack [get_property $pin slack_min]
      if { $hold eq "" || $slack < $hold } {
        set hold $slack
        set hold_pin [get_full_name $pin]
      }
    }
  }
  if { $setup eq "" || $hold eq "" } {
    error "clock_power: SRAM $name has no timed output or input"
  }
  cp_out [format "clock_power: SRAM %s read-data setup %.1f ps at %s, input hold %.1f ps at %s (%s)" \
    [string map {\\ {}} $name] $setup $setup_pin $hold $hold_pin $cp_corner]
}
close $cp_report
puts "clock_power: done"
