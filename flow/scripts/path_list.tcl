# The worst setup path to each failing endpoint, one row each, for sorting into classes
# (flow/path_classes.py). Sourced by flat_timing.tcl when FLAT_PATH_LIST names the most
# endpoints to list; writes setup_paths.tsv in the session's folder.
#   slack_ps   the path's slack
#   start/end  startpoint and endpoint pins, with their cells' library names
#   depth      cells on the data path after the launching register or port
#   cell_ps    delay through those cells, launching register's clock-to-output included
#   wire_ps    delay on the nets between them
#   launch_ps  the clock's arrival at the launching register, capture_ps at the capturing one
proc path_list_cell {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_name [[[$pin instance] liberty_cell] liberty_library]]/[get_name [[$pin instance] liberty_cell]]
}

# the clock's late arrival at a register's clock pin; 0 at a port
proc path_list_clock {pin cell} {
  if {$cell eq "port"} { return 0.0 }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[sta::is_clock $other]} {
      set arrival [get_property $other arrival_max_rise]
      if {$arrival ne "INF" && $arrival ne "-INF"} { return $arrival }
    }
  }
  return 0.0
}

proc path_list_write {file count {slack_max 0}} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_max -sort_by_slack]
  # the paths are read out first: a query of a pin's arrival may free them
  set rows {}
  foreach end $ends {
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set depth 0
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        # a driver pin ends a cell arc, a load pin ends a net
        if {![$pin is_top_level_port] && [$pin is_driver]} {
          incr depth
          set cell [expr {$cell + $step}]
        } else {
          set wire [expr {$wire + $step}]
        }
      }
      set previous $arrival
    }
    # the first point is the launching register's output, whose clock-to-output counts as a
    # cell; a port's first point is the port itself
    if {![$start_pin is_top_level_port]} {
      set cell [expr {$cell + [get_property [lindex $points 0] arrival]}]
    }
    lappend rows [list [get_property $end slack] [get_full_name $start_pin] [path_list_cell $start_pin] \
      [get_full_name $end_pin] [path_list_cell $end_pin] $depth $cell $wire]
  }
  set channel [open $file w]
  puts $channel "slack_ps\tstart\tstart_cell\tend\tend_cell\tdepth\tcell_ps\twire_ps\tlaunch_ps\tcapture_ps"
  foreach row $rows {
    lassign $row slack start start_cell end end_cell depth cell wire
    set launch [path_list_clock [get_pins $start] $start_cell]
    set capture [path_list_clock [get_pins $end] $end_cell]
    if {$start_cell ne "port"} { set cell [expr {$cell - $launch}] }
    puts $channel [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $slack $start $start_cell \
      $end $end_cell $depth $cell $wire $launch $capture]
  }
  close $channel
  return [llength $rows]
}
