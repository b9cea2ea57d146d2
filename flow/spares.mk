# spare cells of each level's routed layout, with the critical-logic list of the spare stage
SPARES_SLICE_DEF ?= build/layout$(GRADE)/sdu_slice/spared.def
SPARES_SLICE_SLACK ?= build/layout$(GRADE)/sdu_slice/spare_slack.tsv
SPARES_TRACKER_DEF ?= build/layout$(GRADE)/sdu_tracker/routed/spared.def
SPARES_TRACKER_SLACK ?= build/layout$(GRADE)/sdu_tracker/routed/spare_slack.tsv
SPARES_TOP_DEF ?= build/layout$(GRADE)/sdu_top/spared.def
SPARES_TOP_SLACK ?= build/layout$(GRADE)/sdu_top/spare_slack.tsv
SPARES_SLICE_LEF ?= build/layout$(GRADE)/views_spares/sdu_slice.lef
SPARES_TRACKER_LEF ?= build/layout$(GRADE)/views_spares/sdu_tracker.lef
SPARES_DIR := build/targets

# The partitions hold spares for 2% of their logic cells. The top is held to a count, 2% of
# the 15,112 logic cells of its 2.0 layout.
SPARES_SHARE ?= 2.0
SPARES_TOP_COUNT ?= 302
SPARES_REACH ?= 20
SPARES_DENSE_SLACK ?= 80
SPARES_DENSE_REACH ?= 5
spares_bounds = --reach $(SPARES_REACH) --dense-slack $(SPARES_DENSE_SLACK) --dense-reach $(SPARES_DENSE_REACH)

.PHONY: spares spares-slice spares-tracker spares-top spares-selftest

# every level runs and prints its lines before the result is taken
spares:
	@status=0; \
	for level in slice tracker top; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spares-$$level || status=1; \
	done; \
	exit $$status

spares-slice:
	@mkdir -p $(SPARES_DIR) && rm -f $(SPARES_DIR)/spares_slice.tsv
	python3 flow/check_spares.py slice --def $(SPARES_SLICE_DEF) --slack $(SPARES_SLICE_SLACK) $(spares_bounds) \
		--min-share $(SPARES_SHARE) --list $(SPARES_DIR)/spares_slice.tsv 2>&1 | tee $(SPARES_DIR)/spares_slice.log; \
		exit $${PIPESTATUS[0]}

spares-tracker:
	@mkdir -p $(SPARES_DIR) && rm -f $(SPARES_DIR)/spares_tracker.tsv
	python3 flow/check_spares.py tracker --def $(SPARES_TRACKER_DEF) --slack $(SPARES_TRACKER_SLACK) $(spares_bounds) \
		--min-share $(SPARES_SHARE) --list $(SPARES_DIR)/spares_tracker.tsv 2>&1 | tee $(SPARES_DIR)/spares_tracker.log; \
		exit $${PIPESTATUS[0]}

spares-top:
	@mkdir -p $(SPARES_DIR) && rm -f $(SPARES_DIR)/spares_top.tsv
	python3 flow/check_spares.py top --def $(SPARES_TOP_DEF) --slack $(SPARES_TOP_SLACK) $(spares_bounds) \
		--lef $(SPARES_SLICE_LEF) --lef $(SPARES_TRACKER_LEF) --min-count $(SPARES_TOP_COUNT) \
		--list $(SPARES_DIR)/spares_top.tsv 2>&1 | tee $(SPARES_DIR)/spares_top.log; exit $${PIPESTATUS[0]}

