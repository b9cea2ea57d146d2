LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT := $(LAYOUT_ROOT)/flow
LAYOUT_BUILD := $(LAYOUT_ROOT)/build/layout
VIEWS := $(LAYOUT_BUILD)/views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(LAYOUT_ROOT)/tools/layout.mk

# A stage is redone when the content of an input changes, not its date, so that a new checkout
# beside a kept build folder redoes nothing. Each input is stood in for by its checksum, which
# is written again only when it differs.
STAMPS := $(LAYOUT_BUILD)/stamps
content = $(patsubst $(LAYOUT_ROOT)/%,$(STAMPS)/%.sum,$(abspath $(1)))

$(STAMPS)/%.sum: $(LAYOUT_ROOT)/% FORCE
	@mkdir -p $(@D)
	@sha1sum < $< | cmp -s - $@ 2>/dev/null || sha1sum < $< > $@

.PHONY: FORCE
FORCE:

.SECONDEXPANSION:

# inputs of each level: netlist and functional constraints
sdu_slice_NETLIST ?= $(LAYOUT_ROOT)/build/synth/sdu_slice/synth.v
sdu_tracker_NETLIST ?= $(LAYOUT_ROOT)/build/synth/sdu_tracker/synth.v
sdu_top_NETLIST ?= $(LAYOUT_ROOT)/build/synth/sdu_top/synth.v
sdu_slice_SDC ?= $(LAYOUT_ROOT)/constraints/sdu_slice_func.sdc
sdu_tracker_SDC ?= $(LAYOUT_ROOT)/constraints/sdu_tracker_func.sdc
sdu_top_SDC ?= $(LAYOUT_ROOT)/constraints/sdu_top_func.sdc
config_sdu_slice := slice
config_sdu_tracker := tracker
config_sdu_top := top

# Runs are pinned to a fixed set of cores, at most two runs side by side.
LAYOUT_THREADS ?= 4
LAYOUT_CPUS ?= 0-3

# The platform sets its own list of cells not to use, so ours goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

orfs = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/$(config_$(1))/config.mk WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC) \
	DONT_USE_CELLS='$(DONT_USE)'
results = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base

