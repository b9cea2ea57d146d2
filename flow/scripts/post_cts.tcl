source [file join [file dirname [info script]] common.tcl]

# leaf nets that reach the clock port through buffers and an even number of
# inverters, with no clock gate on the way
proc on_root_tree { net port_net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] == [$port_net getName] } {
      return [expr { $inversions % 2 == 0 }]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB)} $name] } {
      return 0
    }
    if { [string match INV* $name] } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set branches {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [on_root_tree $net $port_net] } {
      set branch [[[$driver getInst] findITerm A] getNet]
      dict set branches [$branch getName] $branch
    }
  }
}

# Each SRAM clock pin taken off before the tree (one without a clock gate of its own) gets a
# leaf buffer right in front of it, on the branch whose leaf buffer lies nearest, so that it
# is clocked with the registers around it. The pins load 25 fF each, so the buffer is a
# strong one.
set count 0
set step [expr { round(2.5 * $dbu) }]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach sram [macros_of fakeregfile_64x64] {
  foreach pin {wclk rclk} {
    set iterm [$sram findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { [$sram getOrient] == "R0" ? [$box xMin] - $step : [$box xMax] + $step }]
    set y [$box yMin]
    set best ""
    set best_distance 0
    dict for {name branch} $branches {
      foreach load [$branch getITerms] {
        lassign [[$load getInst] getLocation] leaf_x leaf_y
        set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $best == "" || $distance < $best_distance } {
          set best $branch
          set best_distance $distance
        }
      }
    }
    set leaf [odb::dbNet_create $block sram_clock_[incr count]]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $strong sram_clock_buffer_$count]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $leaf
    utl::info FLW 951 "[$sram getName]/$pin clocked from [$best getName], [format %.1f [expr { double($best_distance) / $dbu }]] um away"
  }
}

# Port budgets follow the built tree, and the scan controls stay free so that shift paths
# get hold repair as well.
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The SRAM inputs are repaired to 20 ps of hold beyond the flow's margin, because their
# typical-only view is the least certain.
set_clock_uncertainty -hold 20 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name == wclk || name == rclk"]
estimate_parasitics -placement

report_clock_latency -clocks clk
report_clock_skew -setup -clocks clk
report_clock_skew -hold -clocks clk

source [file join [file dirname [info script]] repair_args.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
