
NETSIM_DIR := build/scansim
NETSIM_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1

# final netlists of each level with its spares, with the placed top until the routed one exists
NETSIM_TOP_NETLIST ?= $(firstword $(wildcard build/layout$(GRADE)/sdu_top/spared.v) build/layout$(GRADE)/sdu_top/placed.v)
NETSIM_SLICE_NETLIST ?= build/layout$(GRADE)/sdu_slice/spared.v
NETSIM_TRACKER_NETLIST ?= build/layout$(GRADE)/sdu_tracker/routed/spared.v

# The kit models only its RVT cells, and its fill, tap and decap cells as empty modules.
# The netlists also hold LVT and SLVT cells, so copies under their names are made here.
NETSIM_RVT_MODELS := $(wildcard $(NETSIM_STDCELL)/asap7sc7p5t_*_RVT_*.v) $(NETSIM_STDCELL)/empty.v
NETSIM_VT_MODELS := $(foreach vt,L SL,$(patsubst $(NETSIM_STDCELL)/%.v,$(NETSIM_DIR)/cells/%_$(vt).v,$(NETSIM_RVT_MODELS)))
NETSIM_MODELS = $(NETSIM_RVT_MODELS) $(NETSIM_VT_MODELS) rtl/models/fakeregfile_64x64.sv

$(NETSIM_DIR)/cells/%_L.v: $(NETSIM_STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(NETSIM_DIR)/cells/%_SL.v: $(NETSIM_STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# zero delay: the cells' paths and timing checks are left out
NETSIM_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	--seed $(NETSIM_SEED)

# The netlists are taken as they lie, because a rule on them would start the layout in the middle of a check.
netsim_require = for netlist in $(1); do test -f $$netlist || { echo "$$netlist is missing"; exit 1; }; done

# release latency

NETSIM_LATENCY_DIR := $(NETSIM_DIR)/latency
NETSIM_LATENCY_LIMIT ?= 8
NETSIM_LATENCY_ARGS ?=
NETSIM_PARTITIONS = $(NETSIM_SLICE_NETLIST) $(NETSIM_TRACKER_NETLIST)

# The bench requires every output to be known once reset has ended, which data registers without
# reset meet only from a two-valued start, so the cells' registers start at random values as they
# do in the bench's own runs. The SRAM words still start unknown.
NETSIM_LATENCY_SIM = $(NETSIM_SIM) --top sdu_tb -initreg random:$(NETSIM_SEED) $(NETSIM_MODELS) rtl/sdu_pkg.sv $(BENCH_FILES) \
	+test=latency +period_ns=$(BENCH_PERIOD_NS)

# $(1) run name, $(2) top netlist, $(3) more plusargs; the status is 0 only for BENCH PASS and a figure within the limit
define netsim_latency
	start=$$(date +%s); rm -f $(NETSIM_LATENCY_DIR)/$(1).log; \
	echo "netlist-latency $(1): $(2) $(NETSIM_PARTITIONS)"; \
	$(NETSIM_LATENCY_SIM) $(2) $(NETSIM_PARTITIONS) $(3) > $(NETSIM_LATENCY_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(ERROR|FIGURE|BENCH)|release latency [0-9]+ cycles' $(NETSIM_LATENCY_DIR)/$(1).log; \
	figure=$$(sed -n 's/^FIGURE release_latency_cycles \([0-9]*\)$$/\1/p' $(NETSIM_LATENCY_DIR)/$(1).log); \
	echo "netlist-latency $(1): exit $$status after $$(( $$(date +%s) - start )) s, release latency $${figure:-missing}" \
	  "cycles against a limit of $(NETSIM_LATENCY_LIMIT), log in $(NETSIM_LATENCY_DIR)/$(1).log"; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(NETSIM_LATENCY_DIR)/$(1).log \
	  && test -n "$$figure" && test "$$figure" -le $(NETSIM_LATENCY_LIMIT)
endef

.PHONY: netlist-latency netlist-latency-broken

netlist-latency: $(NETSIM_VT_MODELS)
	@$(call netsim_require,$(NETSIM_TOP_NETLIST) $(NETSIM_PARTITIONS))
	@mkdir -p $(NETSIM_LATENCY_DIR)
	@$(call netsim_latency,final,$(NETSIM_TOP_NETLIST),$(NETSIM_LATENCY_ARGS))

# Two register stages on every slice's released input must fail the run. The error limit is raised
# so that the bench reaches its figure.
netlist-latency-broken: $(NETSIM_VT_MODELS)
	@$(call netsim_require,$(NETSIM_TOP_NETLIST) $(NETSIM_PARTITIONS))
	@mkdir -p $(NETSIM_LATENCY_DIR)
	@python3 tests/latency/add_release_stages.py --stages 2 $(NETSIM_TOP_NETLIST) $(NETSIM_LATENCY_DIR)/top_two_stages.v
	@if $(call netsim_latency,two_stages,$(NETSIM_LATENCY_DIR)/top_two_stages.v,+max_errors=20); then \
	  echo "netlist-latency-broken: the run with two added stages passed"; exit 1; \
	fi; \
	grep -q '^ERROR .*release latency of' $(NETSIM_LATENCY_DIR)/two_stages.log \
	  || { echo "netlist-latency-broken: the run failed, but not on the latency"; exit 1; }; \
	echo "netlist-latency-broken: the run with two added stages fails, as it must"
