source [file join [file dirname [info script]] pin_plan.tcl]

lassign [die_size] width height

# south edge: the ports of all four slices, slice k's copy of a bit k steps east of the
# slot that the slice gives that bit; the released mask is shared and takes slice 0's place
set widths {}
foreach port $::slice_north_ports {
  set bits [llength [port_bits $port]]
  dict set widths $port [expr { $port == "released" ? $bits : $bits / 4 }]
}
lassign [slice_slots $widths] count slots
foreach port $::slice_north_ports {
  set per_slice [dict get $widths $port]
  set bit 0
  foreach name [port_bits $port] {
    set slice [expr { $bit / $per_slice }]
    set x [slice_slot_x [dict get $slots $port [expr { $bit % $per_slice }]] $count]
    place_row [list $name] south [expr { $x + $slice * $::slice_copy_step }] 0
    incr bit
  }
}

# North edge: L2 port, spread over the middle of the edge. The second probe lane follows
# the rest to the east, so that every pin of the one-lane port keeps its place.
set l2_pins {}
set probe_lane1_pins {}
foreach port {l2_agent_ready l2_sdu_ready l2_req_credit l2_req_valid l2_req_id l2_req_line
              l2_ack_valid l2_ack_id l2_ack_way l2_prb_valid l2_prb_line l2_prb_credit l2_prs_valid} {
  set bits [port_bits $port]
  if { [string match l2_pr* $port] } {
    set lane_width [expr { [llength $bits] / 2 }]
    lappend l2_pins {*}[lrange $bits 0 [expr { $lane_width - 1 }]]
    lappend probe_lane1_pins {*}[lrange $bits $lane_width end]
  } else {
    lappend l2_pins {*}$bits
  }
}
set north_step 0.576
set north_first [expr { ($width - ([llength $l2_pins] - 1) * $north_step) / 2.0 }]
place_row $l2_pins north $north_first $north_step
place_row $probe_lane1_pins north [expr { $north_first + [llength $l2_pins] * $north_step }] $north_step

# west edge: clock, reset, scan and the top's epoch and limit signals, with clk at mid-height
set west_pins {}
foreach port {scan_en scan_mode scan_in lim_pending stall_pending retired error rst_n scan_out} {
  lappend west_pins {*}[port_bits $port]
}
set west_pins [linsert $west_pins [expr { [llength $west_pins] / 2 }] clk]
set west_step 0.336
set west_top [expr { ($height + ([llength $west_pins] - 1) * $west_step) / 2.0 }]
place_column $west_pins west $west_top [expr { -$west_step }]
