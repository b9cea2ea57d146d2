LEVELS := sdu_slice sdu_tracker sdu_top
# The speed grade that synthesis, layout, sign-off and the checks take: _900 for the 900 MHz
# grade of release 2.0, which this tree holds. Release 1.1, the 800 MHz grade, builds from its
# commit; its constraints and sign-off configurations stay here for make grade-baseline.
GRADE ?= _900
export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

# A target whose recipe fails is removed, so that a stage that fails after writing it, as
# synthesis can at its summary lines, is not taken as done.
.DELETE_ON_ERROR:

# checks that sign-off runs on the sources at every landing
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# the slice's netlist and DEF after global placement, named by the layout fragments
PLACED_SLICE_NETLIST ?= build/layout$(GRADE)/sdu_slice/placed.v
PLACED_SLICE_DEF ?= $(CURDIR)/build/layout$(GRADE)/sdu_slice/placed.def

.PHONY: all synth equiv early function ci ci-steps signoff
all: synth

include flow/stamps.mk
include tools/synth.mk
-include tools/fourstate.mk
-include tools/layout.mk
-include flow/layout.mk
-include flow/spare_layout.mk
-include flow/eco.mk
-include flow/eco_metal.mk
-include flow/spares.mk
-include flow/guards.mk
-include flow/pin_order.mk
-include tb/bench.mk
-include tools/netlist_sim.mk
-include tools/scan.mk
-include proto/model.mk
-include flow/targets.mk
-include flow/flat.mk
-include flow/release.mk
-include flow/grade.mk

synth: $(SYNTH_DIR)/summary.txt

equiv: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/equiv.pass)

# sign-off on the sources, each level in its own folder beside whole runs
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

function: $(foreach level,$(LEVELS),function-$(level))

function-%:
	signoff run signoff/$*$(GRADE).toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/$*$(GRADE).function

# constraints and taps before routing: the slice on its placed DEF, the others on their netlists
early: $(foreach level,$(LEVELS),early-$(level))

early-sdu_slice: $(PLACED_SLICE_DEF)
	signoff run signoff/sdu_slice$(GRADE).toml -j $(SIGNOFF_CORES) --early $(PLACED_SLICE_DEF)

early-%: $(SYNTH_DIR)/%/synth.v
	signoff run signoff/$*$(GRADE).toml -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/$*/synth.v

floorplan-check:
	python3 flow/check_floorplan.py --chains --build build/layout$(GRADE)

# The layout names the netlists by their absolute paths. Each is named here, so that make
# does not take it for an intermediate file, which it would not build again once deleted.
$(foreach level,$(LEVELS),$(CURDIR)/$(SYNTH_DIR)/$(level)/synth.v): $(CURDIR)/$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/synth.v
	@:

# Every level of release 2.1 from the sources to GDS (make grade-layout): release 2.0's
# layouts, the 900 MHz grade, with release 1.0 laid out from its commit for the top's interface
# check, and then the spare cells seeded into each level. A whole sign-off run of each level
# follows in turn, then the project's own checks on the layouts with spares, the hand-off
# views, and the list of hand-off files that differ from 2.0's. Every part runs, and any
# failure fails the target. The rehearsals of the metal-only ECO stage run after it, with
# make rehearsals.
GRADE_LEVELS := sdu_slice_900 sdu_tracker_900 sdu_top_900
OWN_CHECKS := release-2.0-start release-2.0-start-selftest fourstate scan scan-broken netlist-latency \
	netlist-latency-broken targets targets-selftest spares-selftest eco-metal-selftest flat-timing flat-selftest pin-order-selftest \
	guards-selftest grade-interface grade-interface-selftest handoff-diff-selftest

signoff:
	$(MAKE) grade-layout
	status=0; \
	for level in $(GRADE_LEVELS); do signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check GRADE=_900 || { echo "FAIL $$check"; status=1; }; done; \
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF=whole || { echo "FAIL handoff"; status=1; }; \
	$(MAKE) --no-print-directory handoff-changes || { echo "FAIL handoff-changes"; status=1; }; \
	exit $$status

# Every step runs and leaves its log in build/ci, steps that need another wait
# for it, and the count of passed and failed steps is the last line.
CI_STEPS := function-sdu_slice function-sdu_tracker function-sdu_top synth place-slice placed-equiv \
	early-sdu_slice early-sdu_tracker early-sdu_top floorplan-check guards-selftest pin-order-selftest handoff-diff-selftest \
	spares-cases
CI_JOBS ?= 4

ci-place-slice: ci-synth
ci-placed-equiv ci-early-sdu_slice ci-floorplan-check: ci-place-slice
ci-early-sdu_tracker ci-early-sdu_top ci-guards-selftest: ci-synth

ci-%:
	@mkdir -p build/ci
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result" > build/ci/$*.status; \
	echo "$$result $* ($$(( $$(date +%s) - start )) s)"; \
	if [ $$result = FAIL ]; then tail -15 build/ci/$*.log | sed 's/^/    /'; fi

ci:
	@rm -rf build/ci
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=$$(grep -l PASS build/ci/*.status | wc -l); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	test $$failed -eq 0
