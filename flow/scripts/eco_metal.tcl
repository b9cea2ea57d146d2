source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set started [clock seconds]
set report_file $::env(REPORTS_DIR)/5_eco_metal.rpt
set reach_bound [expr { $::env(ECO_REACH) * $dbu }]
source $::env(FASTROUTE_TCL)

# masters of each spare kind
set kind_masters {inv INVx2 buf BUFx4f nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 dff SDFHx1}

proc stop { message } {
  utl::error FLW 950 "change set stopped: $message"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc snapshot { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc extract_corners { stem } {
  foreach corner $::env(CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc worst { corner kind } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]]
}

# timing of the release, with the setup slack through each net that the change set names
extract_corners 5_eco_before
set before {}
foreach corner $::env(CORNERS) {
  dict set before $corner [list [worst $corner max] [worst $corner min]]
}
set cells_before [snapshot]
global_route -start_incremental

# The change set's commands. A spare is taken whole: its inputs leave the tie net, and each
# must be connected or tied again by the change set.
set used {}
set touched {}
set named_nets {}

proc eco_use { name kind } {
  global block used kind_masters touched
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    stop "$name is not a cell of the level"
  }
  if { ![string match spare_* $name] || ![dict exists $kind_masters $kind] } {
    stop "$name is not a spare cell of a kind that the change set may take"
  }
  set master [[$inst getMaster] getName]
  if { ![string match "[dict get $kind_masters $kind]_ASAP7_75t_*" $master] } {
    stop "$name is a $master, not a spare $kind"
  }
  if { [dict exists $used $name] } {
    stop "$name is taken twice"
  }
  regexp {^spare_([rd][0-9]+)_} $name -> cluster
  set tie [$block findInst spare_tie_$cluster]
  if { $tie == "NULL" } {
    stop "$name has no tie cell in its cluster $cluster"
  }
  set tie_net [[$tie findITerm L] getNet]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      stop "$name is used already: [[$iterm getMTerm] getName] drives [$net getName]"
    }
    if { [$iterm getIoType] == "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
      if { $net != $tie_net } {
        stop "$name is used already: [[$iterm getMTerm] getName] is not on the tie net of $cluster"
      }
      $iterm disconnect
    }
  }
  dict set touched [$tie_net getName] $tie_net
  dict set used $name [list $kind $tie_net]
}

proc eco_net { name } {
  global block named_nets
  if { [$block findNet $name] != "NULL" } {
    stop "net $name exists already"
  }
  dict set named_nets $name [odb::dbNet_create $block $name]
}

proc find_net { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    stop "no net $name"
  }
  return $net
}

proc find_iterm { name pin } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    stop "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    stop "no pin $pin on $name"
  }
  return $iterm
}

proc eco_disconnect { name pin } {
  global touched
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    stop "$name/$pin is on no net"
  }
  dict set touched [$net getName] $net
  $iterm disconnect
}

proc eco_connect { name pin net_name } {
  global touched used
  set iterm [find_iterm $name $pin]
  if { [$iterm getNet] != "NULL" } {
    stop "$name/$pin is on [[$iterm getNet] getName] still"
  }
  if { [string match spare_* $name] && ![dict exists $used $name] } {
    stop "$name is connected but not taken with eco_use"
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched $net_name $net
}

# an input of a taken spare that the change does not need goes back to its cluster's tie net
proc eco_tie { name pin } {
  global used touched
  if { ![dict exists $used $name] } {
    stop "$name is tied but not taken with eco_use"
  }
  set net [lindex [dict get $used $name] 1]
  set iterm [find_iterm $name $pin]
  if { [$iterm getNet] != "NULL" } {
    stop "$name/$pin is on [[$iterm getNet] getName] still"
  }
  $iterm connect $net
}

source $::env(ECO_EDITS)

# every input of a taken spare is connected or tied, and each taken spare lies within reach
# of the cells of the design that it joins
set longest 0
dict for {name record} $used {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] == "NULL" } {
      stop "input [[$iterm getMTerm] getName] of $name is left open"
    }
    set net [$iterm getNet]
    if { $net == "NULL" || $net == [lindex $record 1] } {
      continue
    }
    set nearest ""
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { [string match spare_* [$other_inst getName]] } {
        continue
      }
      lassign [centre $other_inst] ox oy
      set distance [expr { abs($ox - $x) + abs($oy - $y) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest != "" && $nearest > $reach_bound } {
      stop "$name is [format %.2f [expr { double($nearest) / $dbu }]] um from the nearest cell on [$net getName],\
        beyond the reach bound of $::env(ECO_REACH) um"
    }
    if { $nearest != "" && $nearest > $longest } {
      set longest $nearest
    }
  }
}
if { [dict size $used] == 0 } {
  stop "the change set takes no spare"
}

