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
