foreach lef $::env(FLAT_LEFS) { read_lef $lef }
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
read_def $::env(FLAT_TOP_DEF)

# the layout's own wire model, so the estimate matches the top's placement runs
source $::env(FLAT_ROOT)/flow/scripts/layer_rc.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
