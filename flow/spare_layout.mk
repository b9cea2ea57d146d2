# Release 2.1: spare cells seeded into the free sites of each routed level of 2.0, in place of
# fill, in a flow variant of their own beside the routed one. Every cell of 2.0 keeps its
# master and place, the tie nets are routed incrementally, the fill is put back, and the
# finish, GDS and views are written again. The slice master's spares go into all four
# placements with its views, and the top takes the 2.1 partitions' views and GDS.
SPARE_SLACK_PS := 80
# pitch (um) of the dense clusters' lattice, and the reach of every kind
SPARE_DENSE_PITCH := 3.3
SPARE_REACH := 20
SPARE_DENSE_REACH := 5

spare_results = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/spares
spare_source_sdu_slice := base
spare_source_sdu_tracker := routed
spare_source_sdu_top := base
spare_lefs_sdu_top = --lef $(VIEWS)/sdu_slice.lef --lef $(VIEWS)/sdu_tracker.lef

# the release's flow of each level, and the same in the spare variant
release_flow_sdu_slice = $(call orfs,sdu_slice)
release_flow_sdu_tracker = $(orfs_tracker)
release_flow_sdu_top = $(call orfs,sdu_top)
spare_flow = $(release_flow_$(1)) FLOW_VARIANT=spares
spare_flow_top_views = VIEWS=$(SPARE_VIEWS) ADDITIONAL_GDS='$(call spare_results,sdu_slice)/6_final.gds \
	$(call spare_results,sdu_tracker)/6_final.gds'

# slack of the release at the slow corner, the plan of clusters, the seeding, finish and GDS
define spares
mkdir -p $(call spare_results,$(1))
$(call spare_flow,$(1)) run RUN_SCRIPT=$(LAYOUT)/scripts/spare_slack.tcl RUN_LOG_NAME_STEM=spare_slack \
	SPARE_SOURCE=../$(spare_source_$(1)) SPARE_SLACK_FILE=$(route_dir_$(1))/spare_slack.tsv
python3 $(LAYOUT)/spare_plan.py --def $(route_dir_$(1))/routed.def $(spare_lefs_$(1)) \
	--slack $(route_dir_$(1))/spare_slack.tsv --dense-slack $(SPARE_SLACK_PS) \
	--dense-pitch $(SPARE_DENSE_PITCH) --reach $(SPARE_REACH) --dense-reach $(SPARE_DENSE_REACH) \
	--plan $(route_dir_$(1))/spare_plan.tsv
cp $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/$(spare_source_$(1))/6_final.sdc $(call spare_results,$(1))/5_route.sdc
$(call spare_flow,$(1)) $(if $(filter sdu_top,$(1)),$(spare_flow_top_views)) run RUN_SCRIPT=$(LAYOUT)/scripts/spares.tcl \
	RUN_LOG_NAME_STEM=5_spares SPARE_SOURCE=../$(spare_source_$(1)) SPARE_PLAN=$(route_dir_$(1))/spare_plan.tsv \
	SPARE_PLAN_FILL=$(route_dir_$(1))/spare_plan_fill.txt
