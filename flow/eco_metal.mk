# Metal-only ECOs on a level's routed layout of the release, which holds the spare cells. A
# change set is a folder eco/NAME with the level that it changes (level), the RTL patch
# (rtl.patch), the test patch (test.patch), the patch of the level's design description that
# adds the test's run (design.patch), the netlist edits that map the change onto named spare
# cells (edits.tcl) and its sign-off configuration (signoff.toml). Make applies the patches to
# a copy of the tree in build/eco/NAME/tree and synthesizes the patched RTL there, for sign-off's
# equivalence. The layout stage connects the spares, adds, removes, moves and resizes no cell,
# routes the changed nets again and writes GDS, DEF, netlist, abstract and timing views:
#   make eco-metal ECO=NAME
ECO ?=
ECO_BUILD = build/eco/$(ECO)
ECO_TREE = $(ECO_BUILD)/tree
ECO_LEVEL = $(strip $(file < eco/$(ECO)/level))
# the bound on a taken spare's distance to the nearest cell of the design that it joins, um
ECO_REACH := 20

eco_results = $(LAYOUT_BUILD)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/eco_$(ECO)
eco_metal_flow = $(call spare_flow,$(ECO_LEVEL)) FLOW_VARIANT=eco_$(ECO) \
	$(if $(filter sdu_top,$(ECO_LEVEL)),$(spare_flow_top_views))

.PHONY: eco-tree eco-synth eco-metal eco-views eco-release-test

# the tree with the change set's patches, its design description pointing at the copy
eco-tree:
	test -n "$(ECO)" -a -f eco/$(ECO)/level
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) $(ECO_BUILD)/designs
	cp -r rtl tb designs $(ECO_TREE)/
	for part in rtl test design; do patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < eco/$(ECO)/$$part.patch || exit 1; done
	for level in $(LEVELS); do \
	  sed -e 's#"rtl/#"$(ECO_TREE)/rtl/#g' -e 's#"tb/#"$(ECO_TREE)/tb/#g' $(ECO_TREE)/designs/$$level.json \
	    > $(ECO_BUILD)/designs/$$level.json || exit 1; \
	done

# the patched RTL of the level synthesized as the release's was, for sign-off's equivalence
eco-synth: eco-tree
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth/$(ECO_LEVEL)/synth.v SYNTH_DIR=$(ECO_BUILD)/synth \
		SYNTH_DESIGN_$(ECO_LEVEL)=$(ECO_BUILD)/designs/$(ECO_LEVEL).json

# The new test must fail on the release's RTL: the patched testbench runs on the sources of
# the tree with the test's run alone.
eco-release-test: eco-tree
	rm -rf $(ECO_BUILD)/release-test && mkdir -p $(ECO_BUILD)/release-test
	cp -r rtl designs $(ECO_BUILD)/release-test/ && cp -r $(ECO_TREE)/tb $(ECO_BUILD)/release-test/
	run=$$(cat eco/$(ECO)/run); \
	if $(MAKE) --no-print-directory -C $(ECO_BUILD)/release-test -f $(CURDIR)/tb/bench.mk bench \
	    BENCH_RUNS="$$run" > $(ECO_BUILD)/release-test/bench.log 2>&1; then \
	  echo "eco-release-test: $$run passes on the release's RTL, so it does not show the change"; exit 1; \
	fi; \
	grep -q "BENCH FAIL\|^ERROR" $(ECO_BUILD)/release-test/build/bench/run.$$run.log \
	  || { echo "eco-release-test: $$run did not run to a verdict"; tail -5 $(ECO_BUILD)/release-test/bench.log; exit 1; }; \
	echo "eco-release-test: $$run fails on the release's RTL, as it must:"; \
	grep -m3 "BENCH FAIL\|^ERROR" $(ECO_BUILD)/release-test/build/bench/run.$$run.log

