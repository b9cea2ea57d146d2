# Each plain flop becomes its scan twin of the same drive, with SE on scan_en. Until the
# chains are stitched after global placement, SI takes the flop's own QN, a path that
# shift mode alone enables and that needs no buffering.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
# spare flops are left out by name: their pins stay tied
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor] } {
    lappend flops [list $inst $drive $flavor]
  }
}

# the twin has two more pins, so the flop is made anew under its own name
foreach flop $flops {
  lassign $flop inst drive flavor
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $twin == "NULL" } {
    utl::error FLW 911 "no scan twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
}
set swapped [llength $flops]

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
utl::info FLW 913 "$swapped flops swapped to scan flops, $plain plain flops left"
