# Setup misses of a routed database at SS in func, as a slack histogram by unit and path group

foreach name {HIST_ODB HIST_SPEF HIST_LIBS HIST_SDC HIST_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "histogram: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(HIST_ODB) $::env(HIST_SPEF) $::env(HIST_SDC) {*}$::env(HIST_LIBS)] {
  if { ![file isfile $file] } {
    puts "histogram: FAIL no file $file"
    exit 1
  }
}
set bin_ps 5.0
if { [info exists ::env(HIST_BIN_PS)] && $::env(HIST_BIN_PS) ne "" } {
  set bin_ps $::env(HIST_BIN_PS)
}
# Failing paths taken per endpoint: 1 gives each endpoint's worst path; more
# gives every failing path up to that count, so that the cells of paths
# behind the worst one are counted too.
set paths_per_end 1
if { [info exists ::env(HIST_PATHS_PER_END)] && $::env(HIST_PATHS_PER_END) ne "" } {
  set paths_per_end $::env(HIST_PATHS_PER_END)
}
set corner_label SS
if { [info exists ::env(HIST_CORNER)] && $::env(HIST_CORNER) ne "" } {
  set corner_label $::env(HIST_CORNER)
}

# Loaded in the order of sign-off's timing session. The parasitics are read
# again after the SDC, because the helper asks for arrivals while the SDC is
# read and the timer would otherwise keep the nets' models from before the
# port loads were set.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

suppress_message STA 1212
foreach lib $::env(HIST_LIBS) {
  read_liberty $lib
}
read_db $::env(HIST_ODB)

# The tree builder escapes the slashes of names under a kept module, and
# sign-off's extraction writes them plain. The names are made plain here too,
# in this session only, or the parasitics of those nets are not found.
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if { [lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0 } {
  foreach one $named {
    if { [regsub -all {\\/} [$one getName] / plain] } {
      $one rename $plain
    }
  }
}
read_parasitics $::env(HIST_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(HIST_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(HIST_SPEF)

set core_period_ps [expr { [[sta::find_clock core_clk] period] * 1e12 }]

# instances by kind
set standard_cells 0
set physical 0
set macros 0
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [$inst isPhysicalOnly] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    incr physical
    continue
  }
  incr standard_cells
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr vt_counts $vt
  }
}
set instances [expr { $standard_cells + $macros }]

proc unit_of {name} {
  if { [regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit] } {
    return $unit
  }
  return "(none)"
}

proc vt_of {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if { [$master isBlock] } {
    return macro
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    return $vt
  }
  return other
}

proc bin_of {slack_ps} {
  expr { int(floor($slack_ps / $::bin_ps)) }
}

# Failing setup, recovery and gating endpoints, one worst path each. The
# timer frees its path ends at the next search, so the cells on each path are
# taken within the search of its group. Cells on the data path count, from the
# launching register or input port to the endpoint. The clock tree is left
# out, since a round that touches it moves every path below it.
set failing {}
set failing_paths 0
set path_cells [dict create]
set path_masters [dict create]
set path_worst [dict create]
set path_count [dict create]
set worst_ps 0.0
foreach group [sta::path_group_names] {
  set seen_ends [dict create]
  foreach end [sta::find_timing_paths -path_delay max -path_group [list $group] -group_path_count 10000000 \
                 -endpoint_path_count $paths_per_end -unique_paths_to_endpoint -slack_max 0] {
    set slack_ps [expr { [$end slack] * 1e12 }]
    if { $slack_ps >= 0.0 } {
      continue
    }
    incr failing_paths
    set end_name [get_full_name [$end pin]]
    if { ![dict exists $seen_ends $end_name] } {
      dict set seen_ends $end_name 1
      lappend failing [list $slack_ps $end_name $group [$end check_role] \
        [get_full_name [get_property $end startpoint]]]
      set worst_ps [expr { min($worst_ps, $slack_ps) }]
    }

    # The path's pins run from the endpoint back to the clock source here, so
    # the data path is taken between the two ends in either order.
    set start [get_property $end startpoint]
    set pins [[$end path] pins]
    set first [lsearch -exact $pins $start]
    set last [lsearch -exact $pins [$end pin]]
    if { $first < 0 || $last < 0 } {
      puts "histogram: FAIL the path to [get_full_name [$end pin]] does not hold both its ends"
      exit 1
    }
    foreach pin [lrange $pins [expr { min($first, $last) }] [expr { max($first, $last) }]] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [$pin instance]
      dict set path_cells [get_full_name $inst] [vt_of $inst]
      dict set path_masters [get_full_name $inst] [[[sta::sta_to_db_inst $inst] getMaster] getName]
      set inst_name [get_full_name $inst]
      if { ![dict exists $path_worst $inst_name] || $slack_ps < [dict get $path_worst $inst_name] } {
        dict set path_worst $inst_name $slack_ps
      }
      dict incr path_count $inst_name
    }
  }
}

