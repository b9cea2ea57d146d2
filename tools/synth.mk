# the speed grade (GRADE, empty for 800 MHz, _900 for the 900 MHz grade) names the
# constraints and the folder
SYNTH_GRADE ?= $(GRADE)
SYNTH_DIR ?= build/synth$(SYNTH_GRADE)
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export GATESYN_CACHE := $(abspath $(SYNTH_DIR))/liberty-cache

# slow corner in three thresholds, macro last because the first library sets the units
export SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) $(NLDM)/fakeregfile_64x64.lib

# partitions stay black boxes at the top, whose views come from their layouts
synth_boxes_sdu_top := sdu_slice sdu_tracker

# each level's sources, read once, from its design file or the one that SYNTH_DESIGN_<level> names
design_file = $(or $(SYNTH_DESIGN_$(1)),designs/$(1).json)
read_level_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))
level_files = $(or $(files_$(1)),$(eval files_$(1) := $(call read_level_files,$(1)))$(files_$(1)))

# Each step depends on the content of its inputs and on its commands, which include the
# libraries that the tools read from the environment.
define synthesis
@mkdir -p $(SYNTH_DIR)/$(1) $(GATESYN_CACHE)
gatesyn tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) constraints/$(1)$(SYNTH_GRADE)_func.sdc "$(synth_boxes_$(1))" $(call level_files,$(1)) \
	> $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/$(1)/synth.log
endef

.SECONDEXPANSION:
$(SYNTH_DIR)/%/synth.v: $$(call commands,synthesis.$$*,$$(call synthesis,$$*) SYNTH_LIBS=$$(SYNTH_LIBS)) \
		$$(call content,$$(call design_file,$$*) constraints/$$*$(SYNTH_GRADE)_func.sdc tools/synth.tcl $$(call level_files,$$*))
	$(call synthesis,$*)

# the job runs where the inputs lie one folder below, by the real path, as eqcheck wants
define equivalence
python3 tools/equiv_job.py tools/equiv.yaml $(1) $(1) reference.v synth.v > $(SYNTH_DIR)/$(1)/equiv.yaml
cd "$$(realpath $(SYNTH_DIR))" && eqcheck --config $(1)/equiv.yaml > $(1)/equiv.out 2>&1 \
	|| { grep -h Verdict $(1)/synth.v.equiv.log; exit 1; }
@grep -h -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(SYNTH_DIR)/$(1)/synth.v.equiv.log
@touch $(SYNTH_DIR)/$(1)/equiv.pass
endef

$(SYNTH_DIR)/%/equiv.pass: $(SYNTH_DIR)/%/synth.v $$(call commands,equivalence.$$*,$$(call equivalence,$$*) SYNTH_LIBS=$$(SYNTH_LIBS)) \
		$$(call content,$$(call design_file,$$*) tools/equiv.yaml tools/equiv_job.py)
	$(call equivalence,$*)

synthesis_summary = python3 tools/synth_summary.py $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)) | tee $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/summary.txt: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/synth.v) $$(call commands,synthesis_summary,$$(synthesis_summary)) \
		$$(call content,tools/synth_summary.py)
	$(synthesis_summary)

# the slice after global placement, in functional mode: scan_en held low and the chain output left out
placed-equiv: $(PLACED_SLICE_NETLIST) $(SYNTH_DIR)/sdu_slice/synth.v tools/equiv.yaml
	python3 tools/strip_port.py scan_out < $(PLACED_SLICE_NETLIST) > $(SYNTH_DIR)/sdu_slice/placed.v
	gatesyn ref --top sdu_slice $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		-o $(SYNTH_DIR)/sdu_slice/reference_functional.v $(call level_files,sdu_slice) > $(SYNTH_DIR)/sdu_slice/reference_functional.log 2>&1
	python3 tools/equiv_job.py tools/equiv.yaml sdu_slice sdu_slice reference_functional.v placed.v \
		"constants: {scan_en: 0}" > $(SYNTH_DIR)/sdu_slice/placed_equiv.yaml
	cd "$$(realpath $(SYNTH_DIR))" && eqcheck --config sdu_slice/placed_equiv.yaml > sdu_slice/placed_equiv.out 2>&1 \
		|| { grep -h Verdict sdu_slice/placed.v.equiv.log; exit 1; }
	@grep -h -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(SYNTH_DIR)/sdu_slice/placed.v.equiv.log
