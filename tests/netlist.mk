# Bench runs on the final netlists

ifndef CELLS
include tests/checks.mk
endif

NETLIST_CHECKS := build/checks/netlist
NETLIST_MAKE := $(MAKE) -f tests/netlist.mk --no-print-directory

NETLIST_TOP ?= build/top/10_final.v
NETLIST_BANK ?= build/bank/10_final.v
NETLIST_SRAM_MODEL ?= $(SRAM_MODEL)
NETLIST_DUMP ?= tests/netlist/activity_dump.sv
NETLIST_PERIOD_NS ?= 1.0

.PHONY: bist-netlist bist-netlist-bad idle-power idle-power-bad idle-power-runs idle-power-wires power-breakdown \
  idle-power-windows idle-power-ratio

# Run the top-level testbench on both netlists with the kit's cell models
# Words: plusargs, log, more files.
netlist_bench = $(SIM) $(SIM_NETLIST) rtl/ibc_pkg.sv -f $(CELLS)/cells.f $(NETLIST_SRAM_MODEL) $(NETLIST_TOP) \
  $(NETLIST_BANK) tb/ibc_ref.sv tb/ibc_tb.sv $(3) $(call SIM_TOP,ibc_tb) $(1) +period_ns=$(NETLIST_PERIOD_NS) > $(2) 2>&1

# A run passes on exit status 0 with BENCH PASS as its last line, as in the bench runs
# Word: log. Sets the shell variable reason when the run failed, naming a BIST error ahead of others.
define netlist_verdict
status=$$?; last=$$(grep -v '^- ' $(1) | tail -n 1); reason=""; \
  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
    reason=$$(grep -m 1 '^ERROR.*BIST' $(1) || grep -m 1 '^ERROR' $(1) || echo "$$last"); \
    reason="the run failed ($$reason), see $(1)"; \
  fi
endef

# Run BIST through the TAP
BIST_CYCLES_LIMIT := 10000
NETLIST_BIST ?= $(NETLIST_CHECKS)/bist

