source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_SOURCE)/6_final.odb $::env(SPARE_SOURCE)/6_final.sdc
# functional mode: the flow's constraints leave the scan controls free
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# parasitics of the routed layout at the slow corner
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/spare_slack_slow.spef
write_spef $spef
read_spef $spef

# worst setup slack through each logic cell, with its place and size
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $::env(SPARE_SLACK_FILE) w]
puts $stream "instance\tcell\tx_um\ty_um\twidth_um\theight_um\tslack_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if { $slack == "INF" || $slack == "" } {
      continue
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f" [$inst getName] [$master getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box getDX]) / $dbu }] [expr { double([$box getDY]) / $dbu }] $worst]
}
close $stream
