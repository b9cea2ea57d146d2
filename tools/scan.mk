
SCAN_DIR := $(NETSIM_DIR)/scan
SCAN_TOP_NETLIST ?= $(NETSIM_TOP_NETLIST)
SCAN_SLICE_NETLIST ?= $(NETSIM_SLICE_NETLIST)
SCAN_TRACKER_NETLIST ?= $(NETSIM_TRACKER_NETLIST)
SCAN_ARGS ?=
SCAN_TOP_SET = $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_TRACKER_NETLIST)
SCAN_BENCH := tests/scan/sdu_scan_chain.sv

# $(1) run name, $(2) level, $(3) testbench and its defines, $(4) netlists with the level's first;
# the chain lengths come from the netlists, and the status is 0 only for SCAN PASS
define scan_run
	set -o pipefail; start=$$(date +%s); rm -f $(SCAN_DIR)/$(1).args $(SCAN_DIR)/$(1).log; \
	echo "scan $(1): $(4)"; \
	python3 tests/scan/scan_chains.py --top $(2) --cells $(NETSIM_STDCELL) --args $(SCAN_DIR)/$(1).args $(4) \
	  | tee $(SCAN_DIR)/$(1).chains || exit 1; \
	$(NETSIM_SIM) $(3) $(NETSIM_MODELS) $(SCAN_BENCH) $(4) -f $(SCAN_DIR)/$(1).args $(SCAN_ARGS) \
	  > $(SCAN_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^SCAN' $(SCAN_DIR)/$(1).log; \
	echo "scan $(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(SCAN_DIR)/$(1).log"; \
	test $$status -eq 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1).log
endef

scan_partition = --top sdu_scan_partition_tb +define+SCAN_LEVEL=$(1) tests/scan/sdu_scan_partition_tb.sv

.PHONY: scan scan-slice scan-tracker scan-top scan-broken

scan: scan-slice scan-tracker scan-top

scan-slice: $(NETSIM_VT_MODELS)
	@$(call netsim_require,$(SCAN_SLICE_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@$(call scan_run,slice,sdu_slice,$(call scan_partition,sdu_slice),$(SCAN_SLICE_NETLIST))

scan-tracker: $(NETSIM_VT_MODELS)
	@$(call netsim_require,$(SCAN_TRACKER_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@$(call scan_run,tracker,sdu_tracker,$(call scan_partition,sdu_tracker),$(SCAN_TRACKER_NETLIST))

# all seven chains through the top, its own as well as those of the partitions
scan-top: $(NETSIM_VT_MODELS)
	@$(call netsim_require,$(SCAN_TOP_SET))
	@mkdir -p $(SCAN_DIR)
	@$(call scan_run,top,sdu_top,--top sdu_scan_top_tb tests/scan/sdu_scan_top_tb.sv,$(SCAN_TOP_SET))

# each fault in a copy of the slice must fail its chain
scan-broken: $(NETSIM_VT_MODELS)
	@$(call netsim_require,$(SCAN_SLICE_NETLIST))
	@mkdir -p $(SCAN_DIR)/broken
	@for fault in cut swap invert; do \
	  python3 tests/scan/break_chain.py --top sdu_slice --cells $(NETSIM_STDCELL) --fault $$fault \
	    $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/broken/slice_$$fault.v || exit 1; \
	  if ( $(call scan_run,broken/slice_$$fault,sdu_slice,$(call scan_partition,sdu_slice),$(SCAN_DIR)/broken/slice_$$fault.v) ); then \
	    echo "scan-broken: the slice with the $$fault fault passed"; exit 1; \
	  fi; \
	  grep -q '^SCAN chain 0 FAIL' $(SCAN_DIR)/broken/slice_$$fault.log \
	    || { echo "scan-broken: the $$fault run failed without a chain result"; exit 1; }; \
	done; \
	echo "scan-broken: each of the three faults fails the chain, as it must"
