# Bank partition testbench runs

ifndef TOOLS_MK
-include tools/tools.mk
endif
-include tools/sim.mk

BANK_BENCH_DIR ?= build/bankbench
BANK_BENCH_TOP := ibc_bank_tb
BANK_BENCH_PERIOD_NS := 1.0
BANK_BENCH_JOBS ?= 4

BANK_BENCH_FILES := rtl/ibc_pkg.sv rtl/ibc_icg.sv rtl/ibc_sram.sv rtl/ibc_bank.sv \
  models/fakeram_256x128.sv models/ICGx2_ASAP7_75t_L.sv tb/ibc_bank_tb.sv

# run names and their plusargs, as in the partition's sign-off configuration
BANK_BENCH_RUNS := reads hazards resets bist random
BANK_PLUSARGS_reads := +test=bank_reads
BANK_PLUSARGS_hazards := +test=bank_hazards
BANK_PLUSARGS_resets := +test=bank_resets
BANK_PLUSARGS_bist := +test=bank_bist
BANK_PLUSARGS_random := +test=bank_random +seed=1

bank_bench_empty :=
bank_bench_space := $(bank_bench_empty) $(bank_bench_empty)
BANK_BENCH_TABLE := $(foreach run,$(BANK_BENCH_RUNS),$(run):$(subst $(bank_bench_space),@,$(BANK_PLUSARGS_$(run))))

BANK_BENCH_BIN := $(BANK_BENCH_DIR)/verilator/obj/V$(BANK_BENCH_TOP)

# pass or fail of one run from its exit status and last line, without the simulator's own report lines
bank_bench_verdict = [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: bank-bench bank-bench-verilator bank-bench-sim bank-bench-clean

# run both sets even when the first one fails
bank-bench:
	@status=0; \
	$(MAKE) --no-print-directory -f tb/bank_bench.mk bank-bench-verilator || status=1; \
	$(MAKE) --no-print-directory -f tb/bank_bench.mk bank-bench-sim || status=1; \
	exit $$status

$(BANK_BENCH_BIN): $(BANK_BENCH_FILES) tb/bank_bench.mk
	@mkdir -p $(BANK_BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(BANK_BENCH_JOBS) --top-module $(BANK_BENCH_TOP) \
	  -Mdir $(BANK_BENCH_DIR)/verilator/obj $(BANK_BENCH_FILES) > $(BANK_BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(BANK_BENCH_DIR)/verilator/build.log; exit 1)

bank-bench-verilator: $(BANK_BENCH_BIN)
	@failed=0; passed=0; \
	for entry in $(BANK_BENCH_TABLE); do \
	  run=$${entry%%:*}; \
	  plusargs=$$(echo $${entry#*:} | tr @ ' '); \
	  log=$(BANK_BENCH_DIR)/verilator/$$run.log; \
	  echo "verilator $$run: $$plusargs"; \
	  start=$$(date +%s%N); \
	  $(BANK_BENCH_BIN) $$plusargs +period_ns=$(BANK_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bank_bench_verdict,$$log); then \
	    passed=$$((passed + 1)); echo "  PASS in $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAIL in $$milliseconds ms, see $$log"; \
	    grep -m 5 "ERROR" $$log; \
	  fi; \
	done; \
	echo "verilator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIM_BENCH(file list, top, plusargs) comes from the tools make include
bank-bench-sim:
	@if [ -z '$(call SIM_BENCH,x,y,z)' ]; then \
	  echo "SIM_BENCH is not defined: the tools make include must define it"; exit 1; fi
	@mkdir -p $(BANK_BENCH_DIR)/sim
	@printf '%s\n' $(BANK_BENCH_FILES) > $(BANK_BENCH_DIR)/sim/files.f
	@failed=0; passed=0; \
	for entry in $(BANK_BENCH_TABLE); do \
	  run=$${entry%%:*}; \
	  plusargs=$$(echo $${entry#*:} | tr @ ' '); \
	  log=$(BANK_BENCH_DIR)/sim/$$run.log; \
	  echo "simulator $$run: $$plusargs"; \
	  start=$$(date +%s%N); \
	  $(call SIM_BENCH,$(BANK_BENCH_DIR)/sim/files.f,$(BANK_BENCH_TOP),$$plusargs +period_ns=$(BANK_BENCH_PERIOD_NS)) \
	    > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bank_bench_verdict,$$log); then \
	    passed=$$((passed + 1)); echo "  PASS in $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAIL in $$milliseconds ms, see $$log"; \
	    grep -m 5 "ERROR" $$log; \
	  fi; \
	done; \
	echo "simulator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bank-bench-clean:
	rm -rf $(BANK_BENCH_DIR)
