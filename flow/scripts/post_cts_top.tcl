source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets follow the built tree, and the scan controls stay free so that shift paths
# get hold repair as well.
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en scan_mode scan_in}]
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the partitions' clock pins against the top's registers
report_clock_latency -clocks {clk pclk}
report_clock_skew -setup -clocks clk
report_clock_skew -hold -clocks clk

source [file join [file dirname [info script]] repair_args.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
