# Each of the top's clock gates drives a gated tree across the west strip. With the wrapper's
# ICGx1 those trees came out of routing 5 to 13 ps later against the ungated registers than
# the tree builder had them, and that set the top's skew. The gates are sized up before the
# tree is built.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
set count 0
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $master
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 986 "no clock gate found to size"
}
utl::info FLW 985 "$count clock gates sized to $::env(CLOCK_GATE_MASTER)"
