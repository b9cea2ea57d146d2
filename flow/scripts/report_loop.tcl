# The tracker's epoch-count loop on a routed layout: the worst setup path into the epoch counts
# and into every register, at each corner, on the layout's extracted parasitics with clocks
# propagated. The counts' loop is one cycle, from the counts and the requests of a cycle to the
# counts and the zero detect of the next.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set counts [get_cells {u_epochs.count_q*}]
if { [llength $counts] == 0 } {
  utl::error FLW 980 "no epoch count registers u_epochs.count_q* in the layout"
}
set report [open $::env(REPORTS_DIR)/epoch_loop.rpt w]
puts $report "epoch-count loop of [[ord::get_db_block] getName]: [llength $counts] count registers"
foreach corner $::env(CORNERS) {
  # get_property gives the slack in the user's time unit, ps here
  set loop [get_property [lindex [find_timing_paths -path_delay max -corner $corner \
    -to [get_pins -of_objects $counts -filter "direction == input"]] 0] slack]
  set all [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
  puts $report [format "%-6s worst setup slack into the counts %8.2f ps, into any register %8.2f ps" $corner $loop $all]
}
close $report
report_checks -path_delay max -corner slow -to [get_pins -of_objects $counts -filter "direction == input"] \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/epoch_loop.rpt
