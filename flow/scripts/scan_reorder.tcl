set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Once the tree is built, each chain is stitched again group by group, a group being the
# leaf nets under one buffer, so that a link joins flops that share the tree down to that
# buffer. A link between far branches is derated on both from their common buffer, which
# cost a hold buffer on about half of the top's links in shift mode.
proc snake_key { x y strip } {
  set row [expr { int($y / $strip) }]
  return [list $row [expr { $row % 2 ? -$x : $x }]]
}

proc link_length { flops } {
  set length 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if { $previous != "" } {
      lassign $previous previous_x previous_y
      set length [expr { $length + abs($x - $previous_x) + abs($y - $previous_y) }]
    }
    set previous [list $x $y]
  }
  return $length
}

proc chain_flops { block in_port } {
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set seen {}
  while { 1 } {
    set next ""
    set nets [list $net]
    while { [llength $nets] > 0 && $next == "" } {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
          set next $inst
        } elseif { [regexp {^(BUF|HB)} $master] } {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if { $next == "" || [dict exists $seen [$next getName]] } {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# the net one level above a leaf net, or the leaf net itself
proc clock_group { block leaf } {
  set net [$block findNet $leaf]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return $leaf
  }
  set inst [$driver getInst]
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return $leaf
  }
  return [[[$inst findITerm A] getNet] getName]
}

# buffers left driving nothing once their scan input has moved
proc remove_dangling { block net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set strip [expr { 2.16 * 8 }]
set chains [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : {scan_in scan_out *} }]
foreach {in_port out_port clock} $chains {
  set flops [chain_flops $block $in_port]
  set out_gate [$block findInst [string map {[ _ ] ""} $out_port]_gate]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  if { [[$out_gate findITerm B] getNet] != $last_net } {
    utl::error FLW 981 "chain $in_port to $out_port: traced [llength $flops] flops, which do not end at the output gate"
  }

  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    dict lappend groups [clock_group $block $leaf] {*}$members
  }
  set keyed {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    lappend keyed [list {*}[snake_key [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }] $strip] $members]
  }

  # within a group, each next flop is the nearest one left
  set here_x [[[$block findBTerm $in_port] getBBox] xMin]
  set here_y [[[$block findBTerm $in_port] getBBox] yMin]
  set chain {}
  foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    set left {}
    foreach flop [lindex $item 2] {
      lappend left [list {*}[$flop getLocation] $flop]
    }
    while { [llength $left] > 0 } {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set distance [expr { abs([lindex $entry 0] - $here_x) + abs([lindex $entry 1] - $here_y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] here_x here_y flop
      lappend chain $flop
      set left [lreplace $left $best $best]
    }
  }

  # a chain must not end on a synchronizer's first stage
  set tail [lindex $chain end]
  if { [string match *stage1* [$tail getName]] } {
    set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
  }

  set previous [[$block findBTerm $in_port] getNet]
  set input_buffer [$block findInst [string map {[ _ ] ""} $in_port]_input_buffer]
  if { $input_buffer != "NULL" } {
    set previous [[$input_buffer findITerm Y] getNet]
  }
  set old_nets {}
  foreach flop $chain {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set gate_input [$out_gate findITerm B]
  lappend old_nets [[$gate_input getNet] getName]
  $gate_input disconnect

  set joined 0
  set previous_leaf ""
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if { $leaf == $previous_leaf } {
      incr joined
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }
  $gate_input connect $previous
  foreach name $old_nets {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      remove_dangling $block $net
    }
  }
  utl::info FLW 980 "$in_port to $out_port: [llength $chain] flops on [dict size $leaves] leaf nets in [dict size $groups] groups, $joined of [expr { [llength $chain] - 1 }] links within a leaf, [format %.0f [expr { double([link_length $chain]) / $dbu }]] um between flops (was [format %.0f [expr { double([link_length $flops]) / $dbu }]] um)"
}