# database to DEF and netlist, since other tools cannot read the router's database
define export_stage
	STAGE_ODB=$(call results,$(1))/$(2).odb STAGE_DEF=$(LAYOUT_BUILD)/$(1)/$(3).def \
		STAGE_NETLIST=$(LAYOUT_BUILD)/$(1)/$(3).v \
		$(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl
endef

FLOORPLAN_SCRIPTS := $(addprefix $(LAYOUT)/scripts/,common.tcl pin_plan.tcl scan_swap.tcl top_bands.tcl check_constraints.tcl)

# floorplan: outline, pins, macros, keep-outs, taps, grid and scan flops
$(LAYOUT_BUILD)/%/floorplan.def: $$(call content,$$($$*_NETLIST)) $$(call content,$$($$*_SDC)) $$(call content,$(LAYOUT)/outline.mk) $$(call content,$(LAYOUT)/common.mk) \
		$$(call content,$(LAYOUT)/$$(config_$$*)/config.mk $(FLOORPLAN_SCRIPTS) $(LAYOUT)/scripts/pins_$$(config_$$*).tcl)
	$(call orfs,$*) synth
	$(call orfs,$*) do-floorplan
	$(call export_stage,$*,2_floorplan,floorplan)

PLACED_CHECKS := $(addprefix $(LAYOUT)/scripts/,checks_placed.tcl check_supplies.tcl check_macros.tcl)

# global and detailed placement with the supply and macro checks, then timing and congestion
# in the level's own setting
$(LAYOUT_BUILD)/%/placed.def: $(LAYOUT_BUILD)/%/floorplan.def $(call content,$(PLACED_CHECKS))
	$(call orfs,$*) do-place
	$(call export_stage,$*,3_place,placed)
	$(call orfs,$*) run RUN_SCRIPT=$(LAYOUT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# timing and congestion of the placed level again, after a change to the report alone
report-%:
	$(call orfs,sdu_$*) run RUN_SCRIPT=$(LAYOUT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

$(LAYOUT_BUILD)/sdu_top/floorplan.def: $(VIEWS)/sdu_slice.done $(VIEWS)/sdu_tracker.done \
	$(call content,$(LAYOUT)/scripts/partitions_top.tcl) $(call content,$(LAYOUT)/scripts/macro_plan_top.tcl) $(call content,$(LAYOUT)/scripts/pdn_top.tcl)

$(LAYOUT_BUILD)/sdu_slice/floorplan.def: $(call content,$(LAYOUT)/scripts/macros_slice.tcl) $(call content,$(LAYOUT)/scripts/macro_plan_slice.tcl) \
	$(call content,$(LAYOUT)/scripts/pdn_partition.tcl)
$(LAYOUT_BUILD)/sdu_tracker/floorplan.def: $(call content,$(LAYOUT)/scripts/pdn_partition.tcl)

.PHONY: outline floorplan-slice floorplan-tracker floorplan-top place-slice place-tracker place-top
.PHONY: images

outline:
	python3 $(LAYOUT)/floorplan.py --slice $(sdu_slice_NETLIST) --tracker $(sdu_tracker_NETLIST) \
		--top $(sdu_top_NETLIST)

floorplan-slice: $(LAYOUT_BUILD)/sdu_slice/floorplan.def
floorplan-tracker: $(LAYOUT_BUILD)/sdu_tracker/floorplan.def
floorplan-top: $(LAYOUT_BUILD)/sdu_top/floorplan.def
place-slice: $(LAYOUT_BUILD)/sdu_slice/placed.def
place-tracker: $(LAYOUT_BUILD)/sdu_tracker/placed.def
place-top: $(LAYOUT_BUILD)/sdu_top/placed.def

# pictures of the placed levels for the documents
IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(call results,sdu_slice)/sdu_slice.lef $(call results,sdu_tracker)/sdu_tracker.lef
images:
	for level in sdu_slice sdu_tracker sdu_top; do \
		QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(LAYOUT_BUILD)/$$level/placed.def \
		IMAGE_WIDTH=1000 IMAGE_FILE=$(LAYOUT_ROOT)/doc/images/$${level}_placed.png \
		openroad -no_init -exit $(LAYOUT)/scripts/image.tcl || exit 1; \
	done

# The slice's own clock tree, routing and GDS, from its placed database. Repair after the
# tree runs at both corners, on the functional constraints with the scan controls left free,
# so that shift paths get hold repair too.
SLICE_RESULTS := $(call results,sdu_slice)
routed_def_sdu_slice = $(LAYOUT_BUILD)/sdu_slice/routed.def
SLICE_FLOW_SDC := $(LAYOUT_BUILD)/sdu_slice/flow.sdc
CTS_SCRIPTS := $(addprefix $(LAYOUT)/scripts/,sram_clocks_off.tcl post_cts.tcl repair_args.tcl)
route_slice = $(call orfs,sdu_slice) CORNERS='slow fast' LEVEL_SDC=$(SLICE_FLOW_SDC)

$(LAYOUT_BUILD)/sdu_slice/placed.def: $(call content,$(LAYOUT)/scripts/scan_stitch.tcl)

$(SLICE_FLOW_SDC): $(call content,$(sdu_slice_SDC))
	sed -e '/scan controls low/d' -e '/set_case_analysis .*scan_/d' $(sdu_slice_SDC) > $@

$(LAYOUT_BUILD)/sdu_slice/cts.def: $(LAYOUT_BUILD)/sdu_slice/placed.def $(SLICE_FLOW_SDC) $(call content,$(CTS_SCRIPTS))
	$(route_slice) do-cts
	$(call export_stage,sdu_slice,4_cts,cts)

# global route with its repair; judge congestion and timing here before routing in detail
$(LAYOUT_BUILD)/sdu_slice/grt.done: $(LAYOUT_BUILD)/sdu_slice/cts.def
	$(route_slice) do-grt
	touch $@

# routing, then the post-route ECO on the extracted layout before the finish
ECO_DEPENDS := $(call content,$(LAYOUT)/scripts/eco.tcl $(LAYOUT)/eco.mk)

$(LAYOUT_BUILD)/sdu_slice/routed.def: $(LAYOUT_BUILD)/sdu_slice/grt.done $(ECO_DEPENDS)
	$(route_slice) do-route
	$(call eco_stage,$(route_slice),$(SLICE_RESULTS))
	$(route_slice) do-finish
	$(route_slice) do-gds
	$(call export_stage,sdu_slice,6_final,routed)

.PHONY: cts-slice grt-slice route-slice image-slice-routed
cts-slice: $(LAYOUT_BUILD)/sdu_slice/cts.def
grt-slice: $(LAYOUT_BUILD)/sdu_slice/grt.done
route-slice: $(LAYOUT_BUILD)/sdu_slice/routed.def

image-slice-routed: $(LAYOUT_BUILD)/sdu_slice/routed.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
		IMAGE_DEF=$< IMAGE_WIDTH=1000 IMAGE_FILE=$(LAYOUT_ROOT)/doc/images/sdu_slice_routed.png \
		openroad -no_init -exit $(LAYOUT)/scripts/image.tcl

# The tracker's scan chain, clock tree, routing and GDS, laid out again from its netlist in
# a variant of its own, so that the placed tracker that the top reads stays as it is.
TRACKER_ROUTE := $(LAYOUT_BUILD)/sdu_tracker/routed
TRACKER_ROUTE_RESULTS := $(LAYOUT_BUILD)/sdu_tracker/results/asap7/sdu_tracker/routed
routed_def_sdu_tracker = $(TRACKER_ROUTE)/routed.def
TRACKER_FLOW_SDC := $(TRACKER_ROUTE)/flow.sdc
TRACKER_ROUTE_SCRIPTS := $(addprefix $(LAYOUT)/scripts/,scan_stitch.tcl post_cts_tracker.tcl repair_args.tcl)
orfs_tracker = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/tracker/route.mk WORK_HOME=$(LAYOUT_BUILD)/sdu_tracker FLOW_VARIANT=routed \
	NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST_FILES=$(sdu_tracker_NETLIST) SDC_FILE=$(sdu_tracker_SDC) \
	DONT_USE_CELLS='$(DONT_USE)'
route_tracker = $(orfs_tracker) CORNERS='slow fast' LEVEL_SDC=$(TRACKER_FLOW_SDC)
export_tracker = STAGE_ODB=$(TRACKER_ROUTE_RESULTS)/$(1).odb STAGE_DEF=$(TRACKER_ROUTE)/$(2).def \
	STAGE_NETLIST=$(TRACKER_ROUTE)/$(2).v $(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl

$(TRACKER_FLOW_SDC): $(call content,$(sdu_tracker_SDC))
	mkdir -p $(@D)
	sed -e '/scan controls low/d' -e '/set_case_analysis .*scan_/d' $(sdu_tracker_SDC) > $@

$(TRACKER_ROUTE)/placed.def: $(call content,$(sdu_tracker_NETLIST)) $(call content,$(sdu_tracker_SDC)) $(call content,$(LAYOUT)/outline.mk) $(call content,$(LAYOUT)/common.mk) \
		$(call content,$(LAYOUT)/tracker/config.mk) $(call content,$(LAYOUT)/tracker/route.mk) $(call content,$(FLOORPLAN_SCRIPTS)) $(call content,$(PLACED_CHECKS)) \
		$(call content,$(LAYOUT)/scripts/pins_tracker.tcl) $(call content,$(LAYOUT)/scripts/pdn_partition.tcl) $(call content,$(LAYOUT)/scripts/scan_stitch.tcl)
	mkdir -p $(@D)
	$(orfs_tracker) synth
	$(orfs_tracker) do-floorplan
	$(orfs_tracker) do-place
	$(call export_tracker,3_place,placed)
	$(orfs_tracker) run RUN_SCRIPT=$(LAYOUT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

$(TRACKER_ROUTE)/cts.def: $(TRACKER_ROUTE)/placed.def $(TRACKER_FLOW_SDC) $(call content,$(TRACKER_ROUTE_SCRIPTS)) $(call content,$(LAYOUT)/tracker/route.mk)
	$(route_tracker) do-cts
	$(call export_tracker,4_cts,cts)

# global route with its repair; judge congestion and timing here before routing in detail
$(TRACKER_ROUTE)/grt.done: $(TRACKER_ROUTE)/cts.def
	$(route_tracker) do-grt
	touch $@

$(TRACKER_ROUTE)/routed.def: $(TRACKER_ROUTE)/grt.done $(ECO_DEPENDS)
	$(route_tracker) do-route
	$(call eco_stage,$(route_tracker),$(TRACKER_ROUTE_RESULTS))
	$(route_tracker) do-finish
	$(route_tracker) do-gds
	$(call export_tracker,6_final,routed)

.PHONY: place-tracker-scan cts-tracker grt-tracker route-tracker image-tracker-routed
place-tracker-scan: $(TRACKER_ROUTE)/placed.def
cts-tracker: $(TRACKER_ROUTE)/cts.def
grt-tracker: $(TRACKER_ROUTE)/grt.done
route-tracker: $(TRACKER_ROUTE)/routed.def

image-tracker-routed: $(TRACKER_ROUTE)/routed.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="" IMAGE_DEF=$< IMAGE_WIDTH=1000 \
		IMAGE_FILE=$(LAYOUT_ROOT)/doc/images/sdu_tracker_routed.png \
		openroad -no_init -exit $(LAYOUT)/scripts/image.tcl

# Views of each routed partition for the top: the abstract and one timing view a corner, each
# corner in a session of its own, from its constraints without the driving cells, which the
# views would otherwise count into every arc.
VIEW_CORNERS := ss:WC tt:TC ff:BC
view_results_sdu_slice = $(SLICE_RESULTS)
view_results_sdu_tracker = $(TRACKER_ROUTE_RESULTS)
view_flow_sdu_slice = $(call orfs,sdu_slice)
view_flow_sdu_tracker = $(orfs_tracker)

$(VIEWS)/%.done: $$(routed_def_$$*) $$(call content,$(LAYOUT)/scripts/abstract.tcl)
	mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $(view_results_$*)/6_final.sdc > $(view_results_$*)/6_final_views.sdc
	for pair in $(VIEW_CORNERS); do \
	  $(view_flow_$*) run RUN_SCRIPT=$(LAYOUT)/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$${pair%:*} \
	    VIEW_CORNER=$${pair%:*} CORNER=$${pair#*:} VIEW_DIR=$(VIEWS) || exit 1; \
	done
	touch $@

.PHONY: views
views: $(VIEWS)/sdu_slice.done $(VIEWS)/sdu_tracker.done

# The top's clock tree, routing and GDS, from its placed database on the routed partitions'
# views. The tree builder reads each partition's clock insertion from its timing view.
TOP_RESULTS := $(call results,sdu_top)
TOP_FLOW_SDC := $(LAYOUT_BUILD)/sdu_top/flow.sdc
route_top = $(call orfs,sdu_top) CORNERS='slow fast' LEVEL_SDC=$(TOP_FLOW_SDC)

$(LAYOUT_BUILD)/sdu_top/placed.def: $(call content,$(LAYOUT)/scripts/scan_stitch.tcl)

$(TOP_FLOW_SDC): $(call content,$(sdu_top_SDC) $(LAYOUT)/top/scan_flow.sdc)
	mkdir -p $(@D)
	sed -e '/scan controls low/d' -e '/set_case_analysis .*scan_/d' -e '/chain inputs reach only/d' $(sdu_top_SDC) > $@
	cat $(LAYOUT)/top/scan_flow.sdc >> $@

$(LAYOUT_BUILD)/sdu_top/cts.def: $(LAYOUT_BUILD)/sdu_top/placed.def $(TOP_FLOW_SDC) $(call content,$(LAYOUT)/scripts/post_cts_top.tcl $(LAYOUT)/scripts/scan_reorder.tcl $(LAYOUT)/scripts/repair_args.tcl)
	$(route_top) do-cts
	$(call export_stage,sdu_top,4_cts,cts)

# global route with its repair; judge congestion and timing here before routing in detail
$(LAYOUT_BUILD)/sdu_top/grt.done: $(LAYOUT_BUILD)/sdu_top/cts.def
	$(route_top) do-grt
	touch $@

$(LAYOUT_BUILD)/sdu_top/routed.def: $(LAYOUT_BUILD)/sdu_top/grt.done $(ECO_DEPENDS)
	$(route_top) do-route
	$(call eco_stage,$(route_top),$(TOP_RESULTS))
	$(route_top) do-finish
	$(route_top) do-gds
	$(call export_stage,sdu_top,6_final,routed)

.PHONY: cts-top grt-top route-top image-top-routed
cts-top: $(LAYOUT_BUILD)/sdu_top/cts.def
grt-top: $(LAYOUT_BUILD)/sdu_top/grt.done
route-top: $(LAYOUT_BUILD)/sdu_top/routed.def

image-top-routed: $(LAYOUT_BUILD)/sdu_top/routed.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(VIEWS)/sdu_slice.lef \
		$(VIEWS)/sdu_tracker.lef" IMAGE_DEF=$< IMAGE_WIDTH=1000 IMAGE_FILE=$(LAYOUT_ROOT)/doc/images/sdu_top_routed.png \
		openroad -no_init -exit $(LAYOUT)/scripts/image.tcl

# the top's own views, for the chip above it
view_results_sdu_top = $(TOP_RESULTS)
view_flow_sdu_top = $(call orfs,sdu_top)
routed_def_sdu_top = $(LAYOUT_BUILD)/sdu_top/routed.def

.PHONY: views-top
views-top: $(VIEWS)/sdu_top.done

# Hand-off views of every level in build/handoff: GDS, abstract, timing views at SS, TT and
# FF, netlist, parasitics from the layout's extraction, and the constraints of both modes.
HANDOFF := $(LAYOUT_ROOT)/build/handoff
handoff_results_sdu_slice = $(SLICE_RESULTS)
handoff_results_sdu_tracker = $(TRACKER_ROUTE_RESULTS)
handoff_results_sdu_top = $(TOP_RESULTS)

$(HANDOFF)/%.done: $(VIEWS)/%.done
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	cp $(handoff_results_$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(handoff_results_$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp $(handoff_results_$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	cp $(VIEWS)/$*.lef $(VIEWS)/$*_ss.lib $(VIEWS)/$*_tt.lib $(VIEWS)/$*_ff.lib $(HANDOFF)/$*/
	cp $(LAYOUT_ROOT)/constraints/$*_func.sdc $(LAYOUT_ROOT)/constraints/$*_shift.sdc $(HANDOFF)/$*/
	touch $@

.PHONY: handoff
handoff: $(HANDOFF)/sdu_slice.done $(HANDOFF)/sdu_tracker.done $(HANDOFF)/sdu_top.done

# clock arrivals of the top's registers and its hold buffers by path class, on a stage's
# database, for the run records
CLOCK_REPORT_STAGE ?= 6_final
CLOCK_REPORT_DIR ?= $(LAYOUT_BUILD)/sdu_top/clock_report/$(CLOCK_REPORT_STAGE)
clock-report-top:
	sed '/set_driving_cell/d' $(TOP_RESULTS)/$(CLOCK_REPORT_STAGE).sdc > $(TOP_RESULTS)/$(CLOCK_REPORT_STAGE)_report.sdc
	for corner in WC BC; do \
	  $(call orfs,sdu_top) run RUN_SCRIPT=$(LAYOUT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNER=$$corner REPORT_ODB=$(CLOCK_REPORT_STAGE).odb REPORT_SDC=$(CLOCK_REPORT_STAGE)_report.sdc \
	    $(if $(filter 6_final,$(CLOCK_REPORT_STAGE)),REPORT_SPEF=$(TOP_RESULTS)/6_final.spef) REPORT_DIR=$(CLOCK_REPORT_DIR) || exit 1; \
	done