bist-netlist: $(CELLS)/cells.f
	@echo "bist-netlist: +test=tap on $(NETLIST_TOP) and $(NETLIST_BANK), SRAM model $(NETLIST_SRAM_MODEL)"
	@for file in $(NETLIST_TOP) $(NETLIST_BANK) $(NETLIST_SRAM_MODEL); do \
	  test -f $$file || { echo "bist-netlist: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(NETLIST_BIST)
	@mkdir -p $(NETLIST_BIST)
	@start=$$(date +%s); \
	  $(call netlist_bench,+test=tap,$(NETLIST_BIST)/run.log); \
	  $(call netlist_verdict,$(NETLIST_BIST)/run.log); \
	  echo "bist-netlist: simulated in $$(( $$(date +%s) - start )) s"; \
	  grep '^FIGURE' $(NETLIST_BIST)/run.log | sed 's/^/bist-netlist: /'; \
	  [ -z "$$reason" ] || { echo "bist-netlist: FAIL, $$reason"; exit 1; }; \
	  cycles=$$(sed -n 's/^FIGURE mbist_cycles \([0-9]*\)$$/\1/p' $(NETLIST_BIST)/run.log | head -n 1); \
	  [ -n "$$cycles" ] || { echo "bist-netlist: FAIL, no mbist_cycles figure in $(NETLIST_BIST)/run.log"; exit 1; }; \
	  [ $$cycles -lt $(BIST_CYCLES_LIMIT) ] || \
	    { echo "bist-netlist: FAIL, BIST took $$cycles cycles, not under $(BIST_CYCLES_LIMIT)"; exit 1; }; \
	  echo "bist-netlist: PASS, BIST done and passed in $$cycles cycles, under $(BIST_CYCLES_LIMIT)"

# Run on a copy of the SRAM model with one stuck data bit, which BIST must report
BIST_BAD := $(NETLIST_CHECKS)/bist-bad

bist-netlist-bad:
	@echo "bist-netlist-bad: SRAM model with tests/cases/bist_stuck_bit.patch"
	@rm -rf $(BIST_BAD)
	@mkdir -p $(BIST_BAD)/models
	@cp $(NETLIST_SRAM_MODEL) $(BIST_BAD)/models/fakeram_256x128.sv
	@patch -s -p1 -d $(BIST_BAD) < tests/cases/bist_stuck_bit.patch
	@if $(NETLIST_MAKE) bist-netlist NETLIST_BIST=$(BIST_BAD)/run \
	    NETLIST_SRAM_MODEL=$(BIST_BAD)/models/fakeram_256x128.sv > $(BIST_BAD)/make.log 2>&1; then \
	  echo "bist-netlist-bad: FAIL, BIST passed with a stuck bit"; exit 1; fi
	@grep '^bist-netlist: FAIL' $(BIST_BAD)/make.log || tail -n 5 $(BIST_BAD)/make.log
	@grep -q '^bist-netlist: FAIL, .*MBIST_STATUS' $(BIST_BAD)/make.log || \
	  { echo "bist-netlist-bad: FAIL, BIST did not report the stuck bit"; exit 1; }
	@echo "bist-netlist-bad: PASS, the stuck bit was caught"

# Compare idle standard-cell power with full load
# The extracted parasitics are taken where they exist, and otherwise each level's wires are estimated
# from its placement.
IDLE_POWER_LIMIT := 15
IDLE_POWER_MAX_MW := 4.52
POWER_MIN_SHARE := 95
POWER := $(NETLIST_CHECKS)/power
POWER_OUT ?= $(POWER)
POWER_TOP_DB ?= build/top/10_final.odb
POWER_BANK_DB ?= build/bank/10_final.odb
POWER_TOP_SPEF ?= $(wildcard build/top/views/ibc_top_slow.spef)
POWER_BANK_SPEF ?= $(wildcard build/bank/views/ibc_bank_slow.spef)
POWER_WORKLOAD_LOG ?= $(POWER)/workload/run.log
POWER_WORKLOAD_VCD ?= $(POWER)/workload/activity.vcd
POWER_IDLE_LOG ?= $(POWER)/idle/run.log
POWER_IDLE_VCD ?= $(POWER)/idle/activity.vcd
POWER_RUN_DIR ?= $(POWER)
POWER_WINDOWS := workload idle

power_top_spef = $(or $(POWER_TOP_SPEF),$(POWER)/wires/ibc_top_placement.spef)
power_bank_spef = $(or $(POWER_BANK_SPEF),$(POWER)/wires/ibc_bank_placement.spef)
power_wires = $(if $(1),extracted,estimated from placement)

idle-power:
	@start=$$(date +%s); \
	  $(NETLIST_MAKE) idle-power-runs && $(NETLIST_MAKE) idle-power-wires && \
	  $(NETLIST_MAKE) -j 2 idle-power-windows && $(NETLIST_MAKE) idle-power-ratio; \
	  status=$$?; echo "idle-power: finished in $$(( $$(date +%s) - start )) s"; exit $$status

# Run the netlists with their activity dumps, two at a time
idle-power-runs: $(CELLS)/cells.f
	@for file in $(NETLIST_TOP) $(NETLIST_BANK) $(NETLIST_SRAM_MODEL) $(NETLIST_DUMP); do \
	  test -f $$file || { echo "idle-power: FAIL, no $$file"; exit 1; }; done
	@$(NETLIST_MAKE) -j 2 $(POWER_WINDOWS:%=power-run-%)

power-run-%:
	@echo "idle-power: +test=$* on the netlists, activity dumped by $(NETLIST_DUMP)"
	@rm -rf $(POWER_RUN_DIR)/$*
	@mkdir -p $(POWER_RUN_DIR)/$*
	@start=$$(date +%s); \
	  $(call netlist_bench,+test=$* +activity_file=$(POWER_RUN_DIR)/$*/activity.vcd,$(POWER_RUN_DIR)/$*/run.log,$(NETLIST_DUMP) \
	    $(call SIM_TOP,netlist_activity)); \
	  $(call netlist_verdict,$(POWER_RUN_DIR)/$*/run.log); \
	  echo "idle-power: $* simulated in $$(( $$(date +%s) - start )) s, $$(du -m $(POWER_RUN_DIR)/$*/activity.vcd | cut -f 1) MB of activity"; \
	  grep '^FIGURE $*_' $(POWER_RUN_DIR)/$*/run.log | sed 's/^/idle-power: /'; \
	  [ -z "$$reason" ] || { echo "idle-power: FAIL, $$reason"; exit 1; }

# Estimate the wires of each level that has no extracted parasitics
# Words: level, database, output.
define power_estimate
	@test -f $(2) || { echo "idle-power: FAIL, no $(1) database $(2) to estimate wires from"; exit 1; }
	@mkdir -p $(POWER)/wires
	@env POWER_DATABASE=$(2) POWER_SPEF_OUT=$(3) $(LAYOUT) scripts/idle_power.tcl > $(POWER)/wires/$(1).log 2>&1; \
	  status=$$?; grep '^idle-power: ' $(POWER)/wires/$(1).log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(POWER)/wires/$(1).log; echo "idle-power: FAIL, no wire estimate for $(1)"; exit 1; }
