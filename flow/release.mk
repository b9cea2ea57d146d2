# Release 1.1 was made as an ECO on release 1.0: the slice and the top of 1.0 kept, the tracker
# synthesized and laid out again in its 1.0 outline. rtl/ and tb/ hold 1.1's sources.
ECO_DIR := build/eco
design_list = $(shell python3 -c 'import json, sys; print(" ".join(eval("json.load(open(sys.argv[1]))" + sys.argv[2])))' $(1) '$(2)')

# Release 1.0 laid out again from its commit, in a checkout of its own under build/. Its
# databases are the start of the ECO and of sign-off's frozen check.
RELEASE_1_0_COMMIT := 867186e599598828d0ac3ebcaf434a2e4a9f3b18
RELEASE_1_0 := build/release-1.0
RELEASE_1_0_LAYOUT := $(CURDIR)/$(RELEASE_1_0)/build/layout

.PHONY: release-1.0
release-1.0:
	git cat-file -e $(RELEASE_1_0_COMMIT)^{commit}
	if [ "$$(cat $(RELEASE_1_0)/commit 2>/dev/null)" != $(RELEASE_1_0_COMMIT) ]; then \
	  rm -rf $(RELEASE_1_0) && mkdir -p $(RELEASE_1_0) && \
	  git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0) && \
	  echo $(RELEASE_1_0_COMMIT) > $(RELEASE_1_0)/commit; \
	fi
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_0) synth equiv route-slice route-tracker views route-top views-top \
		LAYOUT_CPUS=$(LAYOUT_CPUS) LAYOUT_THREADS=$(LAYOUT_THREADS)
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_0) pin-order PIN_ORDER_DEF=build/layout/sdu_top/routed.def PIN_ORDER_DIR=build/pins

# the tracker of 1.1 synthesized from rtl/, and proved equal to it
ECO_TRACKER_NETLIST := $(CURDIR)/build/synth/sdu_tracker/synth.v

.PHONY: eco-synth
eco-synth:
	$(MAKE) --no-print-directory build/synth/sdu_tracker/synth.v build/synth/sdu_tracker/equiv.pass

# Release 1.1 laid out in build/eco/layout, in the folders that the views, checks and hand-off
# of a layout read: the slice of 1.0 as it stands, the tracker laid out again from its new
# netlist by the same scripts, in its 1.0 outline with its pins, grid and M6 bands, and the
# routed top of 1.0 with the new tracker views, repaired by the post-route ECO stage.
ECO_LAYOUT := $(CURDIR)/$(ECO_DIR)/layout
RELEASE_1_0_SLICE := $(RELEASE_1_0_LAYOUT)/sdu_slice
RELEASE_1_0_TOP_RESULTS := $(RELEASE_1_0_LAYOUT)/sdu_top/results/asap7/sdu_top/base
ECO_SLICE_RESULTS := $(ECO_LAYOUT)/sdu_slice/results/asap7/sdu_slice/base
ECO_TOP := $(ECO_LAYOUT)/sdu_top
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/sdu_top/base

define eco_slice
rm -rf $(ECO_LAYOUT)/sdu_slice $(ECO_LAYOUT)/views/sdu_slice*
mkdir -p $(ECO_SLICE_RESULTS) $(ECO_LAYOUT)/views
cp $(RELEASE_1_0_SLICE)/results/asap7/sdu_slice/base/6_final.* $(ECO_SLICE_RESULTS)/
cp $(RELEASE_1_0_SLICE)/routed.def $(RELEASE_1_0_SLICE)/routed.v $(ECO_LAYOUT)/sdu_slice/
cp $(RELEASE_1_0_LAYOUT)/views/sdu_slice* $(ECO_LAYOUT)/views/
endef

$(ECO_LAYOUT)/sdu_slice/copied.done: $(call commands,eco_slice,$(eco_slice))
	$(eco_slice)
	touch $@

eco_top_flow = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/top/config.mk WORK_HOME=$(ECO_TOP) NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' CORNERS='slow fast' VIEWS=$(ECO_LAYOUT)/views PARTITIONS=$(ECO_LAYOUT)

