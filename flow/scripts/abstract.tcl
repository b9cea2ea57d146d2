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
