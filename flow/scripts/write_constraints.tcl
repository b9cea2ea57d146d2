source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# One mode's constraints on the routed layout, written out with each port delay counted
# from the register at the mean clock arrival, so that another tool reads the budgets
# without the helper that finds that register.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(CONSTRAINTS_OUT)
