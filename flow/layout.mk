LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT := $(LAYOUT_ROOT)/flow
LAYOUT_BUILD := $(LAYOUT_ROOT)/build/layout$(GRADE)
VIEWS := $(LAYOUT_BUILD)/views
# the views of each level with its spares (release 2.1, flow/spare_layout.mk)
SPARE_VIEWS := $(LAYOUT_BUILD)/views_spares
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(LAYOUT_ROOT)/tools/layout.mk

.SECONDEXPANSION:

# inputs of each level: netlist and functional constraints
sdu_slice_NETLIST ?= $(LAYOUT_ROOT)/build/synth$(GRADE)/sdu_slice/synth.v
sdu_tracker_NETLIST ?= $(LAYOUT_ROOT)/build/synth$(GRADE)/sdu_tracker/synth.v
sdu_top_NETLIST ?= $(LAYOUT_ROOT)/build/synth$(GRADE)/sdu_top/synth.v
sdu_slice_SDC ?= $(LAYOUT_ROOT)/constraints/sdu_slice$(GRADE)_func.sdc
sdu_tracker_SDC ?= $(LAYOUT_ROOT)/constraints/sdu_tracker$(GRADE)_func.sdc
sdu_top_SDC ?= $(LAYOUT_ROOT)/constraints/sdu_top$(GRADE)_func.sdc
config_sdu_slice := slice
config_sdu_tracker := tracker
config_sdu_top := top
config_files = $(LAYOUT)/$(config_$(1))/config.mk $(LAYOUT)/outline.mk $(LAYOUT)/common.mk

# Runs are pinned to a fixed set of cores, at most two runs side by side.
LAYOUT_THREADS ?= 4
LAYOUT_CPUS ?= 0-3

# The platform sets its own list of cells not to use, so ours goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

orfs = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/$(config_$(1))/config.mk WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC) \
	DONT_USE_CELLS='$(DONT_USE)' $(if $(filter sdu_top,$(1)),VIEWS=$(VIEWS) PARTITIONS=$(LAYOUT_BUILD))
results = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base

