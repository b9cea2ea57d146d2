# Release 1.1 is an ECO on release 1.0. The RTL and testbench of 1.0 stay in rtl/ and tb/,
# and the changes since are patches in eco/, applied in name order to a copy.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

define eco_source
rm -rf $(ECO_SRC)
mkdir -p $(ECO_SRC)
cp -r rtl tb $(ECO_SRC)/
for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
touch $(ECO_SRC)/applied.done
endef

$(ECO_SRC)/applied.done: $(call commands,eco_source,$(eco_source)) $(call content,$(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.v))
	$(eco_source)

.PHONY: eco-source eco-bench
eco-source: $(ECO_SRC)/applied.done

# the testbench on the patched sources, with the runs that the patches add
ECO_BENCH_RUNS := $(BENCH_RUNS) test=l2_order
design_list = $(shell python3 -c 'import json, sys; print(" ".join(eval("json.load(open(sys.argv[1]))" + sys.argv[2])))' $(1) '$(2)')

eco-bench: eco-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
		BENCH_RTL="$(call design_list,designs/sdu_top_eco.json,["files"]) rtl/models/fakeregfile_64x64.sv" \
		BENCH_FILES="$(call design_list,designs/sdu_top_eco.json,["bench"]["files"])"

# Release 1.0 laid out again from its commit, in a checkout of its own under build/. Its
# databases are the start of the ECO and of sign-off's frozen check.
RELEASE_1_0_COMMIT := 867186e599598828d0ac3ebcaf434a2e4a9f3b18
RELEASE_1_0 := build/release-1.0
RELEASE_1_0_LAYOUT := $(RELEASE_1_0)/build/layout

.PHONY: release-1.0
release-1.0:
	git cat-file -e $(RELEASE_1_0_COMMIT)^{commit}
	if [ "$$(cat $(RELEASE_1_0)/commit 2>/dev/null)" != $(RELEASE_1_0_COMMIT) ]; then \
	  rm -rf $(RELEASE_1_0) && mkdir -p $(RELEASE_1_0) && \
	  git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0) && \
	  echo $(RELEASE_1_0_COMMIT) > $(RELEASE_1_0)/commit; \
	fi
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_0) synth equiv route-slice route-tracker views route-top \
		LAYOUT_CPUS=$(LAYOUT_CPUS) LAYOUT_THREADS=$(LAYOUT_THREADS)

# the tracker synthesized from the patched RTL, and proved equal to it
ECO_SYNTH := $(ECO_DIR)/synth
ECO_TRACKER_NETLIST := $(CURDIR)/$(ECO_SYNTH)/sdu_tracker/synth.v

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH)/sdu_tracker/synth.v $(ECO_SYNTH)/sdu_tracker/equiv.pass \
		SYNTH_DIR=$(ECO_SYNTH) SYNTH_DESIGN_sdu_tracker=designs/sdu_tracker_eco.json
