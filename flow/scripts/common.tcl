proc die_size { } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
}

proc on_track { value offset pitch } {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# slice instances ordered by the bank they drive: slice k's bank_valid is on port bankk_valid
proc slices_by_bank { } {
  set slices [macros_of sdu_slice]
  set ordered {}
  foreach inst $slices {
    # the port buffer, once placement has added it, stands between the slice and the port
    set net [[$inst findITerm bank_valid] getNet]
    set nets [list $net]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set bank ""
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        regexp {^bank([0-9])_valid$} [$bterm getName] -> bank
      }
    }
    if { $bank == "" } {
      utl::error FLW 921 "[$inst getName] drives no bankk_valid port"
    }
    lappend ordered [list $bank $inst]
  }
  return [lmap pair [lsort -integer -index 0 $ordered] { lindex $pair 1 }]
}

proc env_pairs { name } {
  set pairs {}
  foreach {x y} $::env($name) {
    lappend pairs [list $x $y]
  }
  return $pairs
}

# M6 bands left to the top: one a supply period, widened on the M6 track pitch until
# they hold at least a third of the partition's height
proc m6_bands { height } {
  set period $::env(M6_BAND_PERIOD)
  set offset $::env(M6_BAND_OFFSET)
  set band $::env(M6_BAND_WIDTH)
  set count [expr { int(floor(($height - $offset - $band) / $period)) + 1 }]
  set pitch 0.064
  set band [expr { max($band, ceil($height / 3.0 / $count / $pitch - 1e-6) * $pitch) }]
  set bands {}
  for { set i 0 } { $i < $count } { incr i } {
    set start [expr { $offset + $i * $period }]
    lappend bands [list $start [expr { min($start + $band, $height) }]]
  }
  return $bands
}