# histograms
set bins [dict create]
set by_unit [dict create]
set by_group [dict create]
set tns_by_unit [dict create]
set tns_by_group [dict create]
set worst_by_unit [dict create]
set worst_by_group [dict create]
set roles [dict create]
set total_tns 0.0
foreach end_record $failing {
  lassign $end_record slack_ps name group role
  set bin [bin_of $slack_ps]
  set unit [unit_of $name]
  dict incr bins $bin
  dict incr by_unit "$unit $bin"
  dict incr by_group "$group $bin"
  dict incr by_unit "$unit all"
  dict incr by_group "$group all"
  dict incr roles $role
  foreach {table key} [list tns_by_unit $unit tns_by_group $group] {
    if { ![dict exists [set $table] $key] } {
      dict set $table $key 0.0
    }
    dict set $table $key [expr { [dict get [set $table] $key] + $slack_ps }]
  }
  foreach {table key} [list worst_by_unit $unit worst_by_group $group] {
    if { ![dict exists [set $table] $key] || $slack_ps < [lindex [dict get [set $table] $key] 0] } {
      dict set $table $key [list $slack_ps $name]
    }
  }
  set total_tns [expr { $total_tns + $slack_ps }]
}

set cells_by_unit [dict create]
set cells_by_vt [dict create]
dict for {name vt} $path_cells {
  dict incr cells_by_unit [unit_of $name]
  dict incr cells_by_vt $vt
}

# report
set out [open $::env(HIST_REPORT) w]
proc line {args} {
  puts $::out [join $args]
}

proc bin_label {bin} {
  format "%6.1f to %6.1f" [expr { $bin * $::bin_ps }] [expr { ($bin + 1) * $::bin_ps }]
}

proc all_bins {} {
  set lowest [tcl::mathfunc::min -1 {*}[dict keys $::bins]]
  set columns {}
  for {set bin -1} {$bin >= $lowest} {incr bin -1} {
    lappend columns $bin
  }
  return $columns
}

proc table_by_bin {title table keys} {
  set columns [all_bins]
  line ""
  line $title
  set header [format "%-22s %8s" "" all]
  foreach bin $columns {
    append header [format " %7s" [format "%.0f" [expr { $bin * $::bin_ps }]]]
  }
  line $header
  foreach key $keys {
    set row [format "%-22s %8d" $key [dict get $table "$key all"]]
    foreach bin $columns {
      set count 0
      if { [dict exists $table "$key $bin"] } {
        set count [dict get $table "$key $bin"]
      }
      append row [format " %7d" $count]
    }
    line $row
  }
}

line "histogram: database $::env(HIST_ODB)"
line "histogram: parasitics $::env(HIST_SPEF)"
line "histogram: constraints $::env(HIST_SDC)"
line [format "histogram: core_clk period %.1f ps, bins of %.1f ps, corner %s, up to %d failing paths per endpoint" \
  $core_period_ps $bin_ps $corner_label $paths_per_end]
line ""
line [format "failing endpoints %d, WNS %.1f ps, TNS %.1f ps (worst path of each endpoint), failing paths taken %d" \
  [llength $failing] $worst_ps $total_tns $failing_paths]
dict for {role count} $roles {
  line [format "  %-12s %d" $role $count]
}

line ""
line "slack histogram, ps (bin from lower bound up to upper bound)"
foreach bin [lreverse [all_bins]] {
  set count 0
  if { [dict exists $bins $bin] } {
    set count [dict get $bins $bin]
  }
  line [format "  %s  %6d" [bin_label $bin] $count]
}

