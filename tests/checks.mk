# Project checks beside sign-off

ifndef SIM_MK
include tools/sim.mk
endif
ifndef TOOLS_MK
include tools/tools.mk
endif

CHECKS := build/checks
CHECKS_MAKE := $(MAKE) -f tests/checks.mk --no-print-directory
RTL_FILES := rtl/ibc_pkg.sv $(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := $(sort $(wildcard models/*.sv))
SRAM_MODEL := models/fakeram_256x128.sv

.PHONY: checks xprop xprop-bad scan-shift scan-shift-bank scan-shift-top scan-shift-bad \
  targets targets-bank targets-top targets-bad unit-benches unit-benches-bad

# Run every check, and fail at the end if any failed
# Flat timing, the views it reads and the netlist runs come from the main Makefile's other includes.
CHECKS_MAIN_MAKE := $(MAKE) -f Makefile --no-print-directory

checks:
	@failed=""; for check in xprop scan-shift targets unit-benches short-edges; do \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	  for check in flat-timing bist-netlist idle-power; do \
	  $(CHECKS_MAIN_MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; echo "checks: PASS"

# Collect the kit's cell models for netlists
# The kit ships regular-Vt models only. Copies are renamed for the LVT and SLVT cells that the netlists
# use, and the primitives are kept once, since every file of the kit declares them again. The
# platform's own flop rewrite for Verilator (dff.v) is left out, because it repeats the kit's flops.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
CELLS := $(CHECKS)/cells

$(CELLS)/cells.f:
	@echo "cells: models of the kit's LVT and SLVT cells"
	@test -d $(KIT_MODELS) || { echo "cells: FAIL, no $(KIT_MODELS)"; exit 1; }
	@mkdir -p $(CELLS)
	@awk '/^primitive/ { split($$2, word, "("); keep = !(word[1] in seen); seen[word[1]] = 1; skip = 1 } \
	  skip && keep { print } /^endprimitive/ { skip = 0 }' $(KIT_MODEL_FILES) > $(CELLS)/primitives.v
	@for vt in L SL; do for file in $(KIT_MODEL_FILES); do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$file \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(CELLS)/$$(basename $$file .v)_$$vt.v; \
	done; done
	@ls $(CELLS)/*.v | sed 's|^|$(CURDIR)/|' > $@

# Check for unknown control outputs after reset
# Set XPROP_NETLIST to the top's netlist and the partition's to run on gates.
XPROP_NETLIST ?=
XPROP := $(CHECKS)/xprop

ifeq ($(strip $(XPROP_NETLIST)),)
xprop:
	@echo "xprop: RTL"
	@mkdir -p $(XPROP)
	@$(SIM) $(RTL_FILES) $(MODEL_FILES) tests/xprop/tb_xprop.sv $(call SIM_TOP,tb_xprop) > $(XPROP)/rtl.log 2>&1; \
	  status=$$?; grep '^xprop' $(XPROP)/rtl.log; \
	  [ $$status -eq 0 ] && grep -q '^xprop: PASS' $(XPROP)/rtl.log || { echo "xprop: FAIL, see $(XPROP)/rtl.log"; exit 1; }
else
xprop: $(CELLS)/cells.f
	@echo "xprop: netlist $(XPROP_NETLIST)"
	@mkdir -p $(XPROP)
	@for file in $(XPROP_NETLIST); do test -f $$file || { echo "xprop: FAIL, no netlist $$file"; exit 1; }; done
	@$(SIM) $(SIM_NETLIST) rtl/ibc_pkg.sv -f $(CELLS)/cells.f $(SRAM_MODEL) $(XPROP_NETLIST) tests/xprop/tb_xprop.sv \
	  $(call SIM_TOP,tb_xprop) > $(XPROP)/netlist.log 2>&1; \
	  status=$$?; grep '^xprop' $(XPROP)/netlist.log; \
	  [ $$status -eq 0 ] && grep -q '^xprop: PASS' $(XPROP)/netlist.log || { echo "xprop: FAIL, see $(XPROP)/netlist.log"; exit 1; }
endif

# Run on a copy of the RTL without the reset of the sample word's flags, which must fail
xprop-bad:
	@echo "xprop-bad: RTL with tests/cases/xprop_lost_reset.patch"
	@rm -rf $(XPROP)/bad
	@mkdir -p $(XPROP)/bad
	@cp -r rtl $(XPROP)/bad/rtl
	@patch -s -p1 -d $(XPROP)/bad < tests/cases/xprop_lost_reset.patch
	@$(SIM) $(addprefix $(XPROP)/bad/,$(RTL_FILES)) $(MODEL_FILES) tests/xprop/tb_xprop.sv $(call SIM_TOP,tb_xprop) \
	  > $(XPROP)/bad/run.log 2>&1; \
	  status=$$?; grep '^xprop' $(XPROP)/bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q '^xprop: smp_last is unknown' $(XPROP)/bad/run.log; then \
	    echo "xprop-bad: PASS, the lost reset was caught"; \
	  else echo "xprop-bad: FAIL, the lost reset was not caught"; exit 1; fi

# Simulate scan shift through every chain
# Words: name, top module, netlists (the top module's first), chain description.
SCAN := $(CHECKS)/scan

define scan_shift
	@echo "scan-shift: $(2) from $(firstword $(3)) and $(4)"
	@for file in $(3) $(4); do test -f $$file || { echo "scan-shift: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(SCAN)/$(1)
	@tclsh tests/scan/scan_setup.tcl $(firstword $(3)) $(2) $(4) $(SCAN)/$(1)
	@$(SIM) $(SIM_NETLIST) +incdir+$(SCAN)/$(1) -f $(CELLS)/cells.f $(SRAM_MODEL) $(3) tests/scan/tb_scan_shift.sv \
	  $(call SIM_TOP,tb_scan_shift) > $(SCAN)/$(1)/run.log 2>&1; \
	  status=$$?; grep '^scan' $(SCAN)/$(1)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^scan: PASS' $(SCAN)/$(1)/run.log || { echo "scan-shift: FAIL, see $(SCAN)/$(1)/run.log"; exit 1; }
endef

SCAN_BANK_NETLIST ?= build/bank/10_final.v
SCAN_BANK_CHAINS ?= build/bank/scan_chains.txt
SCAN_TOP_NETLIST ?= build/top/10_final.v
SCAN_TOP_CHAINS ?= build/top/scan_chains.txt

scan-shift:
	@status=0; $(CHECKS_MAKE) scan-shift-bank || status=1; $(CHECKS_MAKE) scan-shift-top || status=1; exit $$status

scan-shift-bank: $(CELLS)/cells.f
	$(call scan_shift,ibc_bank,ibc_bank,$(SCAN_BANK_NETLIST),$(SCAN_BANK_CHAINS))

scan-shift-top: $(CELLS)/cells.f
	$(call scan_shift,ibc_top,ibc_top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),$(SCAN_TOP_CHAINS))

# Break the partition's chains on purpose and expect each fault to be named
# Word: fault.
SCAN_FAULT_broken := chain 1 FAIL, .* \(broken chain\)
SCAN_FAULT_short := chain 0 FAIL, [0-9]+ flops seen, [0-9]+ described
SCAN_FAULT_missing := has [0-9]+ scan_in ports and .* describes [0-9]+ chains

define scan_fault
	@echo "scan-shift-bad: $(1)"
	@rm -rf $(SCAN)/bad-$(1)
	@tclsh tests/cases/scan_faults.tcl $(1) $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN)/bad-$(1)/in
	@if $(CHECKS_MAKE) scan-shift-bank SCAN=$(SCAN)/bad-$(1) \
	    SCAN_BANK_NETLIST=$(SCAN)/bad-$(1)/in/netlist.v SCAN_BANK_CHAINS=$(SCAN)/bad-$(1)/in/scan_chains.txt \
	    > $(SCAN)/bad-$(1)/make.log 2>&1; then \
	  echo "scan-shift-bad: FAIL, the $(1) chain passed"; exit 1; fi
	@grep -E 'FAIL' $(SCAN)/bad-$(1)/make.log | grep -v '^make' | head -n 3
	@grep -q -E '$(SCAN_FAULT_$(1))' $(SCAN)/bad-$(1)/make.log || { echo "scan-shift-bad: FAIL, no message for the $(1) chain"; exit 1; }
endef

scan-shift-bad: $(CELLS)/cells.f
	@for file in $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS); do test -f $$file || { echo "scan-shift-bad: FAIL, no $$file"; exit 1; }; done
	$(call scan_fault,broken)
	$(call scan_fault,short)
	$(call scan_fault,missing)
	@echo "scan-shift-bad: PASS, every fault was caught"

# Measure the targets that sign-off does not
TARGETS := $(CHECKS)/targets

# Take the latest placed or routed database of each level
LAYOUT_STAGES := 5_place 6_stitch 7_cts 8_global_route 9_detail_route 10_final
latest_database = $(or $(lastword $(wildcard $(LAYOUT_STAGES:%=$(1)/%.odb))),$(1)/10_final.odb)
TARGETS_BANK_DB ?= $(call latest_database,build/bank)
TARGETS_TOP_DB ?= $(call latest_database,build/top)
TARGETS_BANK_SPEF ?=
TARGETS_TOP_SPEF ?=
TARGETS_BENCH_LOG ?= build/bench/verilator/tap/run.log
TARGETS_BANK_LIB ?= build/bank/abstract/ibc_bank_ss.lib

# Words: level, database, SDC, SPEF, bench log.
define report_targets
	@mkdir -p $(TARGETS)
	@env TARGETS_LEVEL=$(1) STAGE_IN=$(2) SDC=$(3) TARGETS_SPEF=$(4) TARGETS_BENCH_LOG=$(5) SIGNOFF_MODE=func \
	  TARGETS_CLOCK_FILE=$(TARGETS)/ibc_bank.clock BANK_LIB=$(TARGETS_BANK_LIB) \
	  $(LAYOUT) scripts/report_targets.tcl > $(TARGETS)/$(1).log 2>&1; \
	  status=$$?; grep '^targets: ' $(TARGETS)/$(1).log; \
	  grep -q '^targets: $(1), ' $(TARGETS)/$(1).log || { tail -n 5 $(TARGETS)/$(1).log; echo "targets: $(1) FAIL, the script stopped"; exit 1; }; \
	  exit $$status
endef

targets:
	@status=0; $(CHECKS_MAKE) targets-bank || status=1; $(CHECKS_MAKE) targets-top || status=1; exit $$status

targets-bank:
	$(call report_targets,ibc_bank,$(TARGETS_BANK_DB),constraints/ibc_bank.sdc,$(TARGETS_BANK_SPEF),)

# Run the bench when its log is missing, since the BIST figure comes from it
build/bench/verilator/tap/run.log:
	@echo "targets: running the bench for its BIST figure"
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-verilator > build/checks/bench.log 2>&1 \
	  || { tail -n 20 build/checks/bench.log; echo "targets: FAIL, the bench failed"; exit 1; }

# The top's skew takes the partition's insertion delays from its run
targets-top: $(TARGETS_BENCH_LOG)
	@test -f $(TARGETS)/ibc_bank.clock || $(CHECKS_MAKE) targets-bank > /dev/null || true
	$(call report_targets,ibc_top,$(TARGETS_TOP_DB),constraints/ibc_top.sdc,$(TARGETS_TOP_SPEF),$(TARGETS_BENCH_LOG))

# Run on a partition turned all SLVT and on a bench log with a long BIST, which must both fail
targets-bad:
	@echo "targets-bad: partition with every logic cell SLVT"
	@mkdir -p $(TARGETS)/bad
	@env STAGE_IN=$(TARGETS_BANK_DB) STAGE_OUT=$(TARGETS)/bad/all_slvt $(LAYOUT) tests/cases/targets_all_slvt.tcl \
	  > $(TARGETS)/bad/all_slvt.log 2>&1 || { tail -n 5 $(TARGETS)/bad/all_slvt.log; exit 1; }
	@if $(CHECKS_MAKE) targets-bank TARGETS=$(TARGETS)/bad TARGETS_BANK_DB=$(TARGETS)/bad/all_slvt.odb \
	    > $(TARGETS)/bad/bank.log 2>&1; then echo "targets-bad: FAIL, the SLVT share passed"; exit 1; fi
	@grep -E 'SLVT share' $(TARGETS)/bad/bank.log
	@grep -q -E 'SLVT share .* FAIL' $(TARGETS)/bad/bank.log || { echo "targets-bad: FAIL, SLVT share not failed"; exit 1; }
	@echo "targets-bad: bench log tests/cases/targets_long_bist.txt"
	@if $(CHECKS_MAKE) targets-top TARGETS=$(TARGETS)/bad TARGETS_BENCH_LOG=tests/cases/targets_long_bist.txt \
	    > $(TARGETS)/bad/top.log 2>&1; then echo "targets-bad: FAIL, the BIST length passed"; exit 1; fi
	@grep -E 'BIST cycles' $(TARGETS)/bad/top.log
	@grep -q -E 'BIST cycles +[0-9]+ .* FAIL' $(TARGETS)/bad/top.log || { echo "targets-bad: FAIL, BIST length not failed"; exit 1; }
	@echo "targets-bad: PASS, both were caught"

# Run the unit benches in the simulator and in Verilator
# Each entry gives a name, the top, its files and plusargs. Runs with a +fault plusarg must fail.
UNIT := $(CHECKS)/unit
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

UNIT_PLUSARGS ?=
UNIT_BENCHES := bank core tap ring bist xbar top_smoke
UNIT_TOP_bank := tb_ibc_bank
UNIT_FILES_bank := -F tests/unit/bank/files.f
UNIT_TOP_core := tb_core
UNIT_FILES_core := -f tests/unit/core/files.f
UNIT_TOP_tap := tb_tap
UNIT_FILES_tap := -F tests/unit/test/tb_tap.f
UNIT_TOP_ring := tb_ring
UNIT_FILES_ring := -F tests/unit/test/tb_ring.f
UNIT_TOP_bist := tb_bist
UNIT_FILES_bist := -F tests/unit/test/tb_bist.f
UNIT_TOP_xbar := tb_xbar
UNIT_FILES_xbar := rtl/ibc_pkg.sv rtl/ibc_column_merge.sv rtl/ibc_output_queue.sv rtl/ibc_xbar.sv tests/unit/xbar/tb_xbar.sv
UNIT_FAULTS_xbar := rotation
UNIT_TOP_top_smoke := tb_top_smoke
UNIT_FILES_top_smoke := $(RTL_FILES) $(MODEL_FILES) tests/unit/xbar/tb_top_smoke.sv
UNIT_FAULTS_top_smoke := pattern bist

# Run one bench and its fault runs, and keep one line a run in the result file
# Words: runner, bench, command with plusargs appended.
define unit_run
	@rm -f $(UNIT)/$(1)/$(2).result
	@if $(3) $(UNIT_PLUSARGS) > $(UNIT)/$(1)/$(2).log 2>&1; then echo "unit: $(1) $(2) PASS"; echo pass >> $(UNIT)/$(1)/$(2).result; \
	  else echo "unit: $(1) $(2) FAIL, see $(UNIT)/$(1)/$(2).log"; echo fail >> $(UNIT)/$(1)/$(2).result; fi
	@for fault in $(UNIT_FAULTS_$(2)); do \
	  if $(3) +fault=$$fault > $(UNIT)/$(1)/$(2).$$fault.log 2>&1; then \
	    echo "unit: $(1) $(2) +fault=$$fault FAIL, not caught"; echo fail >> $(UNIT)/$(1)/$(2).result; \
	  else echo "unit: $(1) $(2) +fault=$$fault PASS, caught"; echo pass >> $(UNIT)/$(1)/$(2).result; fi; \
	done
endef

unit-simulator-%:
	@mkdir -p $(UNIT)/simulator
	$(call unit_run,simulator,$*,$(SIM) $(UNIT_FILES_$*) $(call SIM_TOP,$(UNIT_TOP_$*)) $(call SIM_SEED,1))

# A bench that does not build counts once for each of its runs
unit-verilator-%:
	@mkdir -p $(UNIT)/verilator $(CHECKS)/verilator
	@echo "unit: verilator $* building"
	@$(UNIT_VERILATOR) --top-module $(UNIT_TOP_$*) -Mdir $(CHECKS)/verilator/$* -o $(UNIT_TOP_$*) $(UNIT_FILES_$*) \
	    > $(UNIT)/verilator/$*.build.log 2>&1 || { \
	  echo "unit: verilator $* FAIL, did not build, see $(UNIT)/verilator/$*.build.log"; \
	  for run in $* $(UNIT_FAULTS_$*); do echo fail; done > $(UNIT)/verilator/$*.result; }
	@test -f $(UNIT)/verilator/$*.result || $(CHECKS_MAKE) unit-verilator-run-$*

unit-verilator-run-%:
	$(call unit_run,verilator,$*,$(CHECKS)/verilator/$*/$(UNIT_TOP_$*))

unit-benches:
	@rm -rf $(UNIT)
	@$(CHECKS_MAKE) $(UNIT_BENCHES:%=unit-simulator-%) $(UNIT_BENCHES:%=unit-verilator-%)
	@passed=$$(cat $(UNIT)/*/*.result | grep -c pass); \
	  failed=$$(cat $(UNIT)/*/*.result | grep -c fail); \
	  echo "unit: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Run the crossbar bench with its rotation fault as the normal run, which must count as failed,
# and the bank bench in the simulator on each partition mutant, which must fail with its message
unit-benches-bad:
	@echo "unit-benches-bad: crossbar bench with +fault=rotation"
	@if $(CHECKS_MAKE) unit-benches UNIT=$(CHECKS)/unit-bad UNIT_BENCHES=xbar UNIT_FAULTS_xbar= \
	    UNIT_PLUSARGS=+fault=rotation > $(CHECKS)/unit-bad.log 2>&1; then \
	  echo "unit-benches-bad: FAIL, the faulty bench passed"; exit 1; fi
	@grep '^unit: ' $(CHECKS)/unit-bad.log
	@grep -q '^unit: 0 passed, 2 failed' $(CHECKS)/unit-bad.log || { echo "unit-benches-bad: FAIL, wrong tally"; exit 1; }
	@echo "unit-benches-bad: crossbar, both runs counted as failed"
	$(call bank_mutant,entry_load_without_write)
	$(call bank_mutant,busy_stuck_high)
	$(call bank_mutant,bist_enable_set_in_reset)
	@echo "unit-benches-bad: PASS, every fault was caught"

# Messages that each partition mutant's failing run must log
BANK_CAUGHT_entry_load_without_write := 'entry [0-9]+ changed with no write landing in it' 'tile_data [0-9a-f]+, expected'
BANK_CAUGHT_busy_stuck_high := 'gated clock gave [0-9]+ edges while idle'
BANK_CAUGHT_bist_enable_set_in_reset := 'gated clock gave [0-9]+ edges after a reset with wake low'

# Patch a copy of the RTL, models and bank bench, so that the bench's file list finds the copy
# Words: mutant.
define bank_mutant
	@echo "unit-benches-bad: bank bench on RTL with tests/cases/$(1).patch"
	@rm -rf $(CHECKS)/unit-bad/$(1)
	@mkdir -p $(CHECKS)/unit-bad/$(1)/tests/unit
	@cp -r rtl models $(CHECKS)/unit-bad/$(1)/
	@cp -r tests/unit/bank $(CHECKS)/unit-bad/$(1)/tests/unit/bank
	@patch -s -p1 -d $(CHECKS)/unit-bad/$(1) < tests/cases/$(1).patch
	@$(CHECKS_MAKE) unit-simulator-bank UNIT=$(CHECKS)/unit-bad/$(1) \
	  UNIT_FILES_bank='-F $(CHECKS)/unit-bad/$(1)/tests/unit/bank/files.f' > $(CHECKS)/unit-bad/$(1)/make.log 2>&1
	@grep -qx fail $(CHECKS)/unit-bad/$(1)/simulator/bank.result || { \
	  echo "unit-benches-bad: FAIL, the bank bench passed with $(1)"; exit 1; }
	@for pattern in $(BANK_CAUGHT_$(1)); do \
	  grep -q -E "$$pattern" $(CHECKS)/unit-bad/$(1)/simulator/bank.log \
	    || { echo "unit-benches-bad: FAIL, $(1) failed without '$$pattern'"; exit 1; }; \
	  grep -m 1 -E "$$pattern" $(CHECKS)/unit-bad/$(1)/simulator/bank.log | sed 's/[0-9a-f]\{24,\}/.../g'; done
	@echo "unit-benches-bad: $(1) caught"
endef

# Measure tip spacing on M1 to M3 over each level's whole die
# Sign-off's DRC deck leaves out the spacing rules that depend on edge length
# (see signoff/pending), and reads only some windows of a large die. This check
# measures those rules over the whole die of both levels' GDS, and fails on any
# marker. Set SHORT_EDGES_THREADS for its tiles.
SHORT_EDGES := $(CHECKS)/short_edges
SHORT_EDGES_THREADS ?= 8
KLAYOUT ?= klayout

.PHONY: short-edges short-edges-bank short-edges-top short-edges-bad

short-edges:
	@failed=""; for level in bank top; do $(CHECKS_MAKE) short-edges-$$level || failed="$$failed $$level"; done; \
	  if [ -n "$$failed" ]; then echo "short-edges: FAIL:$$failed"; exit 1; fi; echo "short-edges: PASS"

short-edges-bank:
	@KLAYOUT=$(KLAYOUT) scripts/short_edges.sh build/bank/10_final.gds ibc_bank $(SHORT_EDGES) $(SHORT_EDGES_THREADS)

short-edges-top:
	@KLAYOUT=$(KLAYOUT) scripts/short_edges.sh build/top/10_final.gds ibc_top $(SHORT_EDGES) $(SHORT_EDGES_THREADS)

# See the check pass on a clean case and fail on each rule, on M1, M2 and M3, and on a missing layer
# The cases are written at run time by tests/cases/short_edges/make_cases.py.
SHORT_EDGES_CASES := $(SHORT_EDGES)/cases

short-edges-bad:
	@rm -rf $(SHORT_EDGES_CASES)
	@$(KLAYOUT) -b -r tests/cases/short_edges/make_cases.py -rd out=$(SHORT_EDGES_CASES) > /dev/null
	@failed=0; while read -r name rule; do \
	  line=$$(scripts/short_edges.sh $(SHORT_EDGES_CASES)/$$name.gds case $(SHORT_EDGES_CASES)/$$name 2); status=$$?; \
	  case $$rule in \
	    none) [ $$status -eq 0 ] && ok=1 || ok=0 ;; \
	    empty) [ $$status -ne 0 ] && echo "$$line" | grep -q 'no edges read on layer(s) M2' && ok=1 || ok=0 ;; \
	    *) [ $$status -ne 0 ] && echo "$$line" | grep -q "markers: $$rule 1;" && ok=1 || ok=0 ;; \
	  esac; \
	  if [ $$ok -eq 1 ]; then echo "short-edges-bad: $$name ($$rule) as expected: $$line"; \
	  else echo "short-edges-bad: $$name ($$rule) NOT as expected: $$line"; failed=1; fi; \
	done < $(SHORT_EDGES_CASES)/cases.txt; \
	  [ $$failed -eq 0 ] && echo "short-edges-bad: PASS" || { echo "short-edges-bad: FAIL"; exit 1; }
