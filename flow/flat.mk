# final netlists and extracted parasitics of every level, from whole sign-off runs
FLAT_TOP_NETLIST ?= build/signoff/sdu_top$(GRADE)/layout/final.v
FLAT_TOP_SPEF_DIR ?= build/signoff/sdu_top$(GRADE)/parasitics
FLAT_SLICE_NETLIST ?= build/signoff/sdu_slice$(GRADE)/layout/final.v
FLAT_SLICE_SPEF_DIR ?= build/signoff/sdu_slice$(GRADE)/parasitics
FLAT_TRACKER_NETLIST ?= build/signoff/sdu_tracker$(GRADE)/layout/final.v
FLAT_TRACKER_SPEF_DIR ?= build/signoff/sdu_tracker$(GRADE)/parasitics

# For development only, the top's own nets can be estimated from a placed DEF or left
# without parasitics; the summary then says so.
FLAT_TOP_PARASITICS ?= extracted
FLAT_TOP_DEF ?= build/layout$(GRADE)/sdu_top/placed.def
FLAT_PARTITION_LEFS ?= build/layout$(GRADE)/views_spares/sdu_slice.lef build/layout$(GRADE)/views_spares/sdu_tracker.lef

FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_TRACKER ?= u_tracker
FLAT_UNANNOTATED_MAX ?= 10
FLAT_THREADS ?= 4
FLAT_JOBS ?= 2
FLAT_DIR ?= build/flat
# the top's constraints of each mode, the limits that bound the skew, and how many failing
# setup endpoints to list with their paths (none unless asked)
FLAT_SDC_func ?= constraints/sdu_top$(GRADE)_func.sdc
FLAT_SDC_shift ?= constraints/sdu_top_shift.sdc
FLAT_LIMITS ?= signoff/sdu_top$(GRADE).limits.toml
FLAT_PATH_LIST ?= 0

FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)/$(corner)/complete))

