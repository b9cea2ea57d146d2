# The 900 MHz grade (release 2.0).
#
# The baseline: release 1.1's routed layouts timed at 1.111 ns with the grade's constraints,
# flat across the hierarchy in both modes at SS and FF with the failing setup endpoints listed
# and sorted into classes (flow/path_classes.py), and sign-off's timing, power and IR at each
# level with the grade's limits (configurations from flow/grade_baseline.py). GRADE_BASE is a
# build folder that holds 1.1's layouts and the whole sign-off runs of make signoff on them.
GRADE_BASE ?= $(CURDIR)/build
GRADE_BASELINE := build/grade/baseline
GRADE_CORES ?= 4
GRADE_PATHS ?= 50000

grade_flat_inputs = FLAT_TOP_NETLIST=$(GRADE_BASE)/signoff/sdu_top/layout/final.v \
	FLAT_TOP_SPEF_DIR=$(GRADE_BASE)/signoff/sdu_top/parasitics \
	FLAT_SLICE_NETLIST=$(GRADE_BASE)/signoff/sdu_slice/layout/final.v \
	FLAT_SLICE_SPEF_DIR=$(GRADE_BASE)/signoff/sdu_slice/parasitics \
	FLAT_TRACKER_NETLIST=$(GRADE_BASE)/signoff/sdu_tracker/layout/final.v \
	FLAT_TRACKER_SPEF_DIR=$(GRADE_BASE)/signoff/sdu_tracker/parasitics

.PHONY: grade-baseline grade-baseline-flat grade-baseline-signoff
grade-baseline: grade-baseline-flat grade-baseline-signoff

# The flat verdict fails at this period, as it is expected to; the summary must still be
# written, and a crash or an unread input stops the target.
grade-baseline-flat:
	$(MAKE) --no-print-directory flat-sessions FLAT_DIR=$(GRADE_BASELINE)/flat \
		FLAT_SDC_func=constraints/sdu_top_900_func.sdc FLAT_PATH_LIST=$(GRADE_PATHS) $(grade_flat_inputs)
	python3 flow/flat_summary.py --dir $(GRADE_BASELINE)/flat --limits signoff/sdu_top_900.limits.toml \
		--partitions $(FLAT_SLICES) $(FLAT_TRACKER) > $(GRADE_BASELINE)/flat/summary.txt; \
	test $$? -le 1 && grep -q '^flat timing: ' $(GRADE_BASELINE)/flat/summary.txt
	cat $(GRADE_BASELINE)/flat/summary.txt
	python3 flow/path_classes.py --paths $(GRADE_BASELINE)/flat/func/SS/setup_paths.tsv \
		--out $(GRADE_BASELINE)/classes.tsv

# sign-off exits 1 on a failing check, which is expected here, and 2 when it cannot run
grade-baseline-signoff:
	for level in sdu_slice sdu_tracker sdu_top; do \
	  python3 flow/grade_baseline.py --level $$level --base $(GRADE_BASE) --out $(GRADE_BASELINE) \
	    --reports $(GRADE_BASELINE)/signoff || exit 1; \
	  signoff run $(GRADE_BASELINE)/$${level}_900.toml -j $(GRADE_CORES) --only timing,power,ir \
	    --out $(GRADE_BASELINE)/signoff/$${level}_900; \
	  test $$? -le 1 || exit 1; \
	done

# Release 2.0 laid out: every level synthesized for 1.111 ns and laid out again by the same
# scripts in build/layout_900, in 1.1's outlines, pins, grid and M6 bands, with release 1.0
# laid out from its commit as the start of the top's frozen check. Release 1.0 goes on cores
# of its own beside the partitions; the rest runs in turn, since each part reads what the one
# before it built.
RELEASE_1_0_CPUS ?= 4-7

.PHONY: grade-layout grade-release-1.0 grade-partitions
grade-layout:
	$(MAKE) --no-print-directory -j2 grade-release-1.0 grade-partitions
	$(MAKE) --no-print-directory views GRADE=_900
	$(MAKE) --no-print-directory route-top GRADE=_900
	$(MAKE) --no-print-directory views-top GRADE=_900
	$(MAKE) --no-print-directory -j2 grade-spares-slice grade-spares-tracker
	$(MAKE) --no-print-directory spares-top-layout GRADE=_900

# release 2.1's spares in the partitions, each on cores of its own
.PHONY: grade-spares-slice grade-spares-tracker
grade-spares-slice:
	$(MAKE) --no-print-directory spares-slice-layout GRADE=_900

