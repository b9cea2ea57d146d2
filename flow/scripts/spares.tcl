source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_SOURCE)/6_final.odb $::env(SPARE_SOURCE)/6_final.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
source $::env(FASTROUTE_TCL)

proc lines_of { path } {
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  return $lines
}

# cells and places of the release, to show that none changes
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
set cells_before [cell_snapshot]

global_route -start_incremental

# the fill that the spares replace
set replaced 0
foreach name [lines_of $::env(SPARE_PLAN_FILL)] {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getType] != "CORE_SPACER" } {
    utl::error FLW 960 "$name is not a fill cell of the routed level"
  }
  odb::dbInst_destroy $inst
  incr replaced
}

# Spares in their planned sites, each cluster's inputs on the net of its tie cell. Outputs
# stay unconnected, so no spare switches and none loads the design.
set spares 0
set tie_nets {}
foreach line [lrange [lines_of $::env(SPARE_PLAN)] 1 end] {
  lassign [split $line "\t"] name cell x y orient cluster kind
  set master [$db findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 961 "no master $cell for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if { ![dict exists $tie_nets $cluster] } {
    dict set tie_nets $cluster [odb::dbNet_create $block spare_tie_${cluster}_lo]
  }
  set net [dict get $tie_nets $cluster]
  if { $kind == "tie" } {
    [$inst findITerm L] connect $net
    continue
  }
  incr spares
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
      $iterm connect $net
    }
  }
}
global_connect
check_placement -verbose

# Repair, resizing and buffering leave the spares and their tie nets alone. The ECO stage
# frees each spare that a change set takes.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
dict for {cluster net} $tie_nets {
  $net setDoNotTouch 1
}

# every cell of the release keeps its master, place and orientation
set cells_after [cell_snapshot]
dict for {name state} $cells_before {
  if { ![dict exists $cells_after $name] || [dict get $cells_after $name] != $state } {
    utl::error FLW 962 "$name changed in the spare stage"
  }
}

# the tie nets routed, then the fill put back around the spares
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_spares_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations 0
if { [file exists $::env(REPORTS_DIR)/5_spares_drc.rpt] } {
  set violations [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/5_spares_drc.rpt]]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_spares_antennas.log]
if { ![design_is_routed -verbose] } {
  utl::error FLW 963 "the spare stage left nets unrouted"
}
if { $violations > 0 || $antennas > 0 } {
  utl::error FLW 964 "the spare stage left $violations routing violations and $antennas antenna violations"
}

write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 965 "[dict size $tie_nets] clusters, $spares spares and [expr { [dict size $tie_nets] }] tie cells\
  in place of $replaced fill cells, [expr { [clock seconds] - $started }] s"