# The slice's spared layout must pass. Two bad copies are made from it: one without the regular
# cluster whose loss opens the widest gap, and one whose dense cluster that the critical logic
# leans on most has lost a kind. Each must exit 1 with every FAIL line that its maker names.
# Each small case under tests/cases/spares gives its arguments, its exact FAIL lines (none for
# a pass), its exit code when that is 2 and lines that the output must hold.
SPARES_SELFTEST := $(SPARES_DIR)/spares_selftest
SPARE_CASES := $(sort $(dir $(wildcard tests/cases/spares/*/args)))
spares_slice = slice --slack $(SPARES_SLICE_SLACK) $(spares_bounds)

# the small cases, each run and compared with its expected lines; adds to failed
define spare_cases
for case in $(SPARE_CASES); do \
	name=$$(basename $$case); \
	log=$(SPARES_SELFTEST)/$$name.log; \
	python3 flow/check_spares.py $$(cat $$case/args) > $$log 2>&1; \
	status=$$?; \
	grep '^FAIL' $$log > $$log.fail; \
	if [ -f $$case/status ]; then expected=$$(cat $$case/status); \
	elif [ -s $$case/expect ]; then expected=1; else expected=0; fi; \
	missing=0; \
	if [ -f $$case/lines ]; then \
		while read -r line; do grep -qxF -- "$$line" $$log || missing=1; done < $$case/lines; \
	fi; \
	if [ $$status -eq $$expected ] && [ $$missing -eq 0 ] && cmp -s $$case/expect $$log.fail; then \
		echo "pass  $$name (exit $$status)"; \
	else \
		echo "FAIL  $$name (exit $$status, expected $$expected)"; \
		diff $$case/expect $$log.fail | sed 's/^/    /'; \
		failed=$$((failed + 1)); \
	fi; \
done
endef

spares-selftest:
	@rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)
	@failed=0; \
	python3 flow/check_spares.py $(spares_slice) --def $(SPARES_SLICE_DEF) --min-share $(SPARES_SHARE) \
		> $(SPARES_SELFTEST)/good.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "pass  the slice's spared layout passes"; \
	else \
		echo "FAIL  the slice's spared layout exits $$status, not 0"; \
		grep '^FAIL' $(SPARES_SELFTEST)/good.log | sed 's/^/    /'; \
		failed=$$((failed + 1)); \
	fi; \
	for bad in cluster kind; do \
		made=$(SPARES_SELFTEST)/without_$$bad; \
		if ! python3 flow/check_spares.py $(spares_slice) --def $(SPARES_SLICE_DEF) --make-bad $$bad --out $$made.def \
				> $$made.made 2>&1; then \
			echo "FAIL  no layout without a $$bad made"; \
			sed 's/^/    /' $$made.made; \
			failed=$$((failed + 1)); \
			continue; \
		fi; \
		grep '^FAIL' $$made.made > $$made.expect; \
		python3 flow/check_spares.py $(spares_slice) --def $$made.def --min-share $(SPARES_SHARE) > $$made.log 2>&1; \
		status=$$?; \
		missing=0; \
		while read -r line; do \
			grep -qF -- "$$line" $$made.log || { echo "    missing: $$line"; missing=1; }; \
		done < $$made.expect; \
		if [ $$status -eq 1 ] && [ -s $$made.expect ] && [ $$missing -eq 0 ]; then \
			echo "pass  without a $$bad ($$(grep -v '^FAIL' $$made.made | sed 's/^# //'), exit 1)"; \
		else \
			echo "FAIL  without a $$bad: exit $$status, expected 1 with $$(wc -l < $$made.expect) FAIL lines"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	$(spare_cases); \
	echo "$$failed of $$(( $(words $(SPARE_CASES)) + 3 )) spare checks failed"; \
	test $$failed -eq 0 -a $(words $(SPARE_CASES)) -gt 0

# the small cases alone, which need no layout, for CI
.PHONY: spares-cases
spares-cases:
	@mkdir -p $(SPARES_SELFTEST); \
	failed=0; \
	$(spare_cases); \
	echo "$$failed of $(words $(SPARE_CASES)) small spare cases failed"; \
	test $$failed -eq 0 -a $(words $(SPARE_CASES)) -gt 0
