# final layouts of each level, with their spares, held to the targets that sign-off does not judge
TARGETS_SLICE_DEF ?= build/layout$(GRADE)/sdu_slice/spared.def
TARGETS_SLICE_NETLIST ?= build/layout$(GRADE)/sdu_slice/spared.v
TARGETS_TRACKER_DEF ?= build/layout$(GRADE)/sdu_tracker/routed/spared.def
TARGETS_TRACKER_NETLIST ?= build/layout$(GRADE)/sdu_tracker/routed/spared.v
TARGETS_TOP_DEF ?= build/layout$(GRADE)/sdu_top/spared.def
TARGETS_TOP_NETLIST ?= build/layout$(GRADE)/sdu_top/spared.v
# the partition abstracts that the top is built on
TARGETS_SLICE_LEF ?= build/layout$(GRADE)/views_spares/sdu_slice.lef
TARGETS_TRACKER_LEF ?= build/layout$(GRADE)/views_spares/sdu_tracker.lef
TARGETS_DIR := build/targets

.PHONY: targets targets-slice targets-tracker targets-top targets-selftest

# every level runs and prints its lines before the result is taken, the spare cells' as well
targets:
	@status=0; \
	for level in slice tracker top; do \
		$(MAKE) --no-print-directory targets-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory spares || status=1; \
	exit $$status

targets-slice:
	@mkdir -p $(TARGETS_DIR)
	python3 flow/check_targets.py slice --def $(TARGETS_SLICE_DEF) --netlist $(TARGETS_SLICE_NETLIST) \
		2>&1 | tee $(TARGETS_DIR)/slice.log; exit $${PIPESTATUS[0]}

targets-tracker:
	@mkdir -p $(TARGETS_DIR)
	python3 flow/check_targets.py tracker --def $(TARGETS_TRACKER_DEF) --netlist $(TARGETS_TRACKER_NETLIST) \
		2>&1 | tee $(TARGETS_DIR)/tracker.log; exit $${PIPESTATUS[0]}

targets-top:
	@mkdir -p $(TARGETS_DIR)
	python3 flow/check_targets.py top --def $(TARGETS_TOP_DEF) --netlist $(TARGETS_TOP_NETLIST) \
		--lef $(TARGETS_SLICE_LEF) --lef $(TARGETS_TRACKER_LEF) 2>&1 | tee $(TARGETS_DIR)/top.log; exit $${PIPESTATUS[0]}

# Each case under tests/cases/targets names its arguments and the exact FAIL lines that it
# must print. A case with no FAIL lines must pass, one with some must exit 1 with exactly those.
TARGET_CASES := $(sort $(dir $(wildcard tests/cases/targets/*/args)))

targets-selftest:
	@mkdir -p $(TARGETS_DIR)/selftest
	@failed=0; \
	for case in $(TARGET_CASES); do \
		name=$$(basename $$case); \
		log=$(TARGETS_DIR)/selftest/$$name.log; \
		python3 flow/check_targets.py $$(cat $$case/args) > $$log 2>&1; \
		status=$$?; \
		grep '^FAIL' $$log > $$log.fail; \
		if [ -s $$case/expect ]; then expected=1; else expected=0; fi; \
		if [ $$status -eq $$expected ] && cmp -s $$case/expect $$log.fail; then \
			echo "pass  $$name (exit $$status)"; \
		else \
			echo "FAIL  $$name (exit $$status, expected $$expected)"; \
			diff $$case/expect $$log.fail | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$failed of $(words $(TARGET_CASES)) cases failed"; \
	test $$failed -eq 0 -a $(words $(TARGET_CASES)) -gt 0