set unit_keys [lsort [lmap key [dict keys $by_unit] { if {[lindex $key 1] ne "all"} continue; lindex $key 0 }]]
set group_keys [lsort [lmap key [dict keys $by_group] { if {[lindex $key 1] ne "all"} continue; lindex $key 0 }]]
table_by_bin "failing endpoints by unit of the endpoint and bin (lower bound, ps)" $by_unit $unit_keys
table_by_bin "failing endpoints by path group and bin (lower bound, ps)" $by_group $group_keys

line ""
line "worst and total negative slack, ps"
foreach unit $unit_keys {
  lassign [dict get $worst_by_unit $unit] slack_ps name
  line [format "  unit  %-22s WNS %7.1f  TNS %9.1f  at %s" $unit $slack_ps [dict get $tns_by_unit $unit] $name]
}
foreach group $group_keys {
  lassign [dict get $worst_by_group $group] slack_ps name
  line [format "  group %-22s WNS %7.1f  TNS %9.1f  at %s" $group $slack_ps [dict get $tns_by_group $group] $name]
}

line ""
line [format "distinct cells on failing data paths %d" [dict size $path_cells]]
dict for {unit count} [lsort -stride 2 -index 0 $cells_by_unit] {
  line [format "  unit %-22s %6d" $unit $count]
}
foreach vt {R L SL macro other} {
  if { [dict exists $cells_by_vt $vt] } {
    line [format "  Vt   %-22s %6d" $vt [dict get $cells_by_vt $vt]]
  }
}

set starts [dict create]
foreach end_record $failing {
  dict incr starts [lindex $end_record 4]
}
line ""
line "failing endpoints by startpoint, first 20"
foreach {start count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $starts] 0 39] {
  line [format "  %6d  %s" $count $start]
}

line ""
line "worst endpoints, ps"
foreach end_record [lrange [lsort -real -index 0 $failing] 0 19] {
  lassign $end_record slack_ps name group role start
  line [format "  %7.1f  %s  from %s" $slack_ps $name $start]
}

line ""
line "cells on failing data paths, first 100 by name"
foreach name [lrange [lsort [dict keys $path_masters]] 0 99] {
  line [format "  %-60s %s" $name [dict get $path_masters $name]]
}
if { [dict size $path_masters] > 100 } {
  line "  and [expr { [dict size $path_masters] - 100 }] more"
}

# Hold does not depend on the period; its worst figure is given for the
# corner loaded, all path groups.
set hold_ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
set hold_worst_ps [expr { [[lindex [sta::find_timing_paths -path_delay min -sort_by_slack] 0] slack] * 1e12 }]
line ""
line [format "hold: WNS %.1f ps, %d endpoints below 0" $hold_worst_ps \
  [llength [lmap end $hold_ends { if { [$end slack] >= 0 } continue; set end }]]]

# every cell on a failing path, with the worst slack of the paths through it
# and how many of the taken paths pass it
if { [info exists ::env(HIST_CELLS)] && $::env(HIST_CELLS) ne "" } {
  set cells_file [open $::env(HIST_CELLS) w]
  puts $cells_file "instance\tmaster\tunit\tvt\tworst_slack_ps\tpaths"
  foreach name [lsort [dict keys $path_masters]] {
    puts $cells_file [format "%s\t%s\t%s\t%s\t%.1f\t%d" $name [dict get $path_masters $name] [unit_of $name] \
      [dict get $path_cells $name] [dict get $path_worst $name] [dict get $path_count $name]]
  }
  close $cells_file
}

set slvt_share [expr { $standard_cells ? 100.0 * [dict get $vt_counts SL] / $standard_cells : 0.0 }]
line ""
line [format "instances %d (standard cells %d, macros %d), taps and fill %d not counted" \
  $instances $standard_cells $macros $physical]
line [format "standard cells by Vt: R %d, L %d, SL %d; SLVT share %.1f%%" \
  [dict get $vt_counts R] [dict get $vt_counts L] [dict get $vt_counts SL] $slvt_share]
line [format "cells on failing paths as a share of the instances %.2f%% (%d of %d)" \
  [expr { 100.0 * [dict size $path_cells] / $instances }] [dict size $path_cells] $instances]
close $out

puts "histogram: [llength $failing] failing endpoints, WNS [format %.1f $worst_ps] ps,\
  [dict size $path_cells] cells on their paths; hold WNS [format %.1f $hold_worst_ps] ps; report in $::env(HIST_REPORT)"
