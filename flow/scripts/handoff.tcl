# Hand-off views of a final database, and the read-back check of its timing models
# (layout and model steps in openroad, check and measure steps in sta)

proc required {args} {
  foreach name $args {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts "handoff: FAIL $name is not set"
      exit 1
    }
  }
}

proc present {args} {
  foreach file $args {
    if { ![file isfile $file] } {
      puts "handoff: FAIL no file $file"
      exit 1
    }
  }
}

required HANDOFF_STEP HANDOFF_OUT
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
file mkdir $out

# timing models read back
# Each model is read in an sta session of its own. With two libraries that
# hold the same cell in one session, the timer took the arcs of the one read
# last for the instance, whichever was linked.
if { $step in {check measure} } {
  required HANDOFF_SLOW_LIB HANDOFF_FAST_LIB HANDOFF_CHECK_CLOCK HANDOFF_CHECK_INPUT HANDOFF_CHECK_OUTPUT
  set models [list slow $::env(HANDOFF_SLOW_LIB) fast $::env(HANDOFF_FAST_LIB)]
  # A third model, such as one written with the driving cells, is only
  # tabulated beside them.
  if { [info exists ::env(HANDOFF_DRIVER_LIB)] && $::env(HANDOFF_DRIVER_LIB) ne "" } {
    lappend models driver $::env(HANDOFF_DRIVER_LIB)
  }
  set clock $::env(HANDOFF_CHECK_CLOCK)
  set input $::env(HANDOFF_CHECK_INPUT)
  set output $::env(HANDOFF_CHECK_OUTPUT)
}

if { $step eq "measure" } {
  required HANDOFF_MODEL
  set label $::env(HANDOFF_MODEL)
  set file [dict get $models $label]
  present $file
  read_liberty $file
  set cells [get_lib_cells -quiet */mindanao_sched]
  if { [llength $cells] != 1 } {
    puts "handoff-check: FAIL $file holds [llength $cells] cells named mindanao_sched, not one"
    exit 1
  }
  puts "handoff-check: $label model [get_name [get_property [lindex $cells 0] library]] from $file"

  set wrapper $out/handoff_check_$label.v
  set stream [open $wrapper w]
  puts $stream "module handoff_check (input $clock, input $input, output $output);"
  puts $stream "  mindanao_sched block (.$clock\($clock\), .$input\($input\), .$output\($output\));"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design handoff_check
  create_clock -name $clock -period 1000 [get_ports $clock]
  set_load 4.0 [get_ports $output]
  sta::find_delays

  # Both data edges of one arc role from the clock pin to a port, in ps
  proc arc_values {to role} {
    set values {}
    set vertex [lindex [[get_pins block/$::clock] vertices] 0]
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [get_full_name [[$edge to] pin]] ne "block/$to" || [$edge role] ne $role } {
        continue
      }
      foreach arc [$edge timing_arcs] {
        dict set values [$arc to_edge_name] [expr { [lindex [$edge arc_delays $arc] 0] * 1e12 }]
      }
    }
    $edges finish
    if { [dict size $values] != 2 } {
      puts "handoff-check: FAIL [dict size $values] edges of $role from $::clock to $to, not two"
      exit 1
    }
    return $values
  }

  set stream [open $out/$label.arcs w]
  puts $stream [dict create setup [arc_values $input setup] hold [arc_values $input hold] \
    output [arc_values $output "Reg Clk to Q"]]
  close $stream
  exit 0
}

