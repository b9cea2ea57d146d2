source [file join [file dirname [info script]] common.tcl]

# tracker-facing slice ports, west to east along the slice's north edge
set ::slice_north_ports {
  released grant_valid grant_buffer grant_way revoke_mask hold_mask
  req_valid req_close req_epoch req_buffer req_line req_credit
  done_valid done_buffer drained
}

# One slot per slice bit. The tracker puts slice k's copy of a bit k steps east of the
# slot, so the top drops each wire straight down and jogs at most three steps.
set ::slice_slot_step 0.768
set ::slice_copy_step 0.192

set ::m4_offset 0.012
set ::m4_pitch 0.048
set ::m5_offset 0.012
set ::m5_pitch 0.048

proc port_bits { base } {
  set prefix "$base\["
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name == $base } {
      return [list $name]
    }
    if { [string first $prefix $name] == 0 } {
      lappend bits [list [string range $name [string length $prefix] end-1] $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# pins in a column on the west or east edge, on M4, first name at y and then stepping by step
proc place_column { names edge y step } {
  lassign [die_size] width height
  set x [expr { $edge == "west" ? 0.0 : $width }]
  foreach name $names {
    set y_track [on_track $y $::m4_offset $::m4_pitch]
    place_pin -pin_name $name -layer M4 -location [list $x $y_track] -force_to_die_boundary
    set y [expr { $y + $step }]
  }
}

# In a partition, the vias of the M5 supply straps on the edge rows reach 23 nm past the
# edge, and a pin within about 0.1 um of one cannot be reached from the top. Such a pin
# moves to the nearest free track clear of the strap pair.
set ::m5_strap_offset 1.0
set ::m5_strap_half_pair [expr { 0.06 + 0.192 / 2.0 }]
set ::m5_strap_clearance [expr { 0.012 + 0.1 }]
set ::m5_used_tracks {}

proc clear_of_straps { x } {
  if { $::env(DESIGN_NAME) == "sdu_top" } {
    return 1
  }
  set pitch $::env(M5_STRAP_PITCH)
  set center [expr { $::m5_strap_offset + 0.096 }]
  set nearest [expr { $center + round(($x - $center) / $pitch) * $pitch }]
  return [expr { abs($x - $nearest) >= $::m5_strap_half_pair + $::m5_strap_clearance }]
}

proc free_m5_track { x edge } {
  for { set step 0 } { $step <= 16 } { incr step } {
    foreach sign {1 -1} {
      set candidate [format %.3f [expr { $x + $sign * $step * $::m5_pitch }]]
      set taken 0
      foreach used [dict get [dict merge [list $edge {}] $::m5_used_tracks] $edge] {
        if { abs($used - $candidate) < 2 * $::m5_pitch - 1e-6 } {
          set taken 1
        }
      }
      if { !$taken && [clear_of_straps $candidate] } {
        dict lappend ::m5_used_tracks $edge $candidate
        return $candidate
      }
    }
  }
  utl::error FLW 925 "no free M5 track near $x"
}

# pins in a row on the north or south edge, on M5, first name at x and then stepping by step
proc place_row { names edge x step } {
  lassign [die_size] width height
  set y [expr { $edge == "south" ? 0.0 : $height }]
  foreach name $names {
    set x_track [free_m5_track [on_track $x $::m5_offset $::m5_pitch] $edge]
    place_pin -pin_name $name -layer M5 -location [list $x_track $y] -force_to_die_boundary
    set x [expr { $x + $step }]
  }
}

# slot of each tracker-facing slice bit, from the bit count of each port in one slice
proc slice_slots { widths } {
  set slots {}
  set slot 0
  foreach port $::slice_north_ports {
    for { set bit 0 } { $bit < [dict get $widths $port] } { incr bit } {
      dict set slots $port $bit $slot
      incr slot
    }
  }
  return [list $slot $slots]
}

proc slice_slot_x { slot count } {
  lassign [die_size] width height
  set first [expr { ($width - ($count - 1) * $::slice_slot_step - 3 * $::slice_copy_step) / 2.0 }]
  set first [on_track $first $::m5_offset $::m5_pitch]
  return [expr { $first + $slot * $::slice_slot_step }]
}
