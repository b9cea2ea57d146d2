# pins of the top's edges for the neighbouring blocks, checked against the RTL's port list
PIN_ORDER_DEF ?= build/layout$(GRADE)/sdu_top/routed.def
PIN_ORDER_PORTS ?= rtl/sdu_top.sv
PIN_ORDER_DIR ?= build/handoff/sdu_top/pins
PIN_ORDER_TEST_DIR ?= build/pin_order/selftest
PIN_ORDER_CASES := $(sort $(dir $(wildcard tests/cases/pin_order/*/sdu_top.def)))

.PHONY: pin-order pin-order-selftest

# the folder is emptied first, so that a failed run leaves no files from an earlier one
pin-order:
	rm -rf $(PIN_ORDER_DIR)
	python3 flow/pin_order.py --def $(PIN_ORDER_DEF) --ports $(PIN_ORDER_PORTS) --out $(PIN_ORDER_DIR)

# Each case holds a DEF, the exact error lines it must print and, if it must pass, the files
# it must write. A case may bring its own port list.
pin-order-selftest:
	@rm -rf $(PIN_ORDER_TEST_DIR) && mkdir -p $(PIN_ORDER_TEST_DIR)
	@passed=0; failed=0; \
	for case in $(PIN_ORDER_CASES); do \
		case=$${case%/}; name=$$(basename $$case); \
		out=$(PIN_ORDER_TEST_DIR)/$$name; \
		ports=tests/cases/pin_order/ports.sv; \
		if [ -f $$case/ports.sv ]; then ports=$$case/ports.sv; fi; \
		python3 flow/pin_order.py --def $$case/sdu_top.def --ports $$ports --out $$out/pins > $$out.log 2>&1; \
		status=$$?; \
		grep '^error:' $$out.log > $$out.errors; \
		if [ -s $$case/expect ]; then \
			expected=1; written=$$( [ ! -e $$out/pins ] && echo ok ); \
		else \
			expected=0; written=$$( diff -r $$case/pins $$out/pins > $$out.diff 2>&1 && echo ok ); \
		fi; \
		if [ $$status -eq $$expected ] && cmp -s $$case/expect $$out.errors && [ "$$written" = ok ]; then \
			echo "pass  $$name (exit $$status)"; \
			passed=$$((passed + 1)); \
		else \
			echo "FAIL  $$name (exit $$status, expected $$expected)"; \
			diff $$case/expect $$out.errors | sed 's/^/    /'; \
			if [ -s $$out.diff ]; then sed 's/^/    /' $$out.diff; fi; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
