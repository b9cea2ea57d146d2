set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# hooks are sourced inside a proc, so the procs below take what they need as arguments

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc net_name { port } {
  return [string map {[ _ ] ""} $port]
}

# Ports under case analysis get no port buffer in placement, and scan_in had no load until
# now, so each scan input is given one here.
proc buffer_input { block buffer_master port } {
  set bterm [$block findBTerm $port]
  set name [net_name $port]
  set outside [$bterm getNet]
  if { $outside == "NULL" } {
    set outside [odb::dbNet_create $block ${name}_port]
    $bterm connect $outside
  }
  set inside [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$outside getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_input_buffer]
  [$buffer findITerm A] connect $outside
  [$buffer findITerm Y] connect $inside
  set box [$bterm getBBox]
  place_at $buffer [$box xMax] [$box yMin]
  return $inside
}

# the clock port that a flop's clock comes from, through buffers, inverters and clock gates
proc clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Each chain is a scan input, a scan output and the clock port of its flops (* for any).
# A chain runs in strips of eight rows, west to east and back, from its input's side.
set chains [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : {scan_in scan_out *} }]
set chain_inputs {}
foreach {in_port out_port clock} $chains {
  dict set chain_inputs $in_port [buffer_input $block $buffer_master $in_port]
}
set scan_enable [buffer_input $block $buffer_master scan_en]
buffer_input $block $buffer_master scan_mode

set flops_by_clock {}
# spare flops are left out by name: their pins stay tied
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    dict lappend flops_by_clock [clock_port $inst] $inst
  }
}
set claimed {}

set strip [expr { round(2.16 * $dbu) }]
set link 0
foreach {in_port out_port clock} $chains {
  set keyed {}
  dict for {port flops} $flops_by_clock {
    if { $clock == "*" || $port == $clock } {
      lappend claimed $port
      foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr { $y / $strip }]
        lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
      }
    }
  }
  set chain [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  if { [llength $chain] == 0 } {
    utl::error FLW 916 "no scan flops are clocked from $clock for $in_port"
  }

  # a chain must not end on a synchronizer's first stage
  set tail [lindex $chain end]
  if { [string match *stage1* [$tail getName]] } {
    set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
  }

  set previous [dict get $chain_inputs $in_port]
  set previous_place [[$block findBTerm $in_port] getBBox]
  set previous_x [$previous_place xMin]
  set previous_y [$previous_place yMin]
  set length 0
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    lassign [$flop getLocation] x y
    set length [expr { $length + abs($x - $previous_x) + abs($y - $previous_y) }]
    set previous_x $x
    set previous_y $y
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block scan_link_[incr link]]
      $qn connect $previous
    }
  }

  # Synthesis can tie several constant outputs to one net. Every port but the one that
  # the net is named after gets a net of its own, so that no port name is left on a net
  # that another port drives, and a tie cell that then drives nothing is removed.
  set out_bterm [$block findBTerm $out_port]
  set shared [$out_bterm getNet]
  if { [llength [$shared getBTerms]] > 1 } {
    foreach other [$shared getBTerms] {
      if { [$other getName] != [$shared getName] } {
        $other disconnect
        $other connect [odb::dbNet_create $block [net_name [$other getName]]_out]
      }
    }
    set ties [lmap iterm [$shared getITerms] { $iterm getInst }]
    if { [llength [$shared getBTerms]] == 0 && [llength [lsearch -all -inline -not -glob [lmap inst $ties { [$inst getMaster] getName }] TIE*]] == 0 } {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $shared
    }
  }
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  # the output is the last flop gated by scan_en, so that it stays low in functional mode
  set name [net_name $out_port]
  set gated [odb::dbNet_create $block ${name}_gated]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] ${name}_gate]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  place_at $gate $previous_x $previous_y
  set buffer [odb::dbInst_create $block $buffer_master ${name}_output_buffer]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  set box [$out_bterm getBBox]
  place_at $buffer [$box xMax] [$box yMin]

  utl::info FLW 915 "$in_port to $out_port: [llength $chain] scan flops clocked from $clock, [format %.0f [expr { double($length) / $dbu }]] um between placed flops"
}

# every scan flop belongs to a chain
dict for {port flops} $flops_by_clock {
  if { [lsearch -exact $claimed $port] < 0 } {
    utl::error FLW 917 "[llength $flops] scan flops clocked from '$port' are in no chain"
  }
}