grade-spares-tracker:
	$(MAKE) --no-print-directory spares-tracker-layout GRADE=_900 LAYOUT_CPUS=$(RELEASE_1_0_CPUS)

grade-release-1.0:
	$(MAKE) --no-print-directory release-1.0 LAYOUT_CPUS=$(RELEASE_1_0_CPUS)

grade-partitions:
	$(MAKE) --no-print-directory synth equiv GRADE=_900
	$(MAKE) --no-print-directory route-slice GRADE=_900
	$(MAKE) --no-print-directory route-tracker GRADE=_900

# The neighbours and the chip floorplan are laid out from 1.1's top: its abstract's outline and
# pins, its pin orders and its external delays must stay as they are. 1.1's top is 1.0's byte
# for byte, so 1.0's layout in build/release-1.0 stands for it, and 1.1's constraints come
# from its commit. The abstract's obstructions follow the top's new routing and are listed,
# not judged.
RELEASE_1_1_COMMIT := e6fe1b274be4761f6cb0b07795df88ad366a7294
GRADE_INTERFACE := build/grade/interface
GRADE_TOP_LEF ?= build/layout_900/views_spares/sdu_top.lef
GRADE_PINS ?= $(GRADE_INTERFACE)/pins
GRADE_SDC ?= constraints/sdu_top_900_func.sdc
OLD_TOP_LEF ?= $(RELEASE_1_0)/build/layout/views/sdu_top.lef
OLD_PINS ?= $(RELEASE_1_0)/build/pins

# the lines that give the neighbours' delays, drives and loads, in order
external_delays = grep -E '^set_(input|output)_delay|^set_driving_cell|^set_load' $(1)

# Release 3.0's second probe lane: the one-lane port's pins become bit 0 of its buses, in
# their places, and the second lane's pins are new.
INTERFACE_RENAMED := --renamed l2_prb_valid=l2_prb_valid[0] --renamed l2_prb_credit=l2_prb_credit[0] \
	--renamed l2_prs_valid=l2_prs_valid[0]
INTERFACE_ADDED := --added 'l2_(prb_valid|prb_credit|prs_valid)\[1\]|l2_prb_line\[(4[0-9]|[5-7][0-9])\]'

define grade_interface
status=0; \
$(call compare_abstract,$(1),$(OLD_TOP_LEF)) --pins-only $(INTERFACE_RENAMED) $(INTERFACE_ADDED) || status=1; \
python3 flow/compare_pin_orders.py --new $(2) --old $(OLD_PINS) $(INTERFACE_RENAMED) $(INTERFACE_ADDED) || status=1; \
git show $(RELEASE_1_1_COMMIT):constraints/sdu_top_func.sdc > $(GRADE_INTERFACE)/sdu_top_func_1.1.sdc || status=1; \
if diff <($(call external_delays,$(3))) <($(call external_delays,$(GRADE_INTERFACE)/sdu_top_func_1.1.sdc)) > /dev/null \
  && test -n "$$($(call external_delays,$(3)))"; then echo "same     external delays in $(3)"; \
else echo "DIFFERS  external delays in $(3) from 1.1's"; status=1; fi; \
exit $$status
endef

