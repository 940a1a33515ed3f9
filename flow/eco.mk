# Release 1.1: ECO 1 on the routed top of release 1.0

ifndef TOOLS_MK
include tools/tools.mk
endif

# Choose the release that make signs off and hands off
# RELEASE=1.0 takes the routed top of release 1.0 without the ECO.
RELEASE ?= 1.1
ifeq ($(filter 1.0 1.1,$(RELEASE)),)
$(error RELEASE must be 1.0 or 1.1, not $(RELEASE))
endif

ECO1 := build/eco1
ECO1_PATCH := eco/eco1_tap_update.patch
ECO1_SRC := $(ECO1)/src
ECO1_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv tests/unit/test/*))
ECO1_RTL := $(ECO1_SRC)/rtl/ibc_pkg.sv $(addprefix $(ECO1_SRC)/,$(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO1_START := $(TOP)/10_final

.PHONY: eco1-src eco1-synth eco1-final eco1-timing eco1-equiv eco1-equiv-release eco1-equiv-bad eco1-bench-case eco1-checks

eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1)/synth/ibc_top.v
eco1-final: $(ECO1)/11_eco.gds $(ECO1)/scan_chains.txt $(ECO1)/synth/ibc_top.v
eco1-checks: eco1-timing eco1-equiv eco1-equiv-bad eco1-bench-case

# Copy the frozen sources and apply the patch to the copy
$(ECO1)/stamp/src: $(ECO1_FROZEN) $(ECO1_PATCH) FORCE
	@scripts/stamp $@ $(ECO1_FROZEN) $(ECO1_PATCH)

$(ECO1_SRC)/patched: $(ECO1)/stamp/src
	@echo "eco1: $(ECO1_PATCH) on a copy of rtl, tb, models and tests/unit/test"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests/unit
	@cp -r rtl tb models $(ECO1_SRC)/
	@cp -r tests/unit/test $(ECO1_SRC)/tests/unit/
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	@touch $@

# Synthesize the patched RTL, for the equivalence of the ECO's netlist
$(ECO1)/stamp/synth: $(ECO1_SRC)/patched $(TOP_SDC) $(SYNTHESIS_INPUTS) FORCE
	@scripts/stamp $@ $(ECO1_RTL) $(TOP_SDC) $(SYNTHESIS_INPUTS)

$(ECO1)/synth/ibc_top.v: $(ECO1)/stamp/synth
	@echo "eco1: synthesis of the patched RTL"
	@mkdir -p $(ECO1)/synth
	@SYNTH_BLACKBOX=ibc_bank $(SYNTHESIZE) ibc_top $(ECO1)/synth $(TOP_SDC) $(ECO1_RTL) > $(ECO1)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers) ' $(ECO1)/synth/synth.log | sed 's/^/eco1: /'

# Run the ECO stage on the routed top when its inputs changed
ECO1_INPUTS := flow/top/eco1.tcl $(ECO1_START).odb $(TOP_TCL) $(TOP_SDC) \
  $(BANK_LIB) $(BANK_FAST_LIB)

$(ECO1)/stamp/11_eco: $(ECO1_INPUTS) FORCE
	@scripts/stamp $@ $(ECO1_INPUTS)

$(ECO1)/11_eco.odb: $(ECO1)/stamp/11_eco
	@echo "eco1: 11_eco"
	@mkdir -p $(ECO1)/logs
	@env STAGE_IN=$(ECO1_START).odb STAGE_OUT=$(ECO1)/11_eco SDC=$(TOP_SDC) \
	  BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) $(TOP_REPAIR) \
	  $(LAYOUT) flow/top/eco1.tcl > $(ECO1)/logs/11_eco.log 2>&1 \
	  || { tail -n 20 $(ECO1)/logs/11_eco.log; exit 1; }
	@grep -h '^eco: ' $(ECO1)/logs/11_eco.log

# Merge the GDS and trace the chains as for release 1.0
$(ECO1)/11_eco.gds: $(ECO1)/11_eco.odb flow/top/gds.py $(BANK_GDS) $(BANK_LEF)
	@echo "eco1: 11_eco.gds"
	@$(KLAYOUT) -zz -rd def_file=$(ECO1)/11_eco.def -rd bank_lef=$(BANK_LEF) -rd bank_gds=$(BANK_GDS) -rd gds_file=$@ \
	  -r flow/top/gds.py > $(ECO1)/logs/gds.log 2>&1 || { tail -n 20 $(ECO1)/logs/gds.log; exit 1; }
	@grep -h '^gds: ' $(ECO1)/logs/gds.log

$(ECO1)/scan_chains.txt: $(ECO1)/11_eco.odb $(BANK_CHAINS) scripts/top_chains.tcl
	@echo "eco1: scan_chains.txt"
	@scripts/top_chains.tcl $(ECO1)/11_eco.v ibc_top ibc_bank $(BANK_CHAINS) $@ > $(ECO1)/logs/scan_chains.log 2>&1 \
	  || { tail -n 20 $(ECO1)/logs/scan_chains.log; exit 1; }
	@tail -n 1 $(ECO1)/logs/scan_chains.log

# Time the routed top before and after the ECO in every mode at SS and FF
# Words: database, report name.
ECO1_TIMING := $(ECO1)/timing
ECO1_MODES := func mbist shift capture

define eco1_timing
$(ECO1_TIMING)/$(2)_%.rpt: $(1).odb flow/top/routed_timing.tcl $(TOP_TCL) $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB)
	@mkdir -p $(ECO1_TIMING)
	@env STAGE_IN=$(1).odb STAGE_OUT=$(ECO1_TIMING)/$(2)_$$* SDC=$(TOP_SDC) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) \
	  SIGNOFF_MODE=$$* CORNERS="slow fast" $(LAYOUT) flow/top/routed_timing.tcl > $(ECO1_TIMING)/$(2)_$$*.log 2>&1 \
	  || { grep -h '^timing: \|^Error' $(ECO1_TIMING)/$(2)_$$*.log; exit 1; }
	@grep -h '^timing: ' $(ECO1_TIMING)/$(2)_$$*.log | sed 's/^timing: /timing: $(2) /'
endef

$(eval $(call eco1_timing,$(ECO1_START),release,))
$(eval $(call eco1_timing,$(ECO1)/11_eco,eco1,))

eco1-timing: $(ECO1_MODES:%=$(ECO1_TIMING)/release_%.rpt) $(ECO1_MODES:%=$(ECO1_TIMING)/eco1_%.rpt)
	@for report in $^; do grep -q '^timing: PASS' $${report%.rpt}.log || { echo "eco1: timing FAIL in $$report"; exit 1; }; done
	@echo "eco1: timing PASS in every mode at SS and FF"

# Prove the ECO's netlist equal to the patched RTL
eco1-equiv: $(ECO1)/11_eco.odb $(ECO1_SRC)/patched
	@echo "eco1: equivalence of the ECO's netlist with the patched RTL"
	$(call prove_equal_top,ibc_top,$(ECO1)/equiv,$(ECO1)/11_eco.v,$(ECO1_RTL),ibc_bank)

# Prove release 1.0's netlist against the patched RTL, which must fail
eco1-equiv-release: $(ECO1_START).odb $(ECO1_SRC)/patched
	$(call prove_equal_top,ibc_top,$(ECO1)/equiv-release,$(ECO1_START).v,$(ECO1_RTL),ibc_bank)

eco1-equiv-bad:
	@echo "eco1: equivalence of release 1.0's netlist with the patched RTL, which must fail"
	@if $(MAKE) --no-print-directory eco1-equiv-release > $(ECO1)/logs/equiv-bad.log 2>&1; then \
	  echo "eco1: release 1.0's netlist passed as the patched RTL"; exit 1; fi
	@$(call proof_differs,$(ECO1)/equiv-release) \
	  || { tail -n 5 $(ECO1)/logs/equiv-bad.log; echo "eco1: the proof failed for another reason"; exit 1; }
	@echo "eco1: release 1.0's netlist differs from the patched RTL, as expected"

# Run the new bench case on the patched copy, and on the frozen RTL, where it must fail
# The patched copy also runs the TAP runs whose log gives the BIST figure.
ECO1_BENCH := $(ECO1)/bench
ECO1_BENCH_MODELS := $(sort $(wildcard models/*.sv))

define eco1_bench_build
$(ECO1_BENCH)/$(1)/obj/Vibc_tb: $(ECO1_SRC)/patched
	@echo "eco1: bench on the $(1) RTL"
	@mkdir -p $(ECO1_BENCH)/$(1)
	@verilator --binary --timing -Wno-fatal -j 4 --top-module ibc_tb -Mdir $(ECO1_BENCH)/$(1)/obj \
	  $(2) $(ECO1_BENCH_MODELS) tb/ibc_ref.sv $(ECO1_SRC)/tb/ibc_tb.sv > $(ECO1_BENCH)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(ECO1_BENCH)/$(1)/build.log; exit 1; }
endef

$(eval $(call eco1_bench_build,patched,$(ECO1_RTL)))
$(eval $(call eco1_bench_build,frozen,rtl/ibc_pkg.sv $(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))))

# Words: RTL, run.
eco1_bench_run = mkdir -p $(ECO1_BENCH)/$(1)/$(2) && $(ECO1_BENCH)/$(1)/obj/Vibc_tb +test=$(2) > $(ECO1_BENCH)/$(1)/$(2)/run.log 2>&1 \
  && [ "$$(grep -v '^- ' $(ECO1_BENCH)/$(1)/$(2)/run.log | tail -n 1)" = "BENCH PASS" ]

eco1-bench-case: $(ECO1_BENCH)/patched/obj/Vibc_tb $(ECO1_BENCH)/frozen/obj/Vibc_tb
	@$(call eco1_bench_run,patched,tap_update) || { tail -n 5 $(ECO1_BENCH)/patched/tap_update/run.log; \
	  echo "eco1: tap_update FAIL on the patched RTL"; exit 1; }
	@echo "eco1: tap_update passes on the patched RTL"
	@$(call eco1_bench_run,patched,tap) || { echo "eco1: tap FAIL on the patched RTL"; exit 1; }
	@echo "eco1: tap passes on the patched RTL"
	@if $(call eco1_bench_run,frozen,tap_update); then echo "eco1: tap_update passed on the frozen RTL"; exit 1; fi
	@grep -q '^ERROR.*held low after the falling edge in Update-DR' $(ECO1_BENCH)/frozen/tap_update/run.log \
	  || { tail -n 5 $(ECO1_BENCH)/frozen/tap_update/run.log; echo "eco1: tap_update failed on the frozen RTL for another reason"; exit 1; }
	@grep -m 1 '^ERROR' $(ECO1_BENCH)/frozen/tap_update/run.log | sed 's/^/eco1: frozen RTL, as expected: /'

# Point the sign-off, checks, views and hand-off of release 1.1 at the ECO
# Only these goals change, so CI and single targets keep release 1.0's files.
ECO1_GOALS := signoff signoff-build signoff-top-build signoff-run checks handoff
ifeq ($(RELEASE)$(if $(filter $(ECO1_GOALS),$(MAKECMDGOALS)),,none),1.1)
export SIGNOFF_TOP_CONFIG := signoff/ibc_top_eco1.toml
export SIGNOFF_TOP_BUILD := eco1-final
export CHECKS_RELEASE := eco1-checks
export VIEWS_TOP_DB := $(ECO1)/11_eco.odb
export TOP_VIEWS := $(ECO1)/views
export FLAT_TOP_NETLIST := $(ECO1)/11_eco.v
export SCAN_TOP_NETLIST := $(ECO1)/11_eco.v
export SCAN_TOP_CHAINS := $(ECO1)/scan_chains.txt
export NETLIST_TOP := $(ECO1)/11_eco.v
export NETLIST_BENCH := $(ECO1_SRC)/tb/ibc_tb.sv
export POWER_TOP_DB := $(ECO1)/11_eco.odb
export POWER_TOP_SPEF := $(ECO1)/views/ibc_top_slow.spef
export TARGETS_TOP_DB := $(ECO1)/11_eco.odb
export TARGETS_BENCH_LOG := $(ECO1_BENCH)/patched/tap/run.log
export RTL_FILES := $(ECO1_RTL)
export UNIT_TEST_DIR := $(ECO1_SRC)/tests/unit/test
export HANDOFF_TOP_DB := $(ECO1)/11_eco
export HANDOFF_TOP_CHAINS := $(ECO1)/scan_chains.txt
endif
