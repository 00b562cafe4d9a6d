# Self-test of the 900 MHz rounds' change count (eco_changes in eco900.tcl)
#
# Each round fails when its count shows a change it may not make (round 1:
# any cell added, removed or moved). Here one cell of the base is moved and
# then given another master, in this session only, and the count must show
# each change; nothing is written.
source [file join [file dirname [info script]] eco900.tcl]

read_db [eco_require SELFTEST_ODB]
set before [eco_snapshot]
set block [ord::get_db_block]
set failed 0
proc expect { label counts wanted } {
  puts "changes_selftest: $label: $counts"
  dict for {key value} $wanted {
    if { [dict get $counts $key] != $value } {
      puts "changes_selftest: FAIL $label: $key is [dict get $counts $key], not $value"
      set ::failed 1
    }
  }
}
expect unchanged [eco_changes $before] {added 0 removed 0 resized 0 moved 0}

# the first standard cell with a faster twin of the same size
set inst ""
foreach candidate [$block getInsts] {
  if { [regexp {^(.+)_ASAP7_75t_R$} [[$candidate getMaster] getName] -> base] \
         && [[ord::get_db] findMaster ${base}_ASAP7_75t_L] != "NULL" } {
    set inst $candidate
    break
  }
}
if { $inst eq "" } {
  puts "changes_selftest: FAIL no RVT cell with an LVT twin"
  exit 1
}
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + 54 }] $y
expect "[$inst getName] moved by one site" [eco_changes $before] {added 0 removed 0 resized 0 moved 1}
$inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
expect "and swapped to ${base}_ASAP7_75t_L" [eco_changes $before] {added 0 removed 0 resized 1 moved 1}
if { $failed } {
  exit 1
}
puts "changes_selftest: PASS the count saw the move and the swap"