endef

idle-power-wires:
	@echo "idle-power: ibc_top wires $(call power_wires,$(POWER_TOP_SPEF)), ibc_bank wires $(call power_wires,$(POWER_BANK_SPEF))"
	$(if $(POWER_TOP_SPEF),,$(call power_estimate,ibc_top,$(POWER_TOP_DB),$(power_top_spef)))
	$(if $(POWER_BANK_SPEF),,$(call power_estimate,ibc_bank,$(POWER_BANK_DB),$(power_bank_spef)))

# Measure each window's power in the timer, at the typical corner
POWER_LOG_workload = $(POWER_WORKLOAD_LOG)
POWER_VCD_workload = $(POWER_WORKLOAD_VCD)
POWER_LOG_idle = $(POWER_IDLE_LOG)
POWER_VCD_idle = $(POWER_IDLE_VCD)

idle-power-windows: $(POWER_WINDOWS:%=power-window-%)

power-window-%:
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/$*.result
	@start=$$(date +%s); \
	  env POWER_RUN=$* POWER_LOG=$(POWER_LOG_$*) POWER_VCD=$(POWER_VCD_$*) POWER_RESULT=$(POWER_OUT)/$*.result \
	    POWER_TOP_NETLIST=$(NETLIST_TOP) POWER_BANK_NETLIST=$(NETLIST_BANK) \
	    POWER_TOP_SPEF=$(power_top_spef) POWER_BANK_SPEF=$(power_bank_spef) \
	    POWER_TOP_WIRES="$(call power_wires,$(POWER_TOP_SPEF))" POWER_BANK_WIRES="$(call power_wires,$(POWER_BANK_SPEF))" \
	    POWER_MIN_SHARE=$(POWER_MIN_SHARE) SDC=constraints/ibc_top.sdc SIGNOFF_MODE=func \
	    $(LAYOUT) scripts/idle_power.tcl > $(POWER_OUT)/$*.log 2>&1; \
	  status=$$?; grep '^idle-power: ' $(POWER_OUT)/$*.log; \
	  echo "idle-power: $* power in $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && [ -f $(POWER_OUT)/$*.result ] || \
	    { grep -q '^idle-power: FAIL' $(POWER_OUT)/$*.log || { tail -n 5 $(POWER_OUT)/$*.log; \
	      echo "idle-power: FAIL, the $* power script stopped, see $(POWER_OUT)/$*.log"; }; exit 1; }

idle-power-ratio:
	@for run in $(POWER_WINDOWS); do test -f $(POWER_OUT)/$$run.result || \
	  { echo "idle-power: FAIL, no $$run figures in $(POWER_OUT)"; exit 1; }; done
	@cat $(POWER_WINDOWS:%=$(POWER_OUT)/%.result) | awk -v limit=$(IDLE_POWER_LIMIT) -v most=$(IDLE_POWER_MAX_MW) ' \
	  { cells[$$1] = $$2; macros[$$1] = $$3; share[$$1] = $$4 } \
	  END { \
	    for (run = 1; run <= 2; run++) { name = run == 1 ? "workload" : "idle"; \
	      printf "idle-power: %-8s standard cells %8.3f mW, SRAM macros %7.3f mW, activity on %s%% of pins\n", \
	        name, cells[name], macros[name], share[name] } \
	    if (cells["workload"] <= 0) { print "idle-power: FAIL, no standard-cell power at full load"; exit 1 } \
	    ratio = 100 * cells["idle"] / cells["workload"]; \
	    printf "idle-power: idle standard cells %.3f mW, full load %.3f mW, ratio %.2f%% (limit %s%%)\n", \
	      cells["idle"], cells["workload"], ratio, limit; \
	    if (ratio > limit) { printf "idle-power: FAIL, idle standard-cell power is %.2f%% of full load, over %s%%\n", ratio, limit; exit 1 } \
	    if (cells["idle"] > most) { printf "idle-power: FAIL, idle standard-cell power is %.3f mW, over %s mW\n", cells["idle"], most; exit 1 } \
	    printf "idle-power: PASS, idle standard-cell power is %.2f%% of full load and at most %s mW\n", ratio, most }'

# Measure the idle window on the workload's activity, and on a dump without the partitions
# Each must fail: the first on the ratio, and again on the 4.52 mW bound with the ratio's limit
# lifted, and the second on the pins that the dump covers.
IDLE_POWER_BAD := $(NETLIST_CHECKS)/power-bad