# Metal and vias only: no cell is added, removed, moved or resized, fill and taps included.
set cells_after [snapshot]
if { $cells_after != $cells_before } {
  stop "the change set changed a cell"
}

# the changed nets routed again, and nothing else repaired
set length_before 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    incr length_before [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_metal_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
global_connect
check_placement -verbose

set violations 0
if { [file exists $::env(REPORTS_DIR)/5_eco_metal_drc.rpt] } {
  set violations [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_eco_metal_drc.rpt]]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_metal_antennas.log]
if { ![design_is_routed -verbose] } {
  utl::error FLW 951 "the ECO left nets unrouted"
}
if { $violations > 0 || $antennas > 0 } {
  utl::error FLW 952 "the ECO left $violations routing violations and $antennas antenna violations"
}
if { [snapshot] != $cells_before } {
  utl::error FLW 953 "routing changed a cell"
}

# wire of the changed nets, whose layers are read from the DEF after the finish
set length_after 0
set stream [open $::env(REPORTS_DIR)/5_eco_metal_nets.txt w]
dict for {name net} $touched {
  puts $stream $name
  set wire [$net getWire]
  if { $wire != "NULL" } {
    incr length_after [$wire getLength]
  }
}
close $stream

extract_corners 5_eco_after
set lines [list "metal-only ECO of $::env(DESIGN_NAME) with $::env(ECO_EDITS)" ""]
lappend lines [format "%-6s %14s %14s %14s %14s" corner "setup before" "setup after" "hold before" "hold after"]
foreach corner $::env(CORNERS) {
  lassign [dict get $before $corner] setup hold
  lappend lines [format "%-6s %14s %14s %14s %14s" $corner $setup [worst $corner max] $hold [worst $corner min]]
}
lappend lines "" "spares taken: [dict size $used]"
dict for {name record} $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend lines [format "  %-28s %-8s %-22s (%.3f, %.3f)" $name [lindex $record 0] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
lappend lines "" "nets routed again: [dict size $touched]"
dict for {name net} $touched {
  set pins [net_pins $net]
  lappend lines "  $name: [llength $pins] pins"
}
lappend lines "" [format "wire of those nets: %.1f um before, %.1f um after" [expr { double($length_before) / $dbu }] \
  [expr { double($length_after) / $dbu }]]
lappend lines [format "farthest taken spare from a cell of the design that it joins: %.2f um (bound %s um)" \
  [expr { double($longest) / $dbu }] $::env(ECO_REACH)]
lappend lines "cells added, removed, moved or resized: 0"

# setup slack of each changed net's driver at the slow corner, in the release and now, the
# release's from the spare stage's timing of the same kind
set release_slack {}
set stream [open $::env(ECO_RELEASE_SLACK)]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] name cell x y width height slack
  dict set release_slack $name $slack
}
close $stream
lappend lines "" [format "%-28s %-34s %10s %10s" net driver release now]
dict for {name net} $touched {
  if { [string match spare_tie_* $name] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [[$iterm getInst] getName]
    set now INF
    foreach pin [get_pins -quiet -of_objects [get_cells $driver]] {
      set slack [get_property $pin slack_max]
      if { $slack != "INF" && ($now == "INF" || $slack < $now) } {
        set now $slack
      }
    }
    set before [expr { [dict exists $release_slack $driver] ? [dict get $release_slack $driver] : "new" }]
    lappend lines [format "%-28s %-34s %10s %10s" $name $driver $before [expr { $now == "INF" ? "INF" : [format %.1f $now] }]]
  }
}
lappend lines "" "setup paths through the changed nets at the slow corner:"
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
dict for {name net} $touched {
  if { [string match spare_tie_* $name] } {
    continue
  }
  report_checks -path_delay max -through [get_nets $name] -corner [lindex $::env(CORNERS) 0] -format end \
    >> $report_file
}

write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 954 "ECO: [dict size $used] spares taken, [dict size $touched] nets routed again,\
  [expr { [clock seconds] - $started }] s; report in $report_file"
