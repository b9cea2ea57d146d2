# post-route ECO, between the router's fill step and the finish
# The stage reads 5_3_fillcell.odb, which is kept as the database before the ECO, and its
# result replaces 5_route.odb, which the finish reads, so that the final report, GDS and views
# follow it. $(1) is the level's flow call, $(2) its results folder.
ECO_SCRIPT := $(LAYOUT)/scripts/eco.tcl

define eco_stage
	$(1) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	cp $(2)/5_4_eco.odb $(2)/5_route.odb
endef

# A trial of the stage on a copy of one routed level, taken from the build folder ECO_FROM
# (this checkout's by default) into build/layout/eco, then the finish and GDS there:
#   make eco-try LEVEL=sdu_tracker ECO_FROM=/path/to/build/layout
LEVEL ?= sdu_tracker
ECO_FROM ?= $(LAYOUT_BUILD)
eco_config_sdu_slice := slice/config.mk
eco_config_sdu_tracker := tracker/route.mk
eco_config_sdu_top := top/config.mk
eco_variant_sdu_slice := base
eco_variant_sdu_tracker := routed
eco_variant_sdu_top := base

ECO_WORK := $(LAYOUT_BUILD)/eco/$(LEVEL)
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(LEVEL)/$(eco_variant_$(LEVEL))
ECO_SOURCE := $(ECO_FROM)/$(LEVEL)/results/asap7/$(LEVEL)/$(eco_variant_$(LEVEL))

# the top reads the partitions' views and GDS from the same build folder
eco_flow = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/$(eco_config_$(LEVEL)) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(eco_variant_$(LEVEL)) \
	NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(DONT_USE)' CORNERS='slow fast' \
	VIEWS=$(ECO_FROM)/views PARTITIONS=$(ECO_FROM)

.PHONY: eco-try
eco-try:
	test -n "$(eco_config_$(LEVEL))"
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(ECO_SOURCE)/,5_3_fillcell.odb 5_route.sdc) $(ECO_RESULTS)/
	$(call eco_stage,$(eco_flow),$(ECO_RESULTS))
	$(eco_flow) do-finish
	$(eco_flow) do-gds
