source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
if { [info exists ::env(REPORT_SPEF)] } {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(REPORT_DIR)
set corner $::env(CORNER)
file mkdir $out

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc clock_arrival { inst } {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if { $pin != "" } {
      set arrival [get_property $pin arrival_max_rise]
      if { [string is double -strict $arrival] } {
        return $arrival
      }
    }
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# every clocked cell of the top with its place and clock arrival
set registers [open $out/registers_$corner.csv w]
puts $registers "instance,master,clock,x_um,y_um,arrival_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set pin [get_pins [$inst getName]/clk]
    lassign [centre $inst] x y
    puts $registers "[$inst getName],[$master getName],clk,[format %.2f $x],[format %.2f $y],[format %.1f [get_property $pin arrival_max_rise]]"
    continue
  }
  if { ![$master isSequential] } {
    continue
  }
  set arrival [clock_arrival $inst]
  if { $arrival == "" } {
    continue
  }
  set clock_pin [lindex [get_pins [$inst getName]/CLK] 0]
  set clock [get_property [lindex [get_property $clock_pin clocks] 0] name]
  lassign [centre $inst] x y
  puts $registers "[$inst getName],[$master getName],$clock,[format %.2f $x],[format %.2f $y],[format %.1f $arrival]"
}
close $registers

# Each chain of hold buffers is followed through buffers to the pins it joins, and
# classed by the path it sits on.
proc chain_start { iterm } {
  set net [$iterm getNet]
  set count 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $count]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return [list none [$net getName] $count]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $count]
    }
    if { [string match hold* [$inst getName]] } {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_ends { net } {
  set ends {}
  set count 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [is_buffer $inst] } {
        if { [string match hold* [$inst getName]] } {
          incr count
        }
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend ends [list pin [$inst getName]/[[$term getMTerm] getName]]
      }
    }
  }
  return [list $ends $count]
}

proc owner_arrival { kind name } {
  if { $kind != "pin" } {
    return ""
  }
  set inst [$::block findInst [file dirname $name]]
  if { [$inst getMaster] != "" && [[$inst getMaster] getType] == "BLOCK" } {
    return [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
  set arrival [clock_arrival $inst]
  if { $arrival == "" } {
    return ""
  }
  return [format %.1f $arrival]
}

# a chain is taken once, from its first hold buffer
set chains [open $out/hold_chains_$corner.csv w]
puts $chains "start_kind,start,end_kind,end,hold_buffers,start_arrival_ps,end_arrival_ps,end_x_um,end_y_um"
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set driver_net [[$inst findITerm A] getNet]
  set first 1
  foreach term [$driver_net getITerms] {
    if { [$term isOutputSignal] && [string match hold* [[$term getInst] getName]] } {
      set first 0
    }
  }
  if { !$first } {
    continue
  }
  lassign [chain_start [$inst findITerm A]] start_kind start before
  lassign [chain_ends [[$inst findITerm Y] getNet]] ends after
  set start_arrival [owner_arrival $start_kind $start]
  foreach end $ends {
    lassign $end end_kind end_name
    set x ""
    set y ""
    if { $end_kind == "pin" } {
      lassign [centre [$block findInst [file dirname $end_name]]] x y
      set x [format %.2f $x]
      set y [format %.2f $y]
    }
    puts $chains "$start_kind,$start,$end_kind,$end_name,[expr { $before + $after + 1 }],$start_arrival,[owner_arrival $end_kind $end_name],$x,$y"
  }
}
close $chains

report_clock_skew -setup -clocks clk > $out/skew_$corner.rpt
report_power > $out/power_$corner.rpt
utl::info FLW 970 "clock report written to $out"
