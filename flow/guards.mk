# Each bad constraint file of the slice runs the layout flow towards placement in a build
# folder of its own. The case passes only if the flow fails with the message given here in
# the log of one of its steps, and no global placement was written.
GUARD_CASES := unmatched unconstrained
GUARDS := $(CURDIR)/build/guards
guard_message_unmatched := FLW-0972.*port 'bank_grant' not found
guard_message_unconstrained := FLW-0977.*input ports missing set_input_delay.*unconstrained endpoints

.PHONY: guards-selftest
guards-selftest: $(addprefix guard-case-,$(GUARD_CASES))

guard-case-%: $(SYNTH_DIR)/sdu_slice/synth.v
	rm -rf $(GUARDS)/$* && mkdir -p $(GUARDS)/$*
	if $(MAKE) --no-print-directory place-slice LAYOUT_BUILD=$(GUARDS)/$* \
		sdu_slice_SDC=$(CURDIR)/tests/cases/constraints/sdu_slice_$*.sdc > $(GUARDS)/$*/run.log 2>&1; then \
		echo "FAIL $*: the flow did not stop"; exit 1; \
	fi
	grep -rhE "$(guard_message_$*)" $(GUARDS)/$*/sdu_slice/logs \
		|| { echo "FAIL $*: the flow stopped without the expected message"; tail -5 $(GUARDS)/$*/run.log; exit 1; }
	test ! -e $(GUARDS)/$*/sdu_slice/results/asap7/sdu_slice/base/3_3_place_gp.odb \
		|| { echo "FAIL $*: the flow went past global placement"; exit 1; }
	@echo "PASS $*"
