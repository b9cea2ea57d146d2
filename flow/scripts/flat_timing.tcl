proc stop {message} {
  puts "FLAT-ERROR: $message"
  exit 1
}

proc scope_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} { return $partition }
  }
  return top
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

proc step {label} { puts "flat timing: $label at [expr {[clock seconds] - $::started}] s" }

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [file normalize $::env(FLAT_OUT)]
set root [file normalize $::env(FLAT_ROOT)]
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set slices $::env(FLAT_SLICES)
set tracker $::env(FLAT_TRACKER)
set partitions [concat $slices [list $tracker]]
set started [clock seconds]
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*.rpt $out/*.tsv $out/complete]

# inputs
set netlists [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TRACKER_NETLIST)]
set spef [list $::env(FLAT_SLICE_SPEF) sdu_slice $::env(FLAT_TRACKER_SPEF) sdu_tracker]
switch $top_parasitics {
  extracted - estimated { lappend spef $::env(FLAT_TOP_SPEF) sdu_top }
  none {}
  default { stop "top parasitics must be extracted, estimated or none, not '$top_parasitics'" }
}
foreach file [concat $::env(FLAT_LIBERTY) $netlists [lmap {file design} $spef { set file }] $::env(FLAT_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} { stop "missing input $file" }
}

# a SPEF names its design in its header
foreach {file design} $spef {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"?([^"\s]+)"?} $header -> named] || $named ne $design} {
    stop "$file is not a SPEF of $design"
  }
}

sta::set_thread_count $::env(FLAT_THREADS)
suppress_msg 1212

# libraries and netlists
step "reading libraries and netlists"
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design sdu_top} message]} { stop "sdu_top does not link: $message" }

# partition instances
set expected [dict create $tracker sdu_tracker]
foreach slice $slices { dict set expected $slice sdu_slice }
dict for {name module} $expected {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} { stop "instance $name is not in the top's netlist" }
  set reference [get_property $instance ref_name]
  if {$reference ne $module} { stop "$name is a $reference, not a $module" }
  if {![llength [get_cells -quiet $name/*]]} { stop "$name has no netlist of $module linked" }
}
foreach module {sdu_slice sdu_tracker} {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $module"] {
    set name [get_full_name $instance]
    if {![dict exists $expected $name]} { stop "$name ($module) is not among the partitions $partitions" }
  }
}

# every connected leaf cell needs a timing view; taps, fill and decap have neither
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
      break
    }
  }
  $pins finish
}
if {[llength $unlinked]} { stop "[llength $unlinked] connected cells have no timing view: [lrange $unlinked 0 9]" }

# parasitics, the slices all from the one slice SPEF
step "reading parasitics"
if {$top_parasitics ne "none"} { read_spef $::env(FLAT_TOP_SPEF) }
foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }
read_spef -path $tracker $::env(FLAT_TRACKER_SPEF)

# Drivers with no load have no wire to extract. Without the top's extracted SPEF only nets
# inside the partitions are held to the limit, since top nets and port nets then lack their
# top part or have estimates only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $text] != 2} { stop "cannot read report_parasitic_annotation" }
set annotation [open $out/annotation.rpt w]
puts $annotation $text
close $annotation
set unannotated [dict create partition {} top {} port {}]
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set kind [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver] || $kind eq ""} continue
  set driver [string map {\\ {}} $driver]
  set pin [lindex [get_pins -quiet $driver] 0]
  if {$pin eq ""} {
    set port [lindex [get_ports -quiet $driver] 0]
    if {$port eq ""} { stop "annotation report names $driver, which is neither pin nor port" }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} continue
  if {$kind eq "partial"} {
    dict lappend unannotated port $driver
  } elseif {[scope_of $driver] eq "top"} {
    dict lappend unannotated top $driver
  } else {
    dict lappend unannotated partition $driver
  }
}
set counted [dict get $unannotated partition]
if {$top_parasitics eq "extracted"} { lappend counted {*}[dict get $unannotated top] {*}[dict get $unannotated port] }
set unannotated_limit $::env(FLAT_UNANNOTATED_MAX)
if {[llength $counted] > $unannotated_limit} {
  stop "[llength $counted] driven nets lack parasitics (at most $unannotated_limit), first [lrange $counted 0 4]"
}

# constraints of the mode, with the clock trees built
step "reading constraints"
set ::clock_tree_built 1
cd $root
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# worst paths
step "timing"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $out/hold_ends.rpt

# the worst path to each failing setup endpoint, when asked for
if {[info exists ::env(FLAT_PATH_LIST)] && $::env(FLAT_PATH_LIST) > 0} {
  step "failing setup paths"
  source $root/flow/scripts/path_list.tcl
  puts "flat timing: [path_list_write $out/setup_paths.tsv $::env(FLAT_PATH_LIST)] failing setup endpoints listed"
}

# every required time at once, ahead of the totals and the slack at each port pin
step "required times"
sta::find_requireds

step "summary"
set summary [open $out/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "top_parasitics\t$top_parasitics"
foreach {file design} $spef { lappend netlists $file }
foreach file $netlists { puts $summary "input\t$file" }
dict for {scope drivers} $unannotated { puts $summary "unannotated_$scope\t[llength $drivers]" }
foreach {side check} {max setup min hold} {
  puts $summary "${check}_wns_ps\t[ps [sta::worst_slack_cmd $side]]"
  puts $summary "${check}_tns_ps\t[ps [sta::total_negative_slack_cmd $side]]"
  step "$check violations"
  puts $summary "${check}_violations\t[sta::endpoint_violation_count $side]"
  step "worst $check path"
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} { stop "no $check path is timed" }
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts $summary "${check}_path\t[format %.1f [get_property $end slack]]\t[scope_of $from]\t$from\t[scope_of $to]\t$to"
}
close $summary

# The slack through a partition port is the worst slack at the leaf pins on the far side of
# it from the net's driver, since every path that reaches them passes through the port.
# the SRAMs are clock sinks of their partition's tree, not registers
set registers [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  if {[get_property $cell is_memory]} continue
  dict set registers [get_full_name [$pin instance]] $pin
}
set port_registers [dict create]
set ports [open $out/ports.tsv w]
puts $ports "instance\tport\tdirection\tsetup_ps\thold_ps"
foreach partition $partitions {
  step "ports of $partition"
  set inner_starts {}
  set inner_ends {}
  set outer_starts {}
  set outer_ends {}
  foreach pin [get_pins $partition/*] {
    set direction [get_property $pin direction]
    set far {}
    set driver {}
    set net [$pin net]
    if {$net ne "NULL"} {
      foreach other [sta::net_connected_pins_sorted $net] {
        if {![$other is_leaf] && ![$other is_top_level_port]} continue
        set inside [string match $partition/* [get_full_name $other]]
        if {[$other is_driver]} {
          if {[$other is_leaf] && ($direction eq "input") != $inside} { set driver $other }
        } elseif {($direction eq "input") == $inside} {
          lappend far $other
        }
      }
    }

    # a clock pin carries no data path, and its fanout is every register
    if {[llength [lmap other $far { if {[sta::is_clock $other]} { set other } else continue }]]} {
      puts $ports "$partition\t[$pin port_name]\tclock\tINF\tINF"
      continue
    }

    set setup INF
    set hold INF
    foreach other $far {
      set slack [get_property $other slack_max]
      if {$slack ne "INF" && ($setup eq "INF" || $slack < $setup)} { set setup $slack }
      set slack [get_property $other slack_min]
      if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} { set hold $slack }
    }
    foreach value {setup hold} {
      if {[set $value] ne "INF"} { set $value [format %.1f [set $value]] }
    }
    puts $ports "$partition\t[$pin port_name]\t$direction\t$setup\t$hold"

    # ports that are not timed in this mode have no registers that count
    if {$setup eq "INF" && $hold eq "INF"} continue
    set leaves [lmap other $far { if {[$other is_leaf]} { set other } else continue }]
    if {$direction eq "input"} {
      lappend inner_ends {*}$leaves
      if {$driver ne ""} { lappend outer_starts $driver }
    } else {
      lappend outer_ends {*}$leaves
      if {$driver ne ""} { lappend inner_starts $driver }
    }
  }

  # registers behind the ports on both sides
  set found {}
  if {[llength $inner_ends]} { lappend found {*}[get_fanout -from $inner_ends -endpoints_only -flat] }
  if {[llength $inner_starts]} { lappend found {*}[get_fanin -to $inner_starts -startpoints_only -flat] }
  if {[llength $outer_ends]} { lappend found {*}[get_fanout -from $outer_ends -endpoints_only -flat] }
  if {[llength $outer_starts]} { lappend found {*}[get_fanin -to $outer_starts -startpoints_only -flat] }
  foreach pin $found {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} continue
    set scope [scope_of $name]
    if {$scope eq "top" || $scope eq $partition} { dict set port_registers $name 1 }
  }
}
close $ports

# clk at every register, early and late
step "clock arrivals"
set clocks [open $out/clocks.tsv w]
puts $clocks "scope\tregister\tport\tearly_ps\tlate_ps"
dict for {name pin} $registers {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "INF" || $late eq "-INF"} continue
  puts $clocks [format "%s\t%s\t%d\t%.1f\t%.1f" [scope_of $name] $name [dict exists $port_registers $name] $early $late]
}
close $clocks

step "done"
set complete [open $out/complete w]
puts $complete "seconds\t[expr {[clock seconds] - $started}]"
close $complete
