# Timing and electrical ECO on the routed block, on its own extracted parasitics
#
# Trial, not yet part of the flow: it reads a copy of 5_route.odb saved as
# 5_3_routed.odb and would write 5_route.odb for the final stage. Only new
# and resized cells may move. Detailed routing of both trials was stopped
# (run record eco_first_trial).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] flow_report.tcl]
load_design 5_3_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extraction, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_clock_tree
report_stage_timing "eco before"

# instances as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# scan_out ports stitched after the flow buffered the ports
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name scan_out_buffer_$port_buffers
    incr port_buffers
  }
}
puts "eco: $port_buffers scan_out ports buffered"

# slew, capacitance, then setup and hold
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -setup_margin 5 -hold_margin 2 -verbose

# legalize new and resized cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved instance
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken off"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
