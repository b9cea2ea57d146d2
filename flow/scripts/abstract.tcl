source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# one corner a session, so that each view keeps its own clock-to-output
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# The tree above balances a block by its clock tree path, which the model gives as the
# earliest and the latest register. Both become the mean register arrival, from which the
# block's port budgets count, so that the tree above lines up the port registers.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set stream [open $views/${design}_$corner.lib]
set model [read $stream]
close $stream
foreach clock [get_clocks *] {
  set port [get_full_name [get_property $clock sources]]
  set insertion [format %.2f [mean_clock_arrival [get_full_name $clock]]]
  set first [string first "pin(\"$port\")" $model]
  set last [string first "\n    \}" $model $first]
  if { $first < 0 || $last < 0 } {
    utl::error FLW 972 "pin $port not found in the $corner model"
  }
  set section [string range $model $first [expr { $last - 1 }]]
  set tables 0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $section]
    foreach edge {cell_rise cell_fall} {
      set open [string first "values(\"" $section [string first $edge $section $at]]
      set close [string first "\")" $section $open]
      if { $at < 0 || $open < 0 || $close < 0 } {
        utl::error FLW 973 "$kind $edge of $port not found in the $corner model"
      }
      set count [llength [split [string range $section [expr { $open + 8 }] [expr { $close - 1 }]] ,]]
      set values [join [lrepeat $count $insertion] ,]
      set section [string replace $section [expr { $open + 8 }] [expr { $close - 1 }] $values]
      incr tables
    }
  }
  set model [string replace $model $first [expr { $last - 1 }] $section]
  utl::info FLW 971 "$design $corner model: clock tree path of $port set to $insertion ps in $tables tables"
}
set stream [open $views/${design}_$corner.lib w]
puts -nonewline $stream $model
close $stream

if { $corner == "ss" && $design == "sdu_top" } {
  write_abstract_lef $views/$design.lef
} elseif { $corner == "ss" } {
  # The abstract closes M1 to M5 and the partition's share of M6, and leaves open the M6
  # bands that the partition keeps free for the top. This session is not saved.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m6 [$tech findLayer M6]
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] == $m6 } {
      odb::dbObstruction_destroy $obstruction
    }
  }

  lassign [die_size] width height
  set die_x [expr { round($width * $dbu) }]
  set die_y [expr { round($height * $dbu) }]
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $die_x $die_y
  }
  set y 0.0
  foreach band [m6_bands $height] {
    lassign $band start end
    odb::dbObstruction_create $block $m6 0 [expr { round($y * $dbu) }] $die_x [expr { round($start * $dbu) }]
    set y $end
  }
  odb::dbObstruction_create $block $m6 0 [expr { round($y * $dbu) }] $die_x $die_y

  write_abstract_lef $views/$design.lef
}