# the kit's NLDM views of every threshold voltage, as the platform lists them for each corner
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_VTS := RVT LVT SLVT
flat_cells = $(foreach vt,$(FLAT_VTS),$(addprefix $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
flat_registers = $(foreach vt,$(FLAT_VTS),$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flat_estimate = $(if $(filter estimated,$(FLAT_TOP_PARASITICS)),$(FLAT_ESTIMATE))
flat_liberty = $(call flat_cells,$(1)) $(abspath $(call flat_registers,$(1))) $(FLAT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# With the when condition on the clock gates' GCLK arcs, OpenSTA passes no rising edge
# through a gate whose enable or test enable is held at 1, as scan_mode holds it in shift,
# and the registers behind it go untimed; the copies drop it, as sign-off does.
$(FLAT_DIR)/liberty/%.lib: $(FLAT_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	test $$(grep -c 'when : "(ENA)' $<) -gt 0
	mv $@.part $@

FLAT_ESTIMATE := $(FLAT_DIR)/estimate/sdu_top.spef
ifeq ($(FLAT_TOP_PARASITICS),estimated)
flat_top_spef = $(abspath $(FLAT_ESTIMATE))
else
flat_top_spef = $(abspath $(FLAT_TOP_SPEF_DIR)/$(1).spef)
endif

$(FLAT_ESTIMATE): $(FLAT_TOP_DEF) flow/scripts/flat_estimate.tcl $(call flat_registers,SS)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(FLAT_PLATFORM) DESIGN_NAME=sdu_top FLAT_ROOT=$(CURDIR) \
	FLAT_LEFS="$(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(FLAT_PLATFORM)/lef/fakeregfile_64x64.lef $(abspath $(FLAT_PARTITION_LEFS))" \
	FLAT_LIBERTY="$(call flat_liberty,SS)" FLAT_TOP_DEF=$(abspath $(FLAT_TOP_DEF)) FLAT_TOP_SPEF=$(abspath $@.part) \
		openroad -no_splash -no_init -exit flow/scripts/flat_estimate.tcl > $(@D)/estimate.log 2>&1
	mv $@.part $@

.PHONY: flat-timing flat-sessions flat-session flat-ports flat-selftest

# one session a mode and corner, each with a single corner loaded
flat_mode = $(word 1,$(subst /, ,$(patsubst $(FLAT_DIR)/%,%,$(1))))
flat_corner = $(word 2,$(subst /, ,$(patsubst $(FLAT_DIR)/%,%,$(1))))

flat-sessions:
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_SESSIONS)

# built here once, ahead of the sessions that run side by side
$(FLAT_SESSIONS): FORCE-FLAT $(call flat_registers,SS) $(call flat_registers,FF) $(flat_estimate)
	$(MAKE) --no-print-directory flat-session FLAT_SESSION_MODE=$(call flat_mode,$@) \
		FLAT_SESSION_CORNER=$(call flat_corner,$@) FLAT_SESSION_OUT=$(@D)

FORCE-FLAT:

FLAT_SESSION_OUT ?= $(FLAT_DIR)/$(FLAT_SESSION_MODE)/$(FLAT_SESSION_CORNER)

# The session runs a copy of the script, because the timer reads its script as it goes and
# an edit during a run breaks it.
flat-session: $(call flat_registers,$(FLAT_SESSION_CORNER)) $(flat_estimate)
	@mkdir -p $(FLAT_SESSION_OUT)
	@cp flow/scripts/flat_timing.tcl $(FLAT_SESSION_OUT)/flat_timing.tcl
	@echo "flat timing: $(FLAT_SESSION_MODE) at $(FLAT_SESSION_CORNER) in $(FLAT_SESSION_OUT)"
	@start=$$(date +%s); \
	FLAT_MODE=$(FLAT_SESSION_MODE) FLAT_CORNER=$(FLAT_SESSION_CORNER) FLAT_OUT=$(abspath $(FLAT_SESSION_OUT)) \
	FLAT_ROOT=$(CURDIR) FLAT_THREADS=$(FLAT_THREADS) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
	FLAT_LIBERTY="$(call flat_liberty,$(FLAT_SESSION_CORNER))" \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
	FLAT_TRACKER_NETLIST=$(abspath $(FLAT_TRACKER_NETLIST)) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(FLAT_SESSION_CORNER)) \
	FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF_DIR)/$(FLAT_SESSION_CORNER).spef) \
	FLAT_TRACKER_SPEF=$(abspath $(FLAT_TRACKER_SPEF_DIR)/$(FLAT_SESSION_CORNER).spef) \
	FLAT_SLICES="$(FLAT_SLICES)" FLAT_TRACKER=$(FLAT_TRACKER) \
	FLAT_SDC=$(abspath $(FLAT_SDC_$(FLAT_SESSION_MODE))) FLAT_PATH_LIST=$(FLAT_PATH_LIST) \
		sta -no_splash -exit $(FLAT_SESSION_OUT)/flat_timing.tcl > $(FLAT_SESSION_OUT)/session.log 2>&1; \
	status=$$?; \
	echo "flat timing: $(FLAT_SESSION_MODE) at $(FLAT_SESSION_CORNER) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep '^FLAT-ERROR' $(FLAT_SESSION_OUT)/session.log; \
	test $$status -eq 0 -a -f $(FLAT_SESSION_OUT)/complete

# summary, skew against the top's bound, and the verdict
flat-timing: flat-sessions
	python3 flow/flat_summary.py --dir $(FLAT_DIR) --limits $(FLAT_LIMITS) \
		--partitions $(FLAT_SLICES) $(FLAT_TRACKER)

flat-ports:
	python3 flow/port_table.py --dir $(FLAT_DIR) --out doc/flat_ports.inc \
		--config sdu_slice=signoff/sdu_slice$(GRADE).toml sdu_tracker=signoff/sdu_tracker$(GRADE).toml \
		--instances $(foreach slice,$(FLAT_SLICES),$(slice)=sdu_slice) $(FLAT_TRACKER)=sdu_tracker

flat-selftest:
	FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_SPEF_DIR=$(FLAT_SLICE_SPEF_DIR) \
	FLAT_TRACKER_NETLIST=$(FLAT_TRACKER_NETLIST) FLAT_TRACKER_SPEF_DIR=$(FLAT_TRACKER_SPEF_DIR) \
		bash flow/flat_selftest.sh
