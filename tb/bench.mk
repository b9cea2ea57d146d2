# testbench of sdu_top, built and run from the repository root

BENCH_DIR := build/bench
BENCH_RTL := rtl/sdu_pkg.sv $(filter-out rtl/sdu_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)
BENCH_CELLS := tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_FILES := tb/sdu_tb_log.sv tb/sdu_tb_random.sv tb/sdu_tb_directory.sv tb/sdu_tb_reference.sv \
               tb/sdu_tb_core.sv tb/sdu_tb_l2.sv tb/sdu_tb_bank.sv tb/sdu_tb_apb.sv tb/sdu_tb.sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/sdu_tb
BENCH_PERIOD_NS := 1.111
BENCH_JOBS ?= 4
BENCH_OPT ?= -O1

# one run per entry, plusargs separated by commas
BENCH_RUNS := test=workload test=new_line test=latency test=random,seed=1 test=random,seed=2 \
              test=limits test=errors test=resets test=hazards test=model test=l2_order test=full_l1d

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module sdu_tb --Mdir $(BENCH_DIR)/obj -o sdu_tb \
	  --build-jobs $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)" \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line before the simulator's report is BENCH PASS
bench: $(BENCH_PROGRAM)
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'args=$$(echo "+{}" | sed "s/,/ +/g"); log=$(BENCH_DIR)/run.{}.log; \
	   $(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	   last=$$(sed "/^- .*Verilog \$$finish/,\$$d" $$log | grep -v "^FIGURE" | grep -v "^- " | tail -1); \
	   cpu=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $$log); \
	   printf "%-22s %-10s %6ss  %s\n" "{}" "$$last" "$$cpu" "$$(grep -m1 "^ERROR" $$log)"'
	@grep -h "^FIGURE" $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log) || true
	@! grep -L "^BENCH PASS" $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log) | grep -q . \
	  && ! grep -l "BENCH FAIL\|^%Error" $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log) | grep -q .

# spacing of the requests of each pending-line entry in test=new_line, traced (specification,
# section Derived sizes and margins, Pending lines)
.PHONY: entry-reuse
entry-reuse: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +verilator+seed+1 +test=new_line +trace +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/run.entry-reuse.log 2>&1 || { tail -5 $(BENCH_DIR)/run.entry-reuse.log; exit 1; }
	grep "^FIGURE new_line" $(BENCH_DIR)/run.entry-reuse.log
	python3 tb/entry_reuse.py $(BENCH_DIR)/run.entry-reuse.log 40