# database to DEF and netlist, since other tools cannot read the router's database
define export_stage
	STAGE_ODB=$(call results,$(1))/$(2).odb STAGE_DEF=$(LAYOUT_BUILD)/$(1)/$(3).def \
		STAGE_NETLIST=$(LAYOUT_BUILD)/$(1)/$(3).v \
		$(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl
endef

# A stage that runs the flow also depends on the OpenROAD executable, which the flow takes
# from the environment. The cores that it is pinned to are left out of its commands, since
# they do not change a result.
stage = $(call commands,$(1)$(addprefix .,$(2)),$(subst taskset -c $(LAYOUT_CPUS) ,,$(call $(1),$(2))) OPENROAD_EXE=$(OPENROAD_EXE))

# Scripts that each stage reads, directly or through another script. A stage is redone with
# the one before it, so a script is listed at the first stage of a level that reads it.
floorplan_scripts := layer_rc.tcl export_stage.tcl pin_plan.tcl common.tcl scan_swap.tcl check_constraints.tcl
floorplan_scripts_sdu_slice := $(floorplan_scripts) pins_slice.tcl macros_slice.tcl macro_plan_slice.tcl \
	pdn_partition.tcl top_bands.tcl
floorplan_scripts_sdu_tracker := $(floorplan_scripts) pins_tracker.tcl pdn_partition.tcl top_bands.tcl
floorplan_scripts_sdu_top := $(floorplan_scripts) pins_top.tcl partitions_top.tcl macro_plan_top.tcl pdn_top.tcl
place_scripts := checks_placed.tcl check_supplies.tcl
place_scripts_sdu_slice := $(place_scripts) check_macros.tcl scan_stitch.tcl
place_scripts_sdu_tracker := $(place_scripts)
place_scripts_sdu_top := $(place_scripts) check_macros.tcl scan_stitch.tcl
scripts = $(addprefix $(LAYOUT)/scripts/,$(1))

# Floorplan: outline, pins, macros, keep-outs, taps, grid and scan flops. The flow's own
# synthesis step, which reads the netlist, goes by dates and is cleared first.
define floorplan
$(call orfs,$(1)) clean_synth
$(call orfs,$(1)) synth
$(call orfs,$(1)) do-floorplan
$(call export_stage,$(1),2_floorplan,floorplan)
endef

$(LAYOUT_BUILD)/%/floorplan.def: $$(call stage,floorplan,$$*) $$(call content,$$($$*_NETLIST) $$($$*_SDC) \
		$$(call config_files,$$*) $$(call scripts,$$(floorplan_scripts_$$*)))
	$(call floorplan,$*)

# global and detailed placement with the supply and macro checks
define place
$(call orfs,$(1)) do-place
$(call export_stage,$(1),3_place,placed)
endef

$(LAYOUT_BUILD)/%/placed.def: $(LAYOUT_BUILD)/%/floorplan.def $$(call stage,place,$$*) \
		$$(call content,$$(call scripts,$$(place_scripts_$$*)))
	$(call place,$*)

# Timing and congestion of the placed level in its own setting. The report is a stage of its
# own, which the clock tree waits for without depending on it, so that a change to the report
# alone redoes nothing else.
report_placed = $(call orfs,$(1)) run RUN_SCRIPT=$(LAYOUT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

define placed_report
$(call report_placed,$(1))
touch $(LAYOUT_BUILD)/$(1)/placed_report.done
endef

$(LAYOUT_BUILD)/%/placed_report.done: $(LAYOUT_BUILD)/%/placed.def $$(call stage,placed_report,$$*) \
		$$(call content,$(call scripts,report_placed.tcl))
	$(call placed_report,$*)

# the placed level's report again, even when nothing that it reads has changed
report-%:
	$(call report_placed,sdu_$*)

$(LAYOUT_BUILD)/sdu_top/floorplan.def: $(VIEWS)/sdu_slice.done $(VIEWS)/sdu_tracker.done

.PHONY: outline floorplan-slice floorplan-tracker floorplan-top place-slice place-tracker place-top
.PHONY: images

outline:
	python3 $(LAYOUT)/floorplan.py --slice $(sdu_slice_NETLIST) --tracker $(sdu_tracker_NETLIST) \
		--top $(sdu_top_NETLIST)

floorplan-slice: $(LAYOUT_BUILD)/sdu_slice/floorplan.def
floorplan-tracker: $(LAYOUT_BUILD)/sdu_tracker/floorplan.def
floorplan-top: $(LAYOUT_BUILD)/sdu_top/floorplan.def
place-slice: $(LAYOUT_BUILD)/sdu_slice/placed.def $(LAYOUT_BUILD)/sdu_slice/placed_report.done
place-tracker: $(LAYOUT_BUILD)/sdu_tracker/placed.def $(LAYOUT_BUILD)/sdu_tracker/placed_report.done
place-top: $(LAYOUT_BUILD)/sdu_top/placed.def $(LAYOUT_BUILD)/sdu_top/placed_report.done

# pictures of the placed levels for the documents
IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(call results,sdu_slice)/sdu_slice.lef $(call results,sdu_tracker)/sdu_tracker.lef
images:
	for level in sdu_slice sdu_tracker sdu_top; do \
		QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(LAYOUT_BUILD)/$$level/placed.def \
		IMAGE_WIDTH=1000 IMAGE_FILE=$(LAYOUT_ROOT)/doc/images/$${level}_placed.png \
		openroad -no_init -exit $(LAYOUT)/scripts/image.tcl || exit 1; \
	done

# Clock tree, routing and GDS of a level from its placed database, each stage in the level's
# folder through its own flow and export. Repair after the tree runs at both corners, on the
# functional constraints with the scan controls left free, so that shift paths get hold
# repair too.
define cts
$(route_$(1)) do-cts
$(call export_$(1),4_cts,cts)
endef

# global route with its repair; judge congestion and timing here before routing in detail
define grt
$(route_$(1)) do-grt
touch $(route_dir_$(1))/grt.done
endef

# routing, then the post-route ECO on the extracted layout before the finish
define route
$(route_$(1)) do-route
$(call eco_stage,$(route_$(1)),$(route_results_$(1)))
$(route_$(1)) do-finish
$(route_$(1)) do-gds
$(call export_$(1),6_final,routed)
endef

flow_sdc = sed -e '/scan controls low/d' -e '/set_case_analysis .*scan_/d'

# the slice's own clock tree, routing and GDS
SLICE_RESULTS := $(call results,sdu_slice)
SLICE_FLOW_SDC := $(LAYOUT_BUILD)/sdu_slice/flow.sdc
route_dir_sdu_slice := $(LAYOUT_BUILD)/sdu_slice
route_results_sdu_slice := $(SLICE_RESULTS)
route_sdu_slice = $(call orfs,sdu_slice) CORNERS='slow fast' LEVEL_SDC=$(SLICE_FLOW_SDC)
export_sdu_slice = $(call export_stage,sdu_slice,$(1),$(2))
slice_flow_sdc = $(flow_sdc) $(sdu_slice_SDC) > $(SLICE_FLOW_SDC)

$(SLICE_FLOW_SDC): $$(call commands,slice_flow_sdc,$$(slice_flow_sdc)) $$(call content,$(sdu_slice_SDC))
	$(slice_flow_sdc)

$(LAYOUT_BUILD)/sdu_slice/cts.def: $(LAYOUT_BUILD)/sdu_slice/placed.def $(SLICE_FLOW_SDC) $$(call stage,cts,sdu_slice) \
		$$(call content,$(call scripts,sram_clocks_off.tcl post_cts.tcl repair_args.tcl)) | $(LAYOUT_BUILD)/sdu_slice/placed_report.done
	$(call cts,sdu_slice)

$(LAYOUT_BUILD)/sdu_slice/grt.done: $(LAYOUT_BUILD)/sdu_slice/cts.def $$(call stage,grt,sdu_slice)
	$(call grt,sdu_slice)

$(LAYOUT_BUILD)/sdu_slice/routed.def: $(LAYOUT_BUILD)/sdu_slice/grt.done $$(call stage,route,sdu_slice) \
		$$(call content,$(call scripts,eco.tcl))
	$(call route,sdu_slice)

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
TRACKER_FLOW_SDC := $(TRACKER_ROUTE)/flow.sdc
orfs_tracker = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/tracker/route.mk WORK_HOME=$(LAYOUT_BUILD)/sdu_tracker FLOW_VARIANT=routed \
	NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST_FILES=$(sdu_tracker_NETLIST) SDC_FILE=$(sdu_tracker_SDC) \
	DONT_USE_CELLS='$(DONT_USE)'
route_dir_sdu_tracker := $(TRACKER_ROUTE)
route_results_sdu_tracker := $(TRACKER_ROUTE_RESULTS)
route_sdu_tracker = $(orfs_tracker) CORNERS='slow fast' LEVEL_SDC=$(TRACKER_FLOW_SDC)
export_sdu_tracker = STAGE_ODB=$(TRACKER_ROUTE_RESULTS)/$(1).odb STAGE_DEF=$(TRACKER_ROUTE)/$(2).def \
	STAGE_NETLIST=$(TRACKER_ROUTE)/$(2).v $(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl

define tracker_flow_sdc
mkdir -p $(TRACKER_ROUTE)
$(flow_sdc) $(sdu_tracker_SDC) > $(TRACKER_FLOW_SDC)
endef

$(TRACKER_FLOW_SDC): $$(call commands,tracker_flow_sdc,$$(tracker_flow_sdc)) $$(call content,$(sdu_tracker_SDC))
	$(tracker_flow_sdc)

define place_tracker_scan
mkdir -p $(TRACKER_ROUTE)
$(orfs_tracker) clean_synth
$(orfs_tracker) synth
$(orfs_tracker) do-floorplan
$(orfs_tracker) do-place
$(call export_sdu_tracker,3_place,placed)
endef

$(TRACKER_ROUTE)/placed.def: $$(call stage,place_tracker_scan) $$(call content,$(sdu_tracker_NETLIST) $(sdu_tracker_SDC) \
		$(call config_files,sdu_tracker) $(LAYOUT)/tracker/route.mk \
		$(call scripts,$(floorplan_scripts_sdu_tracker) $(place_scripts_sdu_tracker) scan_stitch.tcl))
	$(place_tracker_scan)

define tracker_placed_report
$(orfs_tracker) run RUN_SCRIPT=$(LAYOUT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report
touch $(TRACKER_ROUTE)/placed_report.done
endef

$(TRACKER_ROUTE)/placed_report.done: $(TRACKER_ROUTE)/placed.def $$(call stage,tracker_placed_report) \
		$$(call content,$(call scripts,report_placed.tcl))
	$(tracker_placed_report)

$(TRACKER_ROUTE)/cts.def: $(TRACKER_ROUTE)/placed.def $(TRACKER_FLOW_SDC) $$(call stage,cts,sdu_tracker) \
		$$(call content,$(call scripts,post_cts_tracker.tcl repair_args.tcl)) | $(TRACKER_ROUTE)/placed_report.done
	$(call cts,sdu_tracker)

$(TRACKER_ROUTE)/grt.done: $(TRACKER_ROUTE)/cts.def $$(call stage,grt,sdu_tracker)
	$(call grt,sdu_tracker)

$(TRACKER_ROUTE)/routed.def: $(TRACKER_ROUTE)/grt.done $$(call stage,route,sdu_tracker) \
		$$(call content,$(call scripts,eco.tcl))
	$(call route,sdu_tracker)

.PHONY: place-tracker-scan cts-tracker grt-tracker route-tracker image-tracker-routed
place-tracker-scan: $(TRACKER_ROUTE)/placed.def $(TRACKER_ROUTE)/placed_report.done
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

define views
mkdir -p $(VIEWS)
sed '/set_driving_cell/d' $(view_results_$(1))/6_final.sdc > $(view_results_$(1))/6_final_views.sdc
for pair in $(VIEW_CORNERS); do \
  $(view_flow_$(1)) run RUN_SCRIPT=$(LAYOUT)/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$${pair%:*} \
    VIEW_CORNER=$${pair%:*} CORNER=$${pair#*:} VIEW_DIR=$(VIEWS) || exit 1; \
done
touch $(VIEWS)/$(1).done
endef

$(VIEWS)/%.done: $$(route_dir_$$*)/routed.def $$(call stage,views,$$*) $$(call content,$(call scripts,abstract.tcl))
	$(call views,$*)

.PHONY: views
views: $(VIEWS)/sdu_slice.done $(VIEWS)/sdu_tracker.done

# The top's clock tree, routing and GDS, from its placed database on the routed partitions'
# views. The tree builder reads each partition's clock insertion from its timing view.
TOP_RESULTS := $(call results,sdu_top)
TOP_FLOW_SDC := $(LAYOUT_BUILD)/sdu_top/flow.sdc
route_dir_sdu_top := $(LAYOUT_BUILD)/sdu_top
route_results_sdu_top := $(TOP_RESULTS)
route_sdu_top = $(call orfs,sdu_top) CORNERS='slow fast' LEVEL_SDC=$(TOP_FLOW_SDC)
export_sdu_top = $(call export_stage,sdu_top,$(1),$(2))

define top_flow_sdc
mkdir -p $(LAYOUT_BUILD)/sdu_top
$(flow_sdc) -e '/chain inputs reach only/d' $(sdu_top_SDC) > $(TOP_FLOW_SDC)
cat $(LAYOUT)/top/scan_flow.sdc >> $(TOP_FLOW_SDC)
endef

$(TOP_FLOW_SDC): $$(call commands,top_flow_sdc,$$(top_flow_sdc)) $$(call content,$(sdu_top_SDC) $(LAYOUT)/top/scan_flow.sdc)
	$(top_flow_sdc)

$(LAYOUT_BUILD)/sdu_top/cts.def: $(LAYOUT_BUILD)/sdu_top/placed.def $(TOP_FLOW_SDC) $$(call stage,cts,sdu_top) \
		$$(call content,$(call scripts,clock_gates_top.tcl post_cts_top.tcl scan_reorder.tcl repair_args.tcl)) \
		| $(LAYOUT_BUILD)/sdu_top/placed_report.done
	$(call cts,sdu_top)

$(LAYOUT_BUILD)/sdu_top/grt.done: $(LAYOUT_BUILD)/sdu_top/cts.def $$(call stage,grt,sdu_top)
	$(call grt,sdu_top)

$(LAYOUT_BUILD)/sdu_top/routed.def: $(LAYOUT_BUILD)/sdu_top/grt.done $$(call stage,route,sdu_top) \
		$$(call content,$(call scripts,eco.tcl))
	$(call route,sdu_top)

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

.PHONY: views-top
views-top: $(VIEWS)/sdu_top.done

# Hand-off views of every level in build/handoff, from its layout with spares: GDS, abstract,
# timing views at SS, TT and FF, the list of spare cells, netlist, the parasitics that sign-off
# extracts at each corner, and the constraints of both modes written out on the routed
# layout, which for a partition are its budgets. The
# parasitics come from whole sign-off runs (HANDOFF_SIGNOFF=whole, as make signoff has them)
# or from sign-off's extraction alone.
HANDOFF := $(LAYOUT_ROOT)/build/handoff
HANDOFF_SIGNOFF ?= extract
HANDOFF_CORES ?= 4
handoff_signoff = $(LAYOUT_ROOT)/build/signoff/$(1)$(GRADE)$(if $(filter extract,$(HANDOFF_SIGNOFF)),.extract)
handoff_results_sdu_slice = $(call spare_results,sdu_slice)
handoff_results_sdu_tracker = $(call spare_results,sdu_tracker)
handoff_results_sdu_top = $(call spare_results,sdu_top)
handoff_flow_sdu_slice = $(call spare_flow,sdu_slice)
handoff_flow_sdu_tracker = $(call spare_flow,sdu_tracker)
handoff_flow_sdu_top = $(call spare_flow,sdu_top) $(spare_flow_top_views)
handoff_short_sdu_slice := slice
handoff_short_sdu_tracker := tracker
handoff_short_sdu_top := top
handoff_constraints = $(LAYOUT_ROOT)/constraints/$(1)$(GRADE)_func.sdc $(LAYOUT_ROOT)/constraints/$(1)_shift.sdc

define handoff
rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
cp $(handoff_results_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(handoff_results_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
for corner in SS TT FF; do cp $(call handoff_signoff,$(1))/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
cp $(SPARE_VIEWS)/$(1).lef $(SPARE_VIEWS)/$(1)_ss.lib $(SPARE_VIEWS)/$(1)_tt.lib $(SPARE_VIEWS)/$(1)_ff.lib $(HANDOFF)/$(1)/
# the spare list that the spare check writes, whose verdict make targets judges
cd $(LAYOUT_ROOT) && $(MAKE) --no-print-directory spares-$(handoff_short_$(1)) > /dev/null 2>&1; \
	test -s build/targets/spares_$(handoff_short_$(1)).tsv
cp $(LAYOUT_ROOT)/build/targets/spares_$(handoff_short_$(1)).tsv $(HANDOFF)/$(1)/$(1)_spares.tsv
for pair in func:$(word 1,$(call handoff_constraints,$(1))) shift:$(word 2,$(call handoff_constraints,$(1))); do \
  $(handoff_flow_$(1)) run RUN_SCRIPT=$(LAYOUT)/scripts/write_constraints.tcl RUN_LOG_NAME_STEM=handoff_$${pair%%:*} \
    CONSTRAINTS_IN=$${pair#*:} CONSTRAINTS_OUT=$(HANDOFF)/$(1)/$(1)_$${pair%%:*}.sdc || exit 1; \
done
touch $(HANDOFF)/$(1).done
endef

$(HANDOFF)/%.done: $(SPARE_VIEWS)/%.done $$(call handoff_signoff,$$*)/parasitics/SS.spef \
		$$(call commands,handoff.$$*,$$(call handoff,$$*)) \
		$$(call content,$$(call handoff_constraints,$$*) $(call scripts,write_constraints.tcl))
	$(call handoff,$*)

# sign-off's extraction alone, for a hand-off without whole sign-off runs
$(LAYOUT_ROOT)/build/signoff/%.extract/parasitics/SS.spef: $$(route_dir_$$(subst $(GRADE),,$$*))/spared.def \
		$(SPARE_VIEWS)/sdu_slice.done $(SPARE_VIEWS)/sdu_tracker.done
	cd $(LAYOUT_ROOT) && signoff run signoff/$*.toml --only parasitics --out build/signoff/$*.extract -j $(HANDOFF_CORES)
	test -f $@

# Flat timing of both modes at SS and FF with the partition port table, on the same
# parasitics, and the top's pin orders for its neighbours.
handoff_flat = FLAT_TOP_NETLIST=$(call handoff_signoff,sdu_top)/layout/final.v \
	FLAT_TOP_SPEF_DIR=$(call handoff_signoff,sdu_top)/parasitics \
	FLAT_SLICE_NETLIST=$(call handoff_signoff,sdu_slice)/layout/final.v \
	FLAT_SLICE_SPEF_DIR=$(call handoff_signoff,sdu_slice)/parasitics \
	FLAT_TRACKER_NETLIST=$(call handoff_signoff,sdu_tracker)/layout/final.v \
	FLAT_TRACKER_SPEF_DIR=$(call handoff_signoff,sdu_tracker)/parasitics

.PHONY: handoff-views handoff-flat handoff-pins
# The sessions run in a folder of their own, and the hand-off takes their reports.
HANDOFF_FLAT_RUN := build/flat-handoff
handoff-flat: $(foreach level,sdu_slice sdu_tracker sdu_top,$(call handoff_signoff,$(level))/parasitics/SS.spef)
	cd $(LAYOUT_ROOT) && $(MAKE) --no-print-directory flat-timing $(handoff_flat) FLAT_DIR=$(HANDOFF_FLAT_RUN)
	rm -rf $(HANDOFF)/flat
	cd $(LAYOUT_ROOT) && for session in func/SS func/FF shift/SS shift/FF; do \
	  mkdir -p build/handoff/flat/$$session && \
	  cp $(addprefix $(HANDOFF_FLAT_RUN)/$$session/,setup.rpt hold.rpt setup_ends.rpt hold_ends.rpt annotation.rpt summary.tsv) \
	    build/handoff/flat/$$session/ || exit 1; \
	done
	cp $(LAYOUT_ROOT)/$(HANDOFF_FLAT_RUN)/summary.txt $(HANDOFF)/flat/summary.txt
	cd $(LAYOUT_ROOT) && python3 flow/port_table.py --dir $(HANDOFF_FLAT_RUN) --out build/handoff/flat/ports.rst \
		--config sdu_slice=signoff/sdu_slice$(GRADE).toml sdu_tracker=signoff/sdu_tracker$(GRADE).toml \
		--instances $(foreach slice,$(FLAT_SLICES),$(slice)=sdu_slice) $(FLAT_TRACKER)=sdu_tracker

handoff-pins: $(HANDOFF)/sdu_top.done
	cd $(LAYOUT_ROOT) && $(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=build/layout$(GRADE)/sdu_top/spared.def \
		PIN_ORDER_DIR=build/handoff/sdu_top/pins

# the hand-off of the layouts in LAYOUT_BUILD, those of the grade that GRADE names
handoff-views: $(HANDOFF)/sdu_slice.done $(HANDOFF)/sdu_tracker.done $(HANDOFF)/sdu_top.done handoff-flat handoff-pins
	cp $(LAYOUT_ROOT)/doc/budgets.rst $(HANDOFF)/budgets.rst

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
	python3 $(LAYOUT)/clock_summary.py $(CLOCK_REPORT_DIR) | tee $(CLOCK_REPORT_DIR)/summary.txt
