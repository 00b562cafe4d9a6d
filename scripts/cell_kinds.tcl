# Cells of a database by kind, for the run records' before-and-after tables
#
#   KINDS_ODB     the database
#   KINDS_REPORT  the report file written (one line 'cell_kinds: KIND COUNT'
#                 per kind, then 'cell_kinds: total COUNT')
#
# Kinds, first match wins: SRAM macros; fill, tap and decap cells; scan
# flops and other registers (DFF, SDF, latches DHL/DLL); clock gates (ICG);
# clock buffers (a buffer or inverter that drives a net with a register,
# clock gate or SRAM clock pin on it, or another clock buffer: found by
# walking from the clock ports); hold buffers (named holdN by the hold
# repairs, behind the unit's prefix where there is one); other buffers and
# inverters; tie cells; the rest is logic. A database
# with no instance, or a clock port that is missing, is an error.

foreach name {KINDS_ODB KINDS_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "cell_kinds: $name is not set"
  }
}
if { ![file isfile $::env(KINDS_ODB)] } {
  error "cell_kinds: no database $::env(KINDS_ODB)"
}
read_db $::env(KINDS_ODB)
set block [ord::get_db_block]

# clock network: from each clock port through buffers, inverters and gates
set clock_cells [dict create]
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "cell_kinds: no clock port $port"
  }
  set work [list [$bterm getNet]]
  while { [llength $work] } {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB|ICG)} $master] && ![dict exists $clock_cells [$inst getName]] } {
        dict set clock_cells [$inst getName] 1
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend work [$out getNet]
          }
        }
      }
    }
  }
}

set counts [dict create]
foreach kind {sram physical register clock_gate clock_buffer hold_buffer buffer tie logic} {
  dict set counts $kind 0
}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set iname [$inst getName]
  if { [$master isBlock] } {
    set kind sram
  } elseif { [regexp {^(FILLER|DECAP|TAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
    set kind physical
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    set kind register
  } elseif { [regexp {^ICG} $name] } {
    set kind clock_gate
  } elseif { [dict exists $clock_cells $iname] } {
    set kind clock_buffer
  } elseif { [regexp {^(BUF|INV|HB)} $name] && [regexp {(^|/)hold[0-9]+$} $iname] } {
    set kind hold_buffer
  } elseif { [regexp {^(BUF|INV|HB)} $name] } {
    set kind buffer
  } elseif { [regexp {^TIE} $name] } {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  incr total
}
if { $total == 0 } {
  error "cell_kinds: the database has no instance"
}
set report [open $::env(KINDS_REPORT) w]
dict for {kind count} $counts {
  puts "cell_kinds: $kind $count"
  puts $report "cell_kinds: $kind $count"
}
puts "cell_kinds: total $total"
puts $report "cell_kinds: total $total"
close $report
