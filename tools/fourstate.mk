
FOURSTATE_DIR := build/fourstate
FOURSTATE_BENCH := tests/cases/fourstate/sdu_fourstate_tb.sv
FOURSTATE_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_THREADS ?= 4
FOURSTATE_SEED ?= 1
FOURSTATE_ARGS ?=

# a copy of the tree (rtl/ beneath it) can stand in for the sources, and other netlists for the built ones
FOURSTATE_ROOT ?= .
FOURSTATE_RTL = $(addprefix $(FOURSTATE_ROOT)/,$(call level_files,sdu_top) rtl/models/fakeregfile_64x64.sv)
FOURSTATE_NETLISTS ?= build/layout$(GRADE)/sdu_top/spared.v build/layout$(GRADE)/sdu_slice/spared.v build/layout$(GRADE)/sdu_tracker/routed/spared.v

# The kit models only its RVT cells, and its fill, tap and decap cells as empty modules. The
# netlists also hold LVT and SLVT cells, which act alike, so copies under their names are made
# here, outside the repository.
FOURSTATE_RVT_MODELS := $(wildcard $(FOURSTATE_STDCELL)/asap7sc7p5t_*_RVT_*.v) $(FOURSTATE_STDCELL)/empty.v
FOURSTATE_VT_MODELS := $(foreach vt,L SL,$(patsubst $(FOURSTATE_STDCELL)/%.v,$(FOURSTATE_DIR)/cells/%_$(vt).v,$(FOURSTATE_RVT_MODELS)))

$(FOURSTATE_DIR)/cells/%_L.v: $(FOURSTATE_STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(FOURSTATE_DIR)/cells/%_SL.v: $(FOURSTATE_STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# registers start at X, and with no delays annotated the cells' paths and timing checks are left out
FOURSTATE_SIM = poppy sim --top sdu_fourstate_tb -nospecify --timescale 1ns/1ps \
	--threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) --seed $(FOURSTATE_SEED)

# a run passes only on exit code 0 together with the bench's pass line
define fourstate_run
	@mkdir -p $(FOURSTATE_DIR)
	@start=$$(date +%s%N); \
	$(FOURSTATE_SIM) $(2) $(FOURSTATE_BENCH) $(FOURSTATE_ARGS) > $(FOURSTATE_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL|unknown|checked|FOURSTATE)' $(FOURSTATE_DIR)/$(1).log; \
	echo "fourstate-$(1): exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $(FOURSTATE_DIR)/$(1).log"; \
	test $$status -eq 0 && grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/$(1).log
endef

.PHONY: fourstate fourstate-rtl fourstate-netlist

fourstate: fourstate-rtl fourstate-netlist

# the clock gate is the kit's cell, as in the netlists
fourstate-rtl: $(FOURSTATE_BENCH)
	$(call fourstate_run,rtl,$(FOURSTATE_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(FOURSTATE_RTL))

# The top's netlist holds the slice and the tracker as black boxes, so their own netlists are linked in.
# The netlists are taken as they lie, because a rule on them would start synthesis in the middle of a check.
fourstate-netlist: $(FOURSTATE_BENCH) $(FOURSTATE_VT_MODELS)
	@for netlist in $(FOURSTATE_NETLISTS); do \
	  test -f $$netlist || { echo "fourstate-netlist: $$netlist is missing, make synth builds it"; exit 1; }; \
	done
	$(call fourstate_run,netlist,$(FOURSTATE_RVT_MODELS) $(FOURSTATE_VT_MODELS) \
		$(FOURSTATE_ROOT)/rtl/models/fakeregfile_64x64.sv $(FOURSTATE_NETLISTS))
