# Last violations of detailed routing, rerouted incrementally
#
# The router can end its 64 rounds with a marker that none of its later
# rounds moves (on the rebuild of the base: one M3 spacing between a
# context-state net and a supply via's landing, from round 22 on). Each signal
# net named in the router's final report loses its wires and is routed
# again while every other net keeps its own; the stage fails if any marker
# remains. With a clean report it only copies the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  error "route_clean: $report missing"
}
set stream [open $report]
set text [read $stream]
close $stream
set markers [regexp -all -inline {violation type: [^\n]+} $text]
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet [string map {\\ {}} $name]]
  if { $net == "NULL" } {
    set net [$block findNet $name]
  }
  if { $net == "NULL" } {
    error "route_clean: net $name of the report not found"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set nets [$net getName] $net
}
puts "route_clean: [llength $markers] markers in the router's report, [dict size $nets] signal nets named"

if { [llength $markers] > 0 } {
  if { [dict size $nets] == 0 } {
    error "route_clean: markers between supply wires only, nothing to reroute"
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts "route_clean: wires of $name taken off"
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clean.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clean_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_route_clean_maze.log -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route_clean: detailed route left $violations violations"
  if { $violations > 0 } {
    error "route_clean: $violations routing violations remain, see 5_route_clean_drc.rpt"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