if { $step eq "check" } {
  set figures {}
  foreach label [dict keys $models] {
    file delete $out/$label.arcs
    if { [catch { exec env HANDOFF_STEP=measure HANDOFF_MODEL=$label [info nameofexecutable] \
                    -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr }] } {
      puts "handoff-check: FAIL the $label model could not be measured"
      exit 1
    }
    set stream [open $out/$label.arcs]
    dict set figures $label [read $stream]
    close $stream
  }

  set columns "%-34s %6s[string repeat { %10s} [dict size $models]]"
  puts [format $columns arc edge {*}[dict keys $models]]
  foreach {kind name} [list setup "$input setup" hold "$input hold" output "$clock to $output"] {
    foreach edge {rise fall} {
      set row {}
      foreach label [dict keys $models] {
        lappend row [format %.2f [dict get $figures $label $kind $edge]]
      }
      puts [format $columns $name $edge {*}$row]
    }
  }

  # Every delay in an arc is shorter at the fast corner, so a setup value
  # moves toward zero and the clock-to-output falls. The kit's FF cells are
  # far faster than its SS cells (0.59 of the slow clock-to-output on the
  # base), so a fast clock-to-output above 0.8 of the slow one is taken for a
  # model that got the slow corner's arcs.
  set ratio_limit 0.8
  set failed 0
  foreach edge {rise fall} {
    set slow [dict get $figures slow output $edge]
    set fast [dict get $figures fast output $edge]
    set ratio [expr { $fast / $slow }]
    puts [format "handoff-check: %s to %s (%s) fast/slow %.3f" $clock $output $edge $ratio]
    if { $ratio > $ratio_limit } {
      puts [format "handoff-check: FAIL %s to %s (%s) is %.2f ps fast, %.3f of the slow %.2f ps, above %.2f" \
        $clock $output $edge $fast $ratio $slow $ratio_limit]
      set failed 1
    }
    set slow [dict get $figures slow setup $edge]
    set fast [dict get $figures fast setup $edge]
    if { abs($fast) >= abs($slow) } {
      puts [format "handoff-check: FAIL %s setup (%s) is %.2f ps fast, not nearer zero than %.2f ps slow" \
        $input $edge $fast $slow]
      set failed 1
    }
  }
  if { $failed } {
    exit 1
  }
  puts "handoff-check: PASS the fast model is faster than the slow one on both arcs"
  exit 0
}

# database
required HANDOFF_ODB HANDOFF_LIBS
if { $step eq "model" } {
  required HANDOFF_CORNER HANDOFF_SPEF HANDOFF_SDC
  present $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)
} elseif { $step ne "layout" } {
  puts "handoff: FAIL unknown step $step"
  exit 1
}
present $::env(HANDOFF_ODB) {*}$::env(HANDOFF_LIBS)

# Only the corner's own Liberty is loaded. With a second corner in the
# session the fast model took the slow corner's clock-to-output.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Sign-off's extraction and netlist name the nets under kept modules with
# plain slashes, where the tree builder escaped them. The names are made plain
# here as well, so that the netlists match the hand-off parasitics and the
# parasitics find their nets.
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
set renamed 0
if { [lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0 } {
  foreach one $named {
    if { [regsub -all {\\/} [$one getName] / plain] } {
      $one rename $plain
      incr renamed
    }
  }
}
puts "handoff: $renamed names made plain"

# abstract and netlists
if { $step eq "layout" } {
  write_abstract_lef -bloat_occupied_layers $out/mindanao_sched.lef

  # Physical-only masters are those without a signal pin: taps, fill and decap.
  set physical {}
  set physical_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr { [$pin getSigType] ni {POWER GROUND} }]
    }
    if { !$signals } {
      incr physical_count
      if { [$master getName] ni $physical } {
        lappend physical [$master getName]
      }
    }
  }
  puts "handoff: $physical_count physical-only instances of [llength $physical] masters: [lsort $physical]"
  if { $physical_count == 0 } {
    puts "handoff: FAIL no tap, fill or decap instance found"
    exit 1
  }

  write_verilog -remove_cells $physical $out/mindanao_sched.v
  write_verilog -include_pwr_gnd $out/mindanao_sched_physical.v
  puts "handoff: layout views written to $out"
  exit 0
}

# timing model
# The parasitics are read again after the SDC, because the arrival helper
# times the design while the SDC is read, and the timer would otherwise keep
# the nets' models from before the port loads were set.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

set corner $::env(HANDOFF_CORNER)
read_parasitics $::env(HANDOFF_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_parasitics $::env(HANDOFF_SPEF)

# Unread inputs, the tree's dummy loads and unused SRAM outputs have no
# wires, so they are listed as unannotated.
report_parasitic_annotation -report_unannotated

write_timing_model -library_name mindanao_sched_$corner -cell_name mindanao_sched $out/mindanao_sched_$corner.lib
puts "handoff: timing model $out/mindanao_sched_$corner.lib"