# the ECO stage reads its start as 5_3_fillcell.odb, here the routed top of 1.0
define eco_top
rm -rf $(ECO_TOP)
mkdir -p $(ECO_TOP_RESULTS)
cp $(RELEASE_1_0_TOP_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_3_fillcell.odb
cp $(RELEASE_1_0_TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
$(call eco_stage,$(eco_top_flow),$(ECO_TOP_RESULTS))
$(eco_top_flow) do-finish
$(eco_top_flow) do-gds
STAGE_ODB=$(ECO_TOP_RESULTS)/6_final.odb STAGE_DEF=$(ECO_TOP)/routed.def STAGE_NETLIST=$(ECO_TOP)/routed.v \
	$(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl
endef

.PHONY: eco-slice eco-tracker eco-top eco-layout
eco-slice: $(ECO_LAYOUT)/sdu_slice/copied.done

eco-tracker:
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/sdu_tracker/routed/routed.def $(ECO_LAYOUT)/views/sdu_tracker.done \
		LAYOUT_BUILD=$(ECO_LAYOUT) sdu_tracker_NETLIST=$(ECO_TRACKER_NETLIST)

# the partitions' views and GDS are summed once the parts before have built them
eco_top_inputs = $(addprefix $(ECO_LAYOUT)/views/,sdu_slice.lef sdu_slice_ss.lib sdu_slice_tt.lib sdu_slice_ff.lib \
	sdu_tracker.lef sdu_tracker_ss.lib sdu_tracker_tt.lib sdu_tracker_ff.lib) \
	$(ECO_SLICE_RESULTS)/6_final.gds $(ECO_LAYOUT)/sdu_tracker/results/asap7/sdu_tracker/routed/6_final.gds \
	$(RELEASE_1_0_TOP_RESULTS)/5_route.odb $(RELEASE_1_0_TOP_RESULTS)/5_route.sdc \
	$(LAYOUT)/scripts/eco.tcl $(LAYOUT)/top/config.mk $(LAYOUT)/common.mk $(LAYOUT)/outline.mk

# the stamp leaves the CPU pinning out, as the stages of a level do
$(ECO_TOP)/routed.def: $(call commands,eco_top,$(subst taskset -c $(LAYOUT_CPUS) ,,$(eco_top))) $$(call content,$$(eco_top_inputs))
	$(eco_top)

eco-top: $(ECO_TOP)/routed.def

# each part in turn, since each reads what the one before it built
eco-layout:
	$(MAKE) --no-print-directory release-1.0
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-slice eco-tracker
	$(MAKE) --no-print-directory eco-top

# The top's own views and the hand-off of release 1.1. These run in a make of their own on the
# ECO's layout folder, and call the steps of the hand-off directly, since the rules of a level's
# layout would lay the slice and the top out again there.
ECO_LAYOUT_VARS = LAYOUT_BUILD=$(ECO_LAYOUT) VIEWS=$(ECO_LAYOUT)/views PARTITIONS=$(ECO_LAYOUT)

.PHONY: eco-views-top eco-parasitics eco-handoff-files eco-handoff-flat handoff-1.1
eco-views-top:
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/views/sdu_top.done $(ECO_LAYOUT_VARS)

$(ECO_LAYOUT)/views/sdu_top.done: $(call content,$(ECO_TOP_RESULTS)/6_final.odb $(LAYOUT)/scripts/abstract.tcl)
	$(call views,sdu_top)

# sign-off's parasitics: from the whole runs of make signoff, or from its extraction alone
eco_signoff = build/signoff/$(1)$(if $(filter extract,$(HANDOFF_SIGNOFF)),.extract)

eco-parasitics:
	$(if $(filter extract,$(HANDOFF_SIGNOFF)),for level in sdu_slice sdu_tracker sdu_top; do \
	  signoff run signoff/$$level.toml --only parasitics --out build/signoff/$$level.extract -j $(HANDOFF_CORES) || exit 1; \
	done)
	for level in sdu_slice sdu_tracker sdu_top; do \
	  test -f build/signoff/$$level$(if $(filter extract,$(HANDOFF_SIGNOFF)),.extract)/parasitics/SS.spef || exit 1; \
	done

eco-handoff-files:
	$(call handoff,sdu_slice)
	$(call handoff,sdu_tracker)
	$(call handoff,sdu_top)

# flat timing of both modes at SS and FF with the partition port table, on the same parasitics
eco_flat = FLAT_TOP_NETLIST=$(call eco_signoff,sdu_top)/layout/final.v FLAT_TOP_SPEF_DIR=$(call eco_signoff,sdu_top)/parasitics \
	FLAT_SLICE_NETLIST=$(call eco_signoff,sdu_slice)/layout/final.v FLAT_SLICE_SPEF_DIR=$(call eco_signoff,sdu_slice)/parasitics \
	FLAT_TRACKER_NETLIST=$(call eco_signoff,sdu_tracker)/layout/final.v \
	FLAT_TRACKER_SPEF_DIR=$(call eco_signoff,sdu_tracker)/parasitics

eco-handoff-flat:
	$(MAKE) --no-print-directory flat-timing $(eco_flat) FLAT_DIR=$(HANDOFF_FLAT_RUN)
	rm -rf build/handoff/flat
	for session in func/SS func/FF shift/SS shift/FF; do \
	  mkdir -p build/handoff/flat/$$session && \
	  cp $(addprefix $(HANDOFF_FLAT_RUN)/$$session/,setup.rpt hold.rpt setup_ends.rpt hold_ends.rpt annotation.rpt summary.tsv) \
	    build/handoff/flat/$$session/ || exit 1; \
	done
	cp $(HANDOFF_FLAT_RUN)/summary.txt build/handoff/flat/summary.txt
	python3 flow/port_table.py --dir $(HANDOFF_FLAT_RUN) --out build/handoff/flat/ports.rst \
		--config sdu_slice=signoff/sdu_slice.toml sdu_tracker=signoff/sdu_tracker.toml \
		--instances $(foreach slice,$(FLAT_SLICES),$(slice)=sdu_slice) $(FLAT_TRACKER)=sdu_tracker

# the hand-off of release 1.1 in build/handoff, from its layouts
handoff-1.1:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-views-top
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory eco-handoff-files $(ECO_LAYOUT_VARS)
	$(MAKE) --no-print-directory eco-handoff-flat
	$(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=$(ECO_TOP)/routed.def PIN_ORDER_DIR=build/handoff/sdu_top/pins
	cp doc/budgets.rst build/handoff/budgets.rst

# the project's own checks on the layouts and sources of release 1.1
ECO_CHECK_VARS = \
	FOURSTATE_NETLISTS="$(ECO_TOP)/routed.v $(ECO_LAYOUT)/sdu_slice/routed.v $(ECO_LAYOUT)/sdu_tracker/routed/routed.v" \
	NETSIM_TOP_NETLIST=$(ECO_TOP)/routed.v NETSIM_SLICE_NETLIST=$(ECO_LAYOUT)/sdu_slice/routed.v \
	NETSIM_TRACKER_NETLIST=$(ECO_LAYOUT)/sdu_tracker/routed/routed.v \
	TARGETS_SLICE_DEF=$(ECO_LAYOUT)/sdu_slice/routed.def TARGETS_SLICE_NETLIST=$(ECO_LAYOUT)/sdu_slice/routed.v \
	TARGETS_TRACKER_DEF=$(ECO_LAYOUT)/sdu_tracker/routed/routed.def \
	TARGETS_TRACKER_NETLIST=$(ECO_LAYOUT)/sdu_tracker/routed/routed.v \
	TARGETS_TOP_DEF=$(ECO_TOP)/routed.def TARGETS_TOP_NETLIST=$(ECO_TOP)/routed.v \
	TARGETS_SLICE_LEF=$(ECO_LAYOUT)/views/sdu_slice.lef TARGETS_TRACKER_LEF=$(ECO_LAYOUT)/views/sdu_tracker.lef \
	FLAT_PARTITION_LEFS="$(ECO_LAYOUT)/views/sdu_slice.lef $(ECO_LAYOUT)/views/sdu_tracker.lef" \
	PIN_ORDER_DEF=$(ECO_TOP)/routed.def

# The top and the neighbours are laid out from the abstracts of the partitions and the top and
# from the top's pin orders. The slice's and the top's abstracts and the top's pin orders of 1.1
# must be those of 1.0 byte for byte. So must the slice's DEF, netlist and GDS and the top's DEF
# and netlist, which stand in for sign-off's frozen check at those levels while they equal 1.0's
# (sign-off stops that check on a start equal to the final layout). The tracker's abstract must have the same pins and the
# same obstructions on every routing and cut layer (flow/compare_abstract.py); its implant
# shapes follow its new cells. $(1) lists pairs of files or folders, the one of 1.1 first.
define same_files
status=0; \
for pair in $(1); do \
  if diff -r -q $${pair%%=*} $${pair##*=} > /dev/null; then echo "same     $${pair%%=*}"; \
  else echo "DIFFERS  $${pair%%=*} from $${pair##*=}"; status=1; fi; \
done; \
exit $$status
endef

ECO_TECH_LEF := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef
compare_abstract = python3 flow/compare_abstract.py --tech $(ECO_TECH_LEF) --new $(1) --old $(2)

ECO_SAME_PAIRS = $(ECO_LAYOUT)/views/sdu_slice.lef=$(RELEASE_1_0_LAYOUT)/views/sdu_slice.lef \
	$(ECO_LAYOUT)/sdu_slice/routed.def=$(RELEASE_1_0_SLICE)/routed.def \
	$(ECO_LAYOUT)/sdu_slice/routed.v=$(RELEASE_1_0_SLICE)/routed.v \
	$(ECO_SLICE_RESULTS)/6_final.gds=$(RELEASE_1_0_SLICE)/results/asap7/sdu_slice/base/6_final.gds \
	$(ECO_LAYOUT)/views/sdu_top.lef=$(RELEASE_1_0_LAYOUT)/views/sdu_top.lef \
	$(ECO_DIR)/pins=$(RELEASE_1_0)/build/pins \
	$(ECO_TOP)/routed.def=$(RELEASE_1_0_LAYOUT)/sdu_top/routed.def \
	$(ECO_TOP)/routed.v=$(RELEASE_1_0_LAYOUT)/sdu_top/routed.v

.PHONY: eco-views eco-views-selftest
eco-views: eco-views-top
	$(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=$(ECO_TOP)/routed.def PIN_ORDER_DIR=$(ECO_DIR)/pins
	status=0; \
	$(call compare_abstract,$(ECO_LAYOUT)/views/sdu_tracker.lef,$(RELEASE_1_0_LAYOUT)/views/sdu_tracker.lef) || status=1; \
	( $(call same_files,$(ECO_SAME_PAIRS)) ) || status=1; \
	exit $$status

# Bad copies that must fail: the tracker's abstract with one pin moved by one track, and with one
# M3 obstruction widened by one track; the top's abstract with one more line; a pin file with
# two pins swapped.
ECO_VIEWS_TEST := $(ECO_DIR)/views-selftest
eco-views-selftest:
	rm -rf $(ECO_VIEWS_TEST) && mkdir -p $(ECO_VIEWS_TEST)/pins
	awk '/^ *PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$3 = $$3 + 0.072; $$5 = $$5 + 0.072; done = 1 } { print }' \
		$(RELEASE_1_0_LAYOUT)/views/sdu_tracker.lef > $(ECO_VIEWS_TEST)/tracker_pin.lef
	awk '/^ *LAYER M3 / && obs { m3 = 1 } /^ *OBS/ { obs = 1 } m3 && /RECT/ && !done { $$4 = $$4 + 0.072; done = 1 } { print }' \
		$(RELEASE_1_0_LAYOUT)/views/sdu_tracker.lef > $(ECO_VIEWS_TEST)/tracker_obs.lef
	cp $(RELEASE_1_0_LAYOUT)/views/sdu_top.lef $(ECO_VIEWS_TEST)/sdu_top.lef
	echo "# one more line" >> $(ECO_VIEWS_TEST)/sdu_top.lef
	cp $(RELEASE_1_0)/build/pins/* $(ECO_VIEWS_TEST)/pins/
	first=$$(ls $(ECO_VIEWS_TEST)/pins | head -1); \
	awk 'NR == 2 { second = $$0; next } NR == 3 { print; print second; next } { print }' \
		$(RELEASE_1_0)/build/pins/$$first > $(ECO_VIEWS_TEST)/pins/$$first
	@status=0; \
	for lef in tracker_pin tracker_obs; do \
	  if cmp -s $(ECO_VIEWS_TEST)/$$lef.lef $(RELEASE_1_0_LAYOUT)/views/sdu_tracker.lef; then \
	    echo "eco-views-selftest: $$lef.lef was not changed"; status=1; \
	  elif $(call compare_abstract,$(ECO_VIEWS_TEST)/$$lef.lef,$(RELEASE_1_0_LAYOUT)/views/sdu_tracker.lef) > $(ECO_VIEWS_TEST)/$$lef.out; then \
	    echo "eco-views-selftest: $$lef.lef passed"; status=1; \
	  else grep FAIL $(ECO_VIEWS_TEST)/$$lef.out; fi; \
	done; \
	for pair in $(ECO_VIEWS_TEST)/sdu_top.lef=$(RELEASE_1_0_LAYOUT)/views/sdu_top.lef \
	    $(ECO_VIEWS_TEST)/pins=$(RELEASE_1_0)/build/pins; do \
	  if ( $(call same_files,$$pair) ); then echo "eco-views-selftest: $${pair%%=*} passed"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "eco-views-selftest: all four bad copies fail"; fi; \
	exit $$status

# The hand-off of release 1.0, built in its own checkout from its layouts with sign-off's
# extraction, and the list of the files of 1.1's hand-off that differ from it
# (flow/handoff_diff.py), in build/handoff-changes-1.1.txt.
.PHONY: handoff-1.0-release handoff-changes-1.1 handoff-diff-selftest
handoff-1.0-release: release-1.0
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_0) handoff LAYOUT_CPUS=$(LAYOUT_CPUS) LAYOUT_THREADS=$(LAYOUT_THREADS)

handoff-changes-1.1: handoff-1.0-release
	test -d build/handoff
	python3 flow/handoff_diff.py --new build/handoff --old $(RELEASE_1_0)/build/handoff --out build/handoff-changes-1.1.txt

handoff-diff-selftest:
	python3 tests/cases/handoff_diff/selftest.py

# one of the own checks on the layouts and sources of release 1.1, as make signoff runs it:
#   make eco-check-targets
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# the tracker's epoch-count loop on the routed tracker of 1.1 and of 1.0 (flow/scripts/report_loop.tcl)
ECO_LOOP_SCRIPT := $(LAYOUT)/scripts/report_loop.tcl
loop_report = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT)/tracker/route.mk WORK_HOME=$(1)/sdu_tracker FLOW_VARIANT=routed \
	NUM_CORES=$(LAYOUT_THREADS) CORNERS='slow fast' run RUN_SCRIPT=$(ECO_LOOP_SCRIPT) RUN_LOG_NAME_STEM=epoch_loop

.PHONY: eco-loop-report
eco-loop-report:
	$(call loop_report,$(ECO_LAYOUT))
	$(call loop_report,$(RELEASE_1_0_LAYOUT))
	head -3 $(ECO_LAYOUT)/sdu_tracker/reports/asap7/sdu_tracker/routed/epoch_loop.rpt
	head -3 $(RELEASE_1_0_LAYOUT)/sdu_tracker/reports/asap7/sdu_tracker/routed/epoch_loop.rpt
