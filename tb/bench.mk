# Greybull-IBC testbench runs

ifndef TOOLS_MK
-include tools/tools.mk
endif
-include tools/sim.mk

BENCH_DIR ?= build/bench
BENCH_TOP := ibc_tb
BENCH_PERIOD_NS := 1.0
BENCH_JOBS ?= 4

BENCH_RTL := rtl/ibc_pkg.sv $(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard models/*.sv))
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/ibc_ref.sv tb/ibc_tb.sv

# run names and their plusargs, in the order of design.json
BENCH_RUNS := workload sizes hazards stress1 stress2 errors resets ring tap bist_resets idle cases
PLUSARGS_workload := +test=workload
PLUSARGS_sizes := +test=sizes
PLUSARGS_hazards := +test=hazards
PLUSARGS_stress1 := +test=stress +seed=1
PLUSARGS_stress2 := +test=stress +seed=2
PLUSARGS_errors := +test=errors
PLUSARGS_resets := +test=resets
PLUSARGS_ring := +test=ring
PLUSARGS_tap := +test=tap
PLUSARGS_bist_resets := +test=bist_resets +sram_fault=0.0.32.0,1.1.255.127,2.0.165.49,3.1.128.64,4.1.200.112,5.0.99.127,6.0.77.19,7.1.254.3 +sram_fault_ns=32000
PLUSARGS_idle := +test=idle
PLUSARGS_cases := +test=cases

bench_empty :=
bench_space := $(bench_empty) $(bench_empty)
BENCH_TABLE := $(foreach run,$(BENCH_RUNS),$(run):$(subst $(bench_space),@,$(PLUSARGS_$(run))))

VERILATOR_BIN := $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-sim bench-clean

# run both sets even when the first one fails
bench:
	@status=0; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench-verilator || status=1; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench-sim || status=1; \
	exit $$status

# build once, then run each plusargs set in its own folder
$(VERILATOR_BIN): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator/obj $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1)

bench-verilator: $(VERILATOR_BIN)
	@failed=0; passed=0; \
	for entry in $(BENCH_TABLE); do \
	  run=$${entry%%:*}; \
	  plusargs=$$(echo $${entry#*:} | tr @ ' '); \
	  mkdir -p $(BENCH_DIR)/verilator/$$run; \
	  echo "verilator $$run: $$plusargs"; \
	  start=$$(date +%s%N); \
	  $(VERILATOR_BIN) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$$run/run.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/verilator/$$run/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "  PASS in $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAIL in $$milliseconds ms, see $(BENCH_DIR)/verilator/$$run/run.log"; \
	    grep -m 5 "ERROR" $(BENCH_DIR)/verilator/$$run/run.log; \
	  fi; \
	  grep "^FIGURE" $(BENCH_DIR)/verilator/$$run/run.log | sed 's/^/  /'; \
	done; \
	echo "verilator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIM_BENCH(file list, top, plusargs) comes from the tools make include
bench-sim:
	@if [ -z '$(call SIM_BENCH,x,y,z)' ]; then \
	  echo "SIM_BENCH is not defined: the tools make include must define it"; exit 1; fi
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/sim/files.f
	@failed=0; passed=0; \
	for entry in $(BENCH_TABLE); do \
	  run=$${entry%%:*}; \
	  plusargs=$$(echo $${entry#*:} | tr @ ' '); \
	  mkdir -p $(BENCH_DIR)/sim/$$run; \
	  echo "simulator $$run: $$plusargs"; \
	  $(call SIM_BENCH,$(BENCH_DIR)/sim/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(BENCH_DIR)/sim/$$run/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/sim/$$run/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "  PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAIL, see $(BENCH_DIR)/sim/$$run/run.log"; \
	    grep -m 5 "ERROR" $(BENCH_DIR)/sim/$$run/run.log; \
	  fi; \
	done; \
	echo "simulator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-clean:
	rm -rf $(BENCH_DIR)