# the layout stage on the level's routed database with spares, then the finish and GDS
define eco_metal
rm -rf $(eco_results) && mkdir -p $(eco_results) $(ECO_BUILD)
cp $(call spare_results,$(ECO_LEVEL))/6_final.sdc $(eco_results)/5_route.sdc
$(eco_metal_flow) run RUN_SCRIPT=$(LAYOUT)/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=5_eco_metal \
	ECO_SOURCE=../spares ECO_EDITS=$(CURDIR)/eco/$(ECO)/edits.tcl ECO_REACH=$(ECO_REACH) CORNERS='slow fast' \
	ECO_RELEASE_SLACK=$(route_dir_$(ECO_LEVEL))/spare_slack.tsv
$(eco_metal_flow) do-finish
$(eco_metal_flow) do-gds
cp $(LAYOUT_BUILD)/$(ECO_LEVEL)/reports/asap7/$(ECO_LEVEL)/eco_$(ECO)/5_eco_metal.rpt $(ECO_BUILD)/eco_metal.rpt
STAGE_ODB=$(eco_results)/6_final.odb STAGE_DEF=$(CURDIR)/$(ECO_BUILD)/eco.def STAGE_NETLIST=$(CURDIR)/$(ECO_BUILD)/eco.v \
	$(OPENROAD_EXE) -exit -no_init -no_splash $(LAYOUT)/scripts/export_stage.tcl
python3 $(LAYOUT)/eco_layers.py --def $(ECO_BUILD)/eco.def \
	--nets $(LAYOUT_BUILD)/$(ECO_LEVEL)/reports/asap7/$(ECO_LEVEL)/eco_$(ECO)/5_eco_metal_nets.txt >> $(ECO_BUILD)/eco_metal.rpt
endef

eco-metal: eco-synth
	test -f $(call spare_results,$(ECO_LEVEL))/6_final.odb
	$(eco_metal)
	$(MAKE) --no-print-directory eco-views ECO=$(ECO)

# abstract and timing views of the changed level, each corner in a session of its own
eco-views:
	sed '/set_driving_cell/d' $(eco_results)/6_final.sdc > $(eco_results)/6_final_views.sdc
	mkdir -p $(ECO_BUILD)/views
	for pair in $(VIEW_CORNERS); do \
	  $(eco_metal_flow) run RUN_SCRIPT=$(LAYOUT)/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$${pair%:*} \
	    VIEW_CORNER=$${pair%:*} CORNER=$${pair#*:} VIEW_DIR=$(CURDIR)/$(ECO_BUILD)/views || exit 1; \
	done

# The two rehearsals of the stage, built and judged from release 2.1's routed layouts with
# spares: each change set's layout, its test on the release's RTL, which must fail, a whole
# sign-off run of its configuration, the scan check of its netlist and flat timing across the
# hierarchy with the changed level. Their patches and edits are made on 2.1's sources and
# layouts (commit 2a3638d), where make rehearsals runs them; this tree's tracker, top and
# testbench differ, so here the target stops.
REHEARSALS := slice_stream top_ready
REHEARSAL_COMMIT := 2a3638dae7377ed1847e8ab774a45869883f3bb9
REHEARSAL_CORES ?= $(SIGNOFF_CORES)
rehearsal_scan_sdu_slice = scan-slice SCAN_SLICE_NETLIST=$(ECO_BUILD)/eco.v
rehearsal_scan_sdu_top = scan-top SCAN_TOP_NETLIST=$(ECO_BUILD)/eco.v
rehearsal_flat_sdu_slice = FLAT_SLICE_NETLIST=build/signoff/eco_$(ECO)/layout/final.v \
	FLAT_SLICE_SPEF_DIR=build/signoff/eco_$(ECO)/parasitics FLAT_PARTITION_LEFS="$(ECO_BUILD)/views/sdu_slice.lef \
	build/layout$(GRADE)/views_spares/sdu_tracker.lef"
rehearsal_flat_sdu_top = FLAT_TOP_NETLIST=build/signoff/eco_$(ECO)/layout/final.v \
	FLAT_TOP_SPEF_DIR=build/signoff/eco_$(ECO)/parasitics

.PHONY: rehearsals rehearsal
rehearsals:
	@if [ "$$(git rev-parse HEAD 2>/dev/null)" != $(REHEARSAL_COMMIT) ]; then \
	  echo "rehearsals: the change sets of eco/ are made on release 2.1; run them in a checkout of $(REHEARSAL_COMMIT)"; \
	  exit 1; fi
	@status=0; \
	for eco in $(REHEARSALS); do $(MAKE) --no-print-directory rehearsal ECO=$$eco || status=1; done; \
	exit $$status

rehearsal:
	@status=0; \
	run() { echo "== $(ECO): $$1"; shift; "$$@" > $(ECO_BUILD)/step.log 2>&1; code=$$?; tail -15 $(ECO_BUILD)/step.log; \
	  if [ $$code -ne 0 ]; then echo "FAIL $(ECO)"; status=1; fi; return $$code; }; \
	mkdir -p $(ECO_BUILD); \
	run "layout" $(MAKE) --no-print-directory eco-metal ECO=$(ECO) && \
	{ run "new test on the release's RTL" $(MAKE) --no-print-directory eco-release-test ECO=$(ECO); \
	  run "sign-off" signoff run eco/$(ECO)/signoff.toml -j $(REHEARSAL_CORES) $(REHEARSAL_FLAGS); \
	  run "scan" $(MAKE) --no-print-directory $(rehearsal_scan_$(ECO_LEVEL)); \
	  run "flat timing" $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_BUILD)/flat $(rehearsal_flat_$(ECO_LEVEL)); }; \
	exit $$status

