export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
export MIN_ROUTING_LAYER = M2

# supply straps on M5
export M5_STRAP_PITCH = 5.4

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# supplies and macros checked on the placed level, after repair has added its cells
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/checks_placed.tcl

# constraints checked where the flow reads them after synthesis, after the floorplan and
# after global placement
export CONSTRAINTS_FILE = $(SDC_FILE)
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/check_constraints.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/check_constraints.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/check_constraints.tcl

# the router's own hold repair arguments, at global route as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/repair_args.tcl
