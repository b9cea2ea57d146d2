# Every repair of the flow takes the router's own hold repair arguments, at global route as
# after the tree.
if { [info exists ::env(HOLD_REPAIR_ARGS)] && [info commands flow_repair_timing_helper] == "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    flow_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