# Bad change sets on the slice's routed database with spares: an absent spare, one of another
# kind, one used already, one beyond the reach bound and one with an open input. Each must stop
# the stage with its message before anything is written.
ECO_CASES := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/eco_metal/*/edits.tcl)))))
ECO_SELFTEST := build/eco/selftest
eco_case_flow = $(call spare_flow,sdu_slice) FLOW_VARIANT=eco_selftest

.PHONY: eco-metal-selftest
eco-metal-selftest:
	test -f $(call spare_results,sdu_slice)/6_final.odb
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST); \
	failed=0; \
	for case in $(ECO_CASES); do \
	  expect="$$(cat tests/cases/eco_metal/$$case/expect)"; \
	  if $(eco_case_flow) run RUN_SCRIPT=$(LAYOUT)/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=eco_selftest_$$case \
	      ECO_SOURCE=../spares ECO_EDITS=$(CURDIR)/tests/cases/eco_metal/$$case/edits.tcl ECO_REACH=$(ECO_REACH) \
	      CORNERS='slow fast' ECO_RELEASE_SLACK=$(route_dir_sdu_slice)/spare_slack.tsv > $(ECO_SELFTEST)/$$case.log 2>&1; then \
	    echo "FAIL  $$case: the stage did not stop"; failed=$$((failed + 1)); \
	  elif grep -q "change set stopped: .*$$expect" $(ECO_SELFTEST)/$$case.log \
	      && test ! -e $(LAYOUT_BUILD)/sdu_slice/results/asap7/sdu_slice/eco_selftest/5_route.odb; then \
	    echo "pass  $$case: $$(grep -o 'change set stopped: .*' $(ECO_SELFTEST)/$$case.log | head -1)"; \
	  else \
	    echo "FAIL  $$case: stopped without the message '$$expect'"; grep -m2 "ERROR\|Error" $(ECO_SELFTEST)/$$case.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(ECO_CASES)) bad change sets did not stop the stage as they must"; \
	test $$failed -eq 0 -a $(words $(ECO_CASES)) -gt 0

# The edits of a change set that names its cells in change.json are generated from it on the
# release's layout with spares (flow/eco_edits.py), which takes the nearest unused spares.
eco_edits_lefs_sdu_top = --lef $(SPARE_VIEWS)/sdu_slice.lef --lef $(SPARE_VIEWS)/sdu_tracker.lef

.PHONY: eco-edits
eco-edits:
	test -f eco/$(ECO)/change.json
	python3 $(LAYOUT)/eco_edits.py --change eco/$(ECO)/change.json --def $(route_dir_$(ECO_LEVEL))/spared.def \
		--netlist $(route_dir_$(ECO_LEVEL))/spared.v $(eco_edits_lefs_$(ECO_LEVEL)) --out eco/$(ECO)/edits.tcl
