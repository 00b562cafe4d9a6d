# Timing and electrical ECO on the routed block, routed incrementally
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] flow_report.tcl]
load_design 5_3_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed block
# extract_parasitics re-encodes every dbWire (odb::orderWires) and the result
# is not geometry-preserving, so the router then sees the whole block as
# broken. We read the SPEF of the same routing, written by an earlier
# session (the final stage's 6_final.spef), and never extract here.
set spef $::env(RESULTS_DIR)/5_3_routed.spef
if { ![file exists $spef] } {
  error "eco: $spef missing, copy the final stage's SPEF of 5_3_routed.odb"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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

# Nets whose pins lost their access point in an earlier run (DRT-1231) go
# with them. Their names are kept in the variant's results.
set access_file $::env(RESULTS_DIR)/5_4_eco_access_nets.txt
if { [file exists $access_file] } {
  set stream [open $access_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: net $name of $access_file not found"
    }
    dict set touched $name $net
  }
  close $stream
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

# detailed route
# Nets that keep their wires are fixed for the router's first three passes,
# so only the nets above are routed there. A pin that has lost its access
# point (DRT-1231, seen on nets that were not touched) stops the router.
# Routing again in the same session doubles the wires it had already made,
# so we add that pin's net to the list above and stop, and the ECO is run
# again from the start.
set log_file $::env(LOG_DIR)/5_4_eco.log
if { [info exists ::env(RUN_LOG_NAME_STEM)] } {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}
set log_start [file size $log_file]
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -droute_end_iter 64 \
                -drc_report_iter_step 5 -verbose 1 } message] } {
  set stream [open $log_file]
  seek $stream $log_start
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if { $pins eq "" } {
    error "eco: detailed_route stopped: $message"
  }
  set stream [open $access_file a]
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "eco: DRT-1231 on $pin, which has no net to reroute"
    }
    puts $stream [[$iterm getNet] getName]
    puts "eco: DRT-1231 on $pin, net [[$iterm getNet] getName] added to $access_file"
  }
  close $stream
  error "eco: pins without access point, run the ECO again"
}
set violations [detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"
if { $violations > 0 } {
  error "eco: $violations routing violations, see 5_4_eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
