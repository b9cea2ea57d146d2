# Port budgets follow the built tree, and the scan controls stay free so that shift paths
# get hold repair as well.
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en scan_mode scan_in}]
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances the top's registers against each partition's latest internal
# insertion, which leaves the partitions' port registers earlier than the top's by tens of
# picoseconds. Each partition clock pin is delayed here by a chain of buffers until the
# partition's mean port-register insertion, measured by its sign-off run, meets the mean
# arrival of the top's registers at the slow corner.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set insertion [dict create {*}$::env(PARTITION_CLOCK_INSERTION)]

proc mean_register_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && [get_property [lindex [get_property $pin clocks] 0] name] == $clock } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

set top_mean [mean_register_arrival clk]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $insertion $master] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set sta_pin [get_pins [$inst getName]/clk]
  set target [expr { $top_mean - [dict get $insertion $master] }]
  set stages 0
  while { [get_property $sta_pin arrival_max_rise] < $target - 8.0 && $stages < 12 } {
    set net [$clock_pin getNet]
    incr stages
    set name clock_delay_[$inst getName]_$stages
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master $name]
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set box [$clock_pin getBBox]
    $buffer setLocation [expr { [$box xMin] - round((1.0 + 0.5 * $stages) * $dbu) }] [$box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  utl::info FLW 961 "[$inst getName]/clk: $stages delay stages, [format %.1f [get_property $sta_pin arrival_max_rise]] ps against [format %.1f $target] ps for a top register mean of [format %.1f $top_mean] ps"
}
detailed_placement

# the partitions' clock pins against the top's registers
report_clock_latency -clocks {clk pclk}
report_clock_skew -setup -clocks clk
report_clock_skew -hold -clocks clk

repair_timing_helper
detailed_placement
check_placement -verbose
