# Release 1.0 laid out again from its commit, in a checkout of its own under build/. Its routed
# top, which release 1.1 kept byte for byte, is the start of the top's frozen check, and its
# abstract and pin orders stand for 1.1's in make grade-interface.
RELEASE_1_0_COMMIT := 867186e599598828d0ac3ebcaf434a2e4a9f3b18
RELEASE_1_0 := build/release-1.0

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

# $(1) lists pairs of files or folders, the new one first, that must be equal byte for byte
define same_files
status=0; \
for pair in $(1); do \
  if diff -r -q $${pair%%=*} $${pair##*=} > /dev/null; then echo "same     $${pair%%=*}"; \
  else echo "DIFFERS  $${pair%%=*} from $${pair##*=}"; status=1; fi; \
done; \
exit $$status
endef

TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
compare_abstract = python3 flow/compare_abstract.py --tech $(TECH_LEF) --new $(1) --old $(2)

.PHONY: handoff-diff-selftest
handoff-diff-selftest:
	python3 tests/cases/handoff_diff/selftest.py
