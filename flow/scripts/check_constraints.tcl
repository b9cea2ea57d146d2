# The level's constraints are read once more as written, because the copy that the flow
# writes after synthesis keeps only what matched. A pattern that matches nothing is only a
# warning of the reader, so every message of this reading stops the flow.
set constraints $::env(CONSTRAINTS_FILE)
utl::redirectStringBegin
set failed [catch { read_sdc $constraints } result]
set messages [lsearch -all -inline -regexp [split [utl::redirectStringEnd] "\n"] {\S}]
if { $failed } {
  utl::error FLW 971 "reading $constraints failed: $result"
}
if { $messages != {} } {
  utl::error FLW 972 "the constraints give [llength $messages] messages on reading, such as for a\
    name that matches nothing, the first: [lindex $messages 0]"
}

# gaps in the constraints
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks
set lines [split [utl::teeStringEnd] "\n"]

# check_setup counts only clocked checks, so it also lists an asynchronous input, which has
# no input delay, and the register pin behind it, although set_max_delay bounds that path.
# These two kinds pass where the timer gives the object a setup slack, that is, a bound.
set gaps {}
set bounded 0
set spare_pins 0
set counted {}
set listed {}
set kind ""
foreach line $lines {
  if { [regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count kind] } {
    dict set counted $kind $count
    dict set listed $kind 0
  } elseif { $kind != "" && [regexp {^  (\S+)$} $line -> name] } {
    dict incr listed $kind
    # spare cells have their clock and inputs tied, so no constraint reaches them
    if { [string match spare_* $name] } {
      incr spare_pins
      continue
    }
    if { [string first / $name] >= 0 } {
      set object [get_pins -quiet $name]
    } else {
      set object [get_ports -quiet $name]
    }
    set slack INF
    if { [llength $object] == 1 } {
      set slack [get_property $object slack_max]
    }
    if { [regexp {^(input ports? missing set_input_delay|unconstrained endpoints?)$} $kind]
         && [string is double -strict $slack] && abs($slack) < 1e20 } {
      incr bounded
      utl::info FLW 973 "$name has no clocked check, and set_max_delay bounds it with a setup slack of\
        [format %.1f $slack]"
    } else {
      dict lappend gaps $kind $name
    }
  } elseif { [string trim $line] != "" && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line] } {
    utl::error FLW 974 "check_setup line not understood: $line"
  }
}
dict for {kind count} $counted {
  if { [dict get $listed $kind] != $count } {
    utl::error FLW 975 "check_setup counts $count $kind but lists [dict get $listed $kind]"
  }
}

if { $gaps != {} } {
  set summary {}
  dict for {kind names} $gaps {
    foreach name [lrange $names 0 9] {
      utl::warn FLW 976 "$kind: $name"
    }
    lappend summary "[llength $names] $kind, such as [lindex $names 0]"
  }
  utl::error FLW 977 "check_setup finds gaps in the constraints: [join $summary {; }]"
}
utl::info FLW 978 "constraints read without a message, and check_setup finds no gap;\
  $bounded ports and pins are bounded by set_max_delay alone, and $spare_pins pins of spare cells are set aside"
