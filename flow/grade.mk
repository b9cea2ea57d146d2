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