$(call spare_flow,$(1)) $(if $(filter sdu_top,$(1)),$(spare_flow_top_views)) do-finish
$(call spare_flow,$(1)) $(if $(filter sdu_top,$(1)),$(spare_flow_top_views)) do-gds
STAGE_ODB=$(call spare_results,$(1))/6_final.odb STAGE_DEF=$(route_dir_$(1))/spared.def \
	STAGE_NETLIST=$(route_dir_$(1))/spared.v $(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl
endef

spare_scripts := $(call scripts,spare_slack.tcl spares.tcl export_stage.tcl) $(LAYOUT)/spare_plan.py $(LAYOUT)/check_targets.py

$(route_dir_sdu_slice)/spared.def: $(route_dir_sdu_slice)/routed.def $$(call stage,spares,sdu_slice) \
		$$(call content,$(spare_scripts))
	$(call spares,sdu_slice)

$(route_dir_sdu_tracker)/spared.def: $(route_dir_sdu_tracker)/routed.def $$(call stage,spares,sdu_tracker) \
		$$(call content,$(spare_scripts))
	$(call spares,sdu_tracker)

$(route_dir_sdu_top)/spared.def: $(route_dir_sdu_top)/routed.def $(SPARE_VIEWS)/sdu_slice.done \
		$(SPARE_VIEWS)/sdu_tracker.done $$(call stage,spares,sdu_top) $$(call content,$(spare_scripts))
	$(call spares,sdu_top)

# views of each level with its spares, each corner in a session of its own as for 2.0
define spare_views
mkdir -p $(SPARE_VIEWS)
sed '/set_driving_cell/d' $(call spare_results,$(1))/6_final.sdc > $(call spare_results,$(1))/6_final_views.sdc
for pair in $(VIEW_CORNERS); do \
  $(call spare_flow,$(1)) $(if $(filter sdu_top,$(1)),$(spare_flow_top_views)) run RUN_SCRIPT=$(LAYOUT)/scripts/abstract.tcl \
    RUN_LOG_NAME_STEM=views_$${pair%:*} VIEW_CORNER=$${pair%:*} CORNER=$${pair#*:} VIEW_DIR=$(SPARE_VIEWS) || exit 1; \
done
touch $(SPARE_VIEWS)/$(1).done
endef

$(SPARE_VIEWS)/%.done: $$(route_dir_$$*)/spared.def $$(call stage,spare_views,$$*) $$(call content,$(call scripts,abstract.tcl))
	$(call spare_views,$*)

.PHONY: spares-layout spares-slice-layout spares-tracker-layout spares-top-layout
spares-slice-layout: $(SPARE_VIEWS)/sdu_slice.done
spares-tracker-layout: $(SPARE_VIEWS)/sdu_tracker.done
spares-top-layout: $(SPARE_VIEWS)/sdu_top.done
spares-layout: spares-slice-layout spares-tracker-layout spares-top-layout

# The slice's frozen check starts from 2.0's routed DEF of the slice, which the tree lays out
# again before the spare stage. It must equal the one of 2.0's release build byte for byte, by
# its checksum in runs/release-2.0-routed.sha256. The tracker and the top of 3.0 are laid out
# anew, so their lines there are not checked.
RELEASE_2_0_SUMS := runs/release-2.0-routed.sha256
release_2_0_start = grep -v '^\#' $(1) | grep '/sdu_slice/routed.def$$' | sha256sum --strict -c -

.PHONY: release-2.0-start release-2.0-start-selftest
release-2.0-start:
	$(call release_2_0_start,$(RELEASE_2_0_SUMS))

# a copy of the slice's DEF with one character changed, put in its place in the list, must fail
RELEASE_2_0_TEST := build/release-2.0-start
release-2.0-start-selftest:
	rm -rf $(RELEASE_2_0_TEST) && mkdir -p $(RELEASE_2_0_TEST)/sdu_slice
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' build/layout_900/sdu_slice/routed.def > $(RELEASE_2_0_TEST)/sdu_slice/routed.def
	! cmp -s build/layout_900/sdu_slice/routed.def $(RELEASE_2_0_TEST)/sdu_slice/routed.def
	sed 's#build/layout_900/sdu_slice/routed.def#$(RELEASE_2_0_TEST)/sdu_slice/routed.def#' $(RELEASE_2_0_SUMS) > $(RELEASE_2_0_TEST)/sums
	if ( $(call release_2_0_start,$(RELEASE_2_0_TEST)/sums) ) > $(RELEASE_2_0_TEST)/bad.log 2>&1; then \
	  echo "release-2.0-start-selftest: the changed DEF passed"; exit 1; fi
	grep "FAILED" $(RELEASE_2_0_TEST)/bad.log
	if ( $(call release_2_0_start,/dev/null) ) > $(RELEASE_2_0_TEST)/empty.log 2>&1; then \
	  echo "release-2.0-start-selftest: an empty list passed"; exit 1; fi
	echo "release-2.0-start-selftest: the changed DEF and an empty list fail"

# pictures of each level's spares for the documents, from the spare check's lists
.PHONY: images-spares
images-spares:
	python3 $(LAYOUT)/spare_picture.py --def $(route_dir_sdu_slice)/spared.def --spares build/targets/spares_slice.tsv \
		--out $(LAYOUT_ROOT)/doc/images/sdu_slice_spares.png
	python3 $(LAYOUT)/spare_picture.py --def $(route_dir_sdu_tracker)/spared.def --spares build/targets/spares_tracker.tsv \
		--out $(LAYOUT_ROOT)/doc/images/sdu_tracker_spares.png
	python3 $(LAYOUT)/spare_picture.py --def $(route_dir_sdu_top)/spared.def --spares build/targets/spares_top.tsv \
		--lef $(SPARE_VIEWS)/sdu_slice.lef --lef $(SPARE_VIEWS)/sdu_tracker.lef --width 500 \
		--out $(LAYOUT_ROOT)/doc/images/sdu_top_spares.png
