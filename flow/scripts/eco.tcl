source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set started [clock seconds]
set block [ord::get_db_block]
set input $::env(RESULTS_DIR)/5_3_fillcell.odb
set output $::env(RESULTS_DIR)/5_4_eco.odb
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set setup_margin [expr { [env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
set hold_margin [expr { [env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0 }]

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# The kit's extraction rules hold a single model, so every corner takes model 0. Each corner
# still gets its own SPEF, read for that corner alone.
proc extract_corners { stem } {
  foreach corner $::env(CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc timing_summary { } {
  set summary {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set summary $corner [list \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  dict set summary limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  return $summary
}

# what misses the margins, each as a kind and a description
proc shortfalls { summary setup_margin hold_margin } {
  set found {}
  foreach corner $::env(CORNERS) {
    lassign [dict get $summary $corner] setup_ws setup_tns hold_ws hold_tns
    if { $setup_ws < $setup_margin } {
      lappend found [list setup "setup [format %.2f $setup_ws] ps at $corner"]
    }
    if { $hold_ws < $hold_margin } {
      lappend found [list hold "hold [format %.2f $hold_ws] ps at $corner"]
    }
  }
  lassign [dict get $summary limits] slew capacitance fanout
  if { $slew + $capacitance + $fanout > 0 } {
    lappend found [list limits "$slew slew, $capacitance capacitance and $fanout fanout violations"]
  }
  return $found
}

proc summary_lines { label summary } {
  set lines {}
  foreach corner $::env(CORNERS) {
    lassign [dict get $summary $corner] setup_ws setup_tns hold_ws hold_tns
    lappend lines [format "%-7s %-6s %10.2f %10.2f %10.2f %10.2f" $label $corner $setup_ws $setup_tns $hold_ws $hold_tns]
  }
  return $lines
}

# master, location and orientation of every cell but the fill
proc cell_snapshot { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# pins of every signal net
proc net_snapshot { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# length, encoding and extent of the wires of every signal net, to find those the router changed
proc wire_snapshot { } {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# timing as routed
extract_corners 5_3_fillcell
set before [timing_summary]
foreach line [summary_lines before $before] {
  utl::info FLW 980 "routed timing (ps): $line"
}
report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/5_4_eco_before.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $::env(REPORTS_DIR)/5_4_eco_before.rpt

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]
set summary $before
set reasons [shortfalls $summary $setup_margin $hold_margin]
set changed 0
if { [llength $reasons] == 0 } {
  utl::info FLW 989 "nothing to repair: every corner meets setup by $setup_margin ps and hold by $hold_margin ps, with no slew, capacitance or fanout violation"
} else {
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  source $::env(FASTROUTE_TCL)
}

# Each round repairs on extracted parasitics, legalizes, routes the changed nets and extracts
# again, so that a second round takes up what the first one's routing left.
set rounds [expr { [env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 3 }]
for { set round 1 } { $round <= $rounds && [llength $reasons] > 0 } { incr round } {
  utl::info FLW 981 "round $round repairs [join [lmap reason $reasons { lindex $reason 1 }] {; }] (margins: setup $setup_margin ps, hold $hold_margin ps)"
  set round_cells [cell_snapshot]
  set round_nets [net_snapshot]

  # repair, with room made by taking the fill out
  remove_fillers
  global_route -start_incremental
  if { [lsearch -index 0 $reasons limits] >= 0 } {
    repair_design_helper
  }
  if { [lsearch -index 0 $reasons setup] >= 0 } {
    repair_timing_helper -setup
  }

  # Setup repair can take hold slack, so hold is judged again after it. Options of the
  # router's own for this repair come from HOLD_REPAIR_ARGS.
  set hold_short [expr { [lsearch -index 0 $reasons hold] >= 0 }]
  foreach corner $::env(CORNERS) {
    if { [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] < $hold_margin } {
      set hold_short 1
    }
  }
  if { $hold_short } {
    repair_timing_helper -hold {*}[env_var_or_empty HOLD_REPAIR_ARGS]
  }

  # Cells that repair left alone are locked while the new and resized ones are legalized,
  # so that only those move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $round_cells $name] } {
      continue
    }
    set master [$inst getMaster]
    if { [dict get $round_cells $name] == [list [$master getName] {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net whose pins changed, or that reaches a new, resized or moved cell, loses its
  # wires and is routed again.
  set changed_cells {}
  dict for {name state} [cell_snapshot] {
    if { ![dict exists $round_cells $name] || [dict get $round_cells $name] != $state } {
      dict set changed_cells $name 1
    }
  }
  set nets_now [net_snapshot]
  set touched {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set differs [expr { ![dict exists $round_nets $name] || [dict get $round_nets $name] != [dict get $nets_now $name] }]
    if { !$differs } {
      foreach iterm [$net getITerms] {
        if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
          set differs 1
          break
        }
      }
    }
    if { $differs } {
      lappend touched $name
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  if { [dict size $changed_cells] == 0 && [llength $touched] == 0 } {
    utl::warn FLW 982 "round $round: repair found no change to make"
    filler_placement $::env(FILL_CELLS)
    break
  }
  set changed 1
  utl::info FLW 991 "round $round: [llength $touched] nets to route again for [dict size $changed_cells] new, resized or moved cells"

  # routing of the changed nets
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # a routed database with faults goes no further
  set violations 0
  if { [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] } {
    set violations [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt]]
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  if { ![design_is_routed -verbose] } {
    utl::error FLW 983 "round $round left nets unrouted"
  }
  if { $violations > 0 || $antennas > 0 } {
    utl::error FLW 984 "round $round left $violations routing violations and $antennas antenna violations"
  }

  extract_corners 5_4_eco
  set summary [timing_summary]
  foreach line [summary_lines "round $round" $summary] {
    utl::info FLW 985 "timing after the round (ps): $line"
  }
  set reasons [shortfalls $summary $setup_margin $hold_margin]
}

# result
if { [llength $reasons] > 0 } {
  utl::warn FLW 990 "the ECO leaves [join [lmap reason $reasons { lindex $reason 1 }] {; }]"
}
if { $changed } {
  report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/5_4_eco_after.rpt
  report_checks -path_delay min -group_path_count 3 -format end >> $::env(REPORTS_DIR)/5_4_eco_after.rpt
  write_db $output
} else {
  file copy -force $input $output
}
set seconds [expr { [clock seconds] - $started }]

# what changed, from the routed database to the result
set added {}
set removed {}
set resized {}
set moved {}
set cells_after [cell_snapshot]
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] } {
    lappend added "$name [lindex $state 0]"
    continue
  }
  set old [dict get $cells_before $name]
  if { [lindex $old 0] != [lindex $state 0] } {
    lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
  }
  if { [lrange $old 1 end] != [lrange $state 1 end] } {
    set dx [format %.3f [ord::dbu_to_microns [expr { [lindex $state 1] - [lindex $old 1] }]]]
    set dy [format %.3f [ord::dbu_to_microns [expr { [lindex $state 2] - [lindex $old 2] }]]]
    set note [expr { [lindex $old 0] != [lindex $state 0] ? ", resized" : "" }]
    lappend moved "$name ($dx, $dy) um$note"
  }
}
dict for {name state} $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend removed "$name [lindex $state 0]"
  }
}
set routed_again {}
dict for {name wire} [wire_snapshot] {
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] != $wire } {
    lappend routed_again $name
  }
}

set lines [list "ECO of $::env(DESIGN_NAME) on [file tail $input]: [expr { $changed ? {changed} : {no change} }]" \
  "margins: setup $setup_margin ps, hold $hold_margin ps; parasitics extracted for each corner; clocks propagated" \
  "" [format "%-7s %-6s %10s %10s %10s %10s" "" corner "setup WS" "setup TNS" "hold WS" "hold TNS"]]
lappend lines {*}[summary_lines before $before] {*}[summary_lines after $summary]
lappend lines "" "slew, capacitance and fanout violations: before [join [dict get $before limits] {, }]; after [join [dict get $summary limits] {, }]"
if { !$changed } {
  lappend lines "no change: [file tail $output] is a copy of [file tail $input]"
}
if { [llength $reasons] > 0 } {
  lappend lines "still short: [join [lmap reason $reasons { lindex $reason 1 }] {; }]"
}
foreach {label items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
  "cells moved" $moved "nets rerouted" $routed_again] {
  lappend lines "" "$label: [llength $items]"
  foreach item $items {
    lappend lines "  $item"
  }
}
lappend lines "" "time: $seconds s"
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel

if { $changed } {
  utl::info FLW 987 "ECO: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved; [llength $routed_again] nets rerouted"
} else {
  utl::info FLW 986 "ECO: no change. [file tail $output] is a copy of [file tail $input]."
}
utl::info FLW 988 "report in $report_file, $seconds s"