idle-power-bad:
	@test -f $(POWER_WORKLOAD_VCD) -a -f $(POWER_WORKLOAD_LOG) || $(NETLIST_MAKE) idle-power-runs
	@test -f $(power_top_spef) -a -f $(power_bank_spef) || $(NETLIST_MAKE) idle-power-wires
	@rm -rf $(IDLE_POWER_BAD)
	@mkdir -p $(IDLE_POWER_BAD)/swapped
	@echo "idle-power-bad: idle window measured on the workload's activity"
	@if $(NETLIST_MAKE) -j 2 idle-power-windows POWER_OUT=$(IDLE_POWER_BAD)/swapped \
	    POWER_IDLE_VCD=$(POWER_WORKLOAD_VCD) > $(IDLE_POWER_BAD)/swapped/make.log 2>&1 \
	  && $(NETLIST_MAKE) idle-power-ratio POWER_OUT=$(IDLE_POWER_BAD)/swapped >> $(IDLE_POWER_BAD)/swapped/make.log 2>&1; then \
	  echo "idle-power-bad: FAIL, the idle window on the workload's activity passed"; exit 1; fi
	@grep '^idle-power: .*\(ratio\|FAIL\)' $(IDLE_POWER_BAD)/swapped/make.log
	@grep -q '^idle-power: FAIL, idle standard-cell power is .* over' $(IDLE_POWER_BAD)/swapped/make.log || \
	  { echo "idle-power-bad: FAIL, the ratio was not failed"; exit 1; }
	@echo "idle-power-bad: the same windows with the ratio's limit lifted, which the 4.52 mW bound must fail"
	@if $(NETLIST_MAKE) idle-power-ratio POWER_OUT=$(IDLE_POWER_BAD)/swapped IDLE_POWER_LIMIT=1000 \
	    > $(IDLE_POWER_BAD)/swapped/bound.log 2>&1; then \
	  echo "idle-power-bad: FAIL, the idle window on the workload's activity passed the 4.52 mW bound"; exit 1; fi
	@grep '^idle-power: FAIL' $(IDLE_POWER_BAD)/swapped/bound.log
	@grep -q '^idle-power: FAIL, idle standard-cell power is .* mW, over $(IDLE_POWER_MAX_MW) mW' \
	  $(IDLE_POWER_BAD)/swapped/bound.log || { echo "idle-power-bad: FAIL, the 4.52 mW bound was not failed"; exit 1; }
	@echo "idle-power-bad: idle run dumped by tests/cases/idle_power_top_only.sv"
	@if $(NETLIST_MAKE) power-run-idle power-window-idle POWER_RUN_DIR=$(IDLE_POWER_BAD) \
	    NETLIST_DUMP=tests/cases/idle_power_top_only.sv POWER_OUT=$(IDLE_POWER_BAD)/top_only \
	    POWER_IDLE_LOG=$(IDLE_POWER_BAD)/idle/run.log POWER_IDLE_VCD=$(IDLE_POWER_BAD)/idle/activity.vcd \
	    > $(IDLE_POWER_BAD)/top_only.log 2>&1; then \
	  echo "idle-power-bad: FAIL, the idle window without the partitions' activity passed"; exit 1; fi
	@grep '^idle-power: .*\(pins\|FAIL\)' $(IDLE_POWER_BAD)/top_only.log
	@grep -q '^idle-power: FAIL, the idle activity covers .* of the pins' $(IDLE_POWER_BAD)/top_only.log || \
	  { echo "idle-power-bad: FAIL, the short dump was not failed"; exit 1; }
	@echo "idle-power-bad: PASS, every case was caught"

# Break the workload's power down by group and unit, at the typical corner
POWER_BREAKDOWN_OUT ?= $(POWER)/breakdown

power-breakdown:
	@test -f $(POWER_WORKLOAD_VCD) -a -f $(POWER_WORKLOAD_LOG) || $(NETLIST_MAKE) idle-power-runs
	@test -f $(power_top_spef) -a -f $(power_bank_spef) || $(NETLIST_MAKE) idle-power-wires
	@$(NETLIST_MAKE) power-window-workload POWER_OUT=$(POWER_BREAKDOWN_OUT) POWER_BREAKDOWN=$(POWER_BREAKDOWN_OUT)
	@grep '^power-breakdown: .* \(group\|unit \) ' $(POWER_BREAKDOWN_OUT)/workload.log
