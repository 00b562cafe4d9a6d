# The 900 MHz rounds' timing view of a database, without editing it
#
# Loads VIEW_ODB (a file in the variant's results) with its own extraction
# and the constraints VIEW_SDC as every round does, and prints setup and
# hold at SS, TT and FF and the reference registers that the helper chose,
# so that the view can be set beside sign-off's on the same database.
source [file join [file dirname [info script]] eco900.tcl]

set input [eco_require VIEW_ODB]
set sdc [eco_require VIEW_SDC]
set label [eco_setting VIEW_LABEL view]
set spef $::env(RESULTS_DIR)/[file rootname $input]_${label}.spef
eco_extract $::env(RESULTS_DIR)/$input $spef
eco_load $::env(RESULTS_DIR)/$input $spef $sdc
foreach reference [eco_references] {
  puts "$label reference: $reference"
}
eco_timing $label
foreach corner $::eco_corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 > $::env(REPORTS_DIR)/${label}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 > $::env(REPORTS_DIR)/${label}_hold_$corner.rpt
}
report_checks -path_delay max -scenes SS -fields {capacitance slew fanout} -digits 2 > $::env(REPORTS_DIR)/${label}_worst_setup_SS.rpt