.PHONY: grade-interface grade-interface-selftest
grade-interface:
	mkdir -p $(GRADE_INTERFACE)
	$(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=build/layout_900/sdu_top/spared.def PIN_ORDER_DIR=$(GRADE_PINS)
	$(call grade_interface,$(GRADE_TOP_LEF),$(GRADE_PINS),$(GRADE_SDC))

# Bad copies of the grade's own files that must fail: the top's abstract with one pin moved by
# one track, the same with one new pin under a name that the second probe lane does not have, a
# pin file with two pins swapped, and the constraints with one external delay changed.
GRADE_INTERFACE_TEST := $(GRADE_INTERFACE)/selftest
grade-interface-selftest:
	rm -rf $(GRADE_INTERFACE_TEST) && mkdir -p $(GRADE_INTERFACE_TEST)/pins
	$(MAKE) --no-print-directory pin-order PIN_ORDER_DEF=build/layout_900/sdu_top/spared.def PIN_ORDER_DIR=$(GRADE_PINS)
	awk '/^ *PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$3 = $$3 + 0.072; $$5 = $$5 + 0.072; done = 1 } { print }' \
		$(GRADE_TOP_LEF) > $(GRADE_INTERFACE_TEST)/sdu_top.lef
	sed 's/l2_prb_line\[79\]/l2_prb_line[80]/' $(GRADE_TOP_LEF) > $(GRADE_INTERFACE_TEST)/sdu_top_renamed.lef
	! cmp -s $(GRADE_TOP_LEF) $(GRADE_INTERFACE_TEST)/sdu_top_renamed.lef
	cp $(GRADE_PINS)/* $(GRADE_INTERFACE_TEST)/pins/
	first=$$(ls $(GRADE_PINS) | grep -v edges | head -1); \
	awk 'NR == 2 { second = $$0; next } NR == 3 { print; print second; next } { print }' \
		$(GRADE_PINS)/$$first > $(GRADE_INTERFACE_TEST)/pins/$$first
	sed '0,/-max 650 /s//-max 640 /' $(GRADE_SDC) > $(GRADE_INTERFACE_TEST)/sdu_top_func.sdc
	@status=0; \
	for case in "$(GRADE_INTERFACE_TEST)/sdu_top.lef $(GRADE_PINS) $(GRADE_SDC)" \
	    "$(GRADE_INTERFACE_TEST)/sdu_top_renamed.lef $(GRADE_PINS) $(GRADE_SDC)" \
	    "$(GRADE_TOP_LEF) $(GRADE_INTERFACE_TEST)/pins $(GRADE_SDC)" \
	    "$(GRADE_TOP_LEF) $(GRADE_PINS) $(GRADE_INTERFACE_TEST)/sdu_top_func.sdc"; do \
	  set -- $$case; \
	  if $(MAKE) --no-print-directory grade-interface-case CASE_LEF=$$1 CASE_PINS=$$2 CASE_SDC=$$3 \
	      > $(GRADE_INTERFACE_TEST)/case.log 2>&1; then \
	    echo "grade-interface-selftest: $$case passed"; status=1; \
	  else grep -h "FAIL\|DIFFERS" $(GRADE_INTERFACE_TEST)/case.log | head -2; fi; \
	done; \
	if $(MAKE) --no-print-directory grade-interface-case CASE_LEF=$(GRADE_TOP_LEF) CASE_PINS=$(GRADE_PINS) CASE_SDC=$(GRADE_SDC) \
	    > $(GRADE_INTERFACE_TEST)/good.log 2>&1; then echo "grade-interface-selftest: the grade's own files pass"; \
	else echo "grade-interface-selftest: the grade's own files fail"; status=1; fi; \
	if [ $$status = 0 ]; then echo "grade-interface-selftest: all four bad copies fail"; fi; \
	exit $$status

.PHONY: grade-interface-case
grade-interface-case:
	mkdir -p $(GRADE_INTERFACE)
	@$(call grade_interface,$(CASE_LEF),$(CASE_PINS),$(CASE_SDC))

# The hand-off of release 2.0 in build/handoff, from the grade's layouts and, as make signoff
# has them, the parasitics of the whole sign-off runs, or sign-off's extraction alone
# (HANDOFF_SIGNOFF=extract, the default of a hand-off run alone).
.PHONY: handoff handoff-changes handoff-2.0-manifest
handoff:
	$(MAKE) --no-print-directory grade-layout
	$(MAKE) --no-print-directory handoff-views GRADE=_900
	cp doc/budgets.rst build/handoff/budgets.rst

# The files of 2.1's hand-off that differ from 2.0's (flow/handoff_diff.py), in
# build/handoff-changes.txt, against the manifest of 2.0's hand-off in runs/handoff-2.0.sha256.
handoff-changes:
	test -d build/handoff
	python3 flow/handoff_diff.py --new build/handoff --old-manifest runs/handoff-2.0.sha256 --out build/handoff-changes.txt

# The manifest of 2.0's hand-off, from a folder that holds it, such as the hand-off of 2.0's
# release build: make handoff-2.0-manifest HANDOFF_2_0=/path/to/build/handoff
HANDOFF_2_0 ?=
HANDOFF_2_0_NAME ?= $(HANDOFF_2_0)
handoff-2.0-manifest:
	test -d "$(HANDOFF_2_0)"
	{ echo "# SHA-256 of each file of release 2.0's hand-off, of its bytes and of its bytes without the writers' dates,"; \
	  echo "# written by make handoff-2.0-manifest (flow/handoff_diff.py --write-manifest) from $(HANDOFF_2_0_NAME)"; } \
		> runs/handoff-2.0.sha256.part
	python3 flow/handoff_diff.py --new $(HANDOFF_2_0) --write-manifest build/handoff-2.0.manifest
	cat build/handoff-2.0.manifest >> runs/handoff-2.0.sha256.part
	mv runs/handoff-2.0.sha256.part runs/handoff-2.0.sha256
