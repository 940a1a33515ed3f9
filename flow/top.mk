# ibc_top layout flow

ifndef TOOLS_MK
include tools/tools.mk
endif

TOP := build/top
TOP_NETLIST ?= build/top-synth/ibc_top.v
TOP_SDC ?= constraints/ibc_top.sdc
BANK_LEF ?= build/bank/abstract/ibc_bank.lef
BANK_LIB ?= build/bank/abstract/ibc_bank_ss.lib
TOP_TCL := flow/top/settings.tcl flow/top/libraries.tcl flow/common/platform.tcl flow/common/read_constraints.tcl
TOP_MODES := func mbist shift capture
OPENROAD ?= openroad

# Stages after placement repair every mode at once at the slow and fast corners.
TOP_REPAIR := SIGNOFF_MODE=layout CORNERS="slow fast"
BANK_FAST_LIB := $(wildcard $(BANK_LIB:_ss.lib=_ff.lib))

.PHONY: top-floorplan top-place top-stitch top-cts top-route top-detail-route top-final top-chains top-chains-table top-chains-bad \
  top-early top-check top-check-bad top-check-bad-chains top-sources top-sources-bad \
  bank-abstract bank-floorplan-check floorplan-check-bad FORCE

top-floorplan: $(TOP)/4_scan.odb $(TOP)/floorplan.png
top-place: $(TOP)/5_place.odb $(TOP_MODES:%=$(TOP)/reports/5_place_%.rpt) $(TOP)/place.png
top-stitch: $(TOP)/6_stitch.odb
top-cts: $(TOP)/7_cts.odb $(TOP_MODES:%=$(TOP)/reports/7_cts_%.rpt)
top-route: $(TOP)/8_global_route.odb $(TOP_MODES:%=$(TOP)/reports/8_global_route_%.rpt)
top-detail-route: $(TOP)/9_detail_route.odb
top-final: $(TOP)/10_final.gds $(TOP)/scan_chains.txt
top-chains: $(TOP)/scan_chains.txt

# Compare the committed bump sources with the grid's own list
# Sign-off reads the sources from signoff/, below a three-line header, so a
# grid that moved its bumps or straps must be copied there again.
TOP_SOURCES ?= signoff/ibc_top.power.toml
top-sources: $(TOP)/3_grid.odb
	@tail -n +4 $(TOP_SOURCES) | cmp -s - $(TOP)/3_grid.sources.toml \
	  || { echo "top: $(TOP_SOURCES) differs from $(TOP)/3_grid.sources.toml, copy the grid's list again"; exit 1; }
	@echo "top: $(TOP_SOURCES) holds the grid's $$(grep -o '"M9"' $(TOP)/3_grid.sources.toml | wc -l) source points"

# Compare a copy with one point moved, which must fail
top-sources-bad: $(TOP)/3_grid.odb
	@mkdir -p $(TOP)/bad_sources
	@sed '4s/"M9", \([0-9.]*\), /"M9", 1\1, /' $(TOP_SOURCES) > $(TOP)/bad_sources/power.toml
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-sources TOP_SOURCES=$(TOP)/bad_sources/power.toml; then \
	  echo "top: a moved source point passed"; exit 1; fi
	@echo "top: the moved source point was refused"

# Run one top stage when the content of its inputs changed
# Words: stage script, input database or netlist, output name, extra environment, further inputs.
define top_stage
$(TOP)/stamp/$(notdir $(3)): $(1) $(2) $(TOP_TCL) $(5) FORCE
	@scripts/stamp $$@ $(1) $(2) $(TOP_TCL) $(5)

$(3).odb: $(TOP)/stamp/$(notdir $(3))
	@echo "top: $(notdir $(3))"
	@mkdir -p $(TOP)/logs
	@env STAGE_IN=$(2) STAGE_OUT=$(3) NETLIST=$(2) SDC=$(TOP_SDC) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) $(4) \
	  $(LAYOUT) $(1) > $(TOP)/logs/$(notdir $(3)).log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/$(notdir $(3)).log; exit 1; }
	@grep -h '^[a-z_]*: ' $(TOP)/logs/$(notdir $(3)).log || true
endef

$(eval $(call top_stage,flow/top/floorplan.tcl,$(TOP_NETLIST),$(TOP)/1_floorplan,,$(BANK_LEF)))
$(eval $(call top_stage,flow/top/pins.tcl,$(TOP)/1_floorplan.odb,$(TOP)/2_pins))
$(eval $(call top_stage,flow/top/grid.tcl,$(TOP)/2_pins.odb,$(TOP)/3_grid))
$(eval $(call top_stage,flow/top/scan.tcl,$(TOP)/3_grid.odb,$(TOP)/4_scan))
$(eval $(call top_stage,flow/top/place.tcl,$(TOP)/4_scan.odb,$(TOP)/5_place,SIGNOFF_MODE=func,$(TOP_SDC) $(BANK_LIB)))
$(eval $(call top_stage,flow/top/stitch.tcl,$(TOP)/5_place.odb,$(TOP)/6_stitch,SIGNOFF_MODE=func,$(TOP_SDC) $(BANK_LIB)))
$(eval $(call top_stage,flow/top/cts.tcl,$(TOP)/6_stitch.odb,$(TOP)/7_cts,$(TOP_REPAIR),$(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB)))
$(eval $(call top_stage,flow/top/global_route.tcl,$(TOP)/7_cts.odb,$(TOP)/8_global_route,$(TOP_REPAIR),$(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB)))
$(eval $(call top_stage,flow/top/detail_route.tcl,$(TOP)/8_global_route.odb,$(TOP)/9_detail_route,$(TOP_REPAIR)))
$(eval $(call top_stage,flow/top/final.tcl,$(TOP)/9_detail_route.odb,$(TOP)/10_final,$(TOP_REPAIR),$(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) flow/common/cut_resistance.tcl))

# Merge the GDS, with the partition's own GDS placed in each of its instances
BANK_GDS ?= build/bank/10_final.gds
KLAYOUT ?= klayout

$(TOP)/stamp/gds: $(TOP)/10_final.odb flow/top/gds.py $(BANK_GDS) $(BANK_LEF) FORCE
	@scripts/stamp $@ $(TOP)/10_final.def flow/top/gds.py $(BANK_GDS) $(BANK_LEF)

$(TOP)/10_final.gds: $(TOP)/stamp/gds
	@echo "top: 10_final.gds"
	@$(KLAYOUT) -zz -rd def_file=$(TOP)/10_final.def -rd bank_lef=$(BANK_LEF) -rd bank_gds=$(BANK_GDS) -rd gds_file=$@ \
	  -r flow/top/gds.py > $(TOP)/logs/gds.log 2>&1 || { tail -n 20 $(TOP)/logs/gds.log; exit 1; }
	@grep -h '^gds: ' $(TOP)/logs/gds.log

# Trace the scan chain description through the final netlist and the partition's chains
BANK_CHAINS ?= build/bank/scan_chains.txt

$(TOP)/scan_chains.txt: $(TOP)/10_final.odb $(BANK_CHAINS) scripts/top_chains.tcl
	@echo "top: scan_chains.txt"
	@scripts/top_chains.tcl $(TOP)/10_final.v ibc_top ibc_bank $(BANK_CHAINS) $@ > $(TOP)/logs/scan_chains.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/scan_chains.log; exit 1; }
	@tail -n 1 $(TOP)/logs/scan_chains.log

# Write the chain tables for the integration notes
top-chains-table: $(TOP)/chains_table.rst

$(TOP)/chains_table.rst: $(TOP)/scan_chains.txt scripts/chains_table.tcl
	@scripts/chains_table.tcl $< $@
	@echo "top: chains_table.rst"

# Refuse a partition description that lacks one of the chains, which must fail
top-chains-bad: $(TOP)/10_final.odb $(BANK_CHAINS) scripts/top_chains.tcl
	@echo "top_chains: a partition description without its last chain, which must fail"
	@last=$$(($$(grep -c '^chain ' $(BANK_CHAINS)) - 1)); \
	  awk -v last=$$last '/^chain / { skip = ($$2 == last) } /^chains / { $$2 = last } !skip' $(BANK_CHAINS) > $(TOP)/bad_bank_chains.txt
	@if scripts/top_chains.tcl $(TOP)/10_final.v ibc_top ibc_bank $(TOP)/bad_bank_chains.txt $(TOP)/bad_chains.txt \
	    > $(TOP)/logs/bad_chains_trace.log 2>&1; then echo "top_chains: passed a partition without its last chain"; exit 1; fi
	@grep -q 'which the description lacks' $(TOP)/logs/bad_chains_trace.log || { tail -n 5 $(TOP)/logs/bad_chains_trace.log; exit 1; }
	@echo "top_chains: refused, $$(grep -c 'which the description lacks' $(TOP)/logs/bad_chains_trace.log) chains named"

# Time a stage in one mode at SS
# Reports after the clock tree count from the propagated clocks.
define top_timing
$(TOP)/reports/$(1)_%.rpt: $(TOP)/$(1).odb flow/top/timing.tcl $(TOP_SDC) $(TOP_TCL)
	@mkdir -p $(TOP)/reports
	@echo "top: $(1) timing in $$*"
	@env STAGE_IN=$$< STAGE_OUT=$(TOP)/reports/$(1)_$$* SDC=$(TOP_SDC) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) SIGNOFF_MODE=$$* \
	  $(LAYOUT) flow/top/timing.tcl > $(TOP)/logs/$(1)_$$*.log 2>&1 \
	  || { grep -h '^timing: \|^Error' $(TOP)/logs/$(1)_$$*.log; exit 1; }
	@grep -h '^timing: ' $(TOP)/logs/$(1)_$$*.log
endef

$(foreach stage,5_place 7_cts 8_global_route,$(eval $(call top_timing,$(stage))))

# Draw the floorplan and placement pictures
define top_picture
	@echo "top: $(notdir $(2))"
	@env PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_HIDE="$(3)" PICTURE_RESOLUTION=$(4) BANK_LEF=$(BANK_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/top/picture.tcl > $(TOP)/logs/$(notdir $(2)).log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/$(notdir $(2)).log; exit 1; }
endef

lower_layers := M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8

$(TOP)/floorplan.png: $(TOP)/3_grid.odb flow/top/picture.tcl
	$(call top_picture,$(TOP)/3_grid.def,$@,$(lower_layers),0.6)

$(TOP)/place.png: $(TOP)/5_place.odb flow/top/picture.tcl
	$(call top_picture,$(TOP)/5_place.def,$@,$(lower_layers) M7 M8 M9,0.25)

# Run early sign-off on the placed layout
top-early: $(TOP)/5_place.odb
	signoff run signoff/ibc_top.toml --early $(TOP)/5_place.def -j 4 --out build/signoff/top-early

# Check the floorplan and scan targets, at placement or at a later stage (CHECK_STAGE=6_stitch)
CHECK_STAGE ?= 5_place
top-check: $(TOP)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	@env CHECK_LEVEL=ibc_top CHECK_DEF=$(TOP)/$(CHECK_STAGE).def CHECK_SETTINGS=flow/top/settings.tcl BANK_LEF=$(BANK_LEF) \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(TOP)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^check' $(TOP)/logs/check.log; exit $$status

# Break a placed design on purpose and expect the check to name every fault
# Words: level, broken DEF, settings, faults.
define expect_faults
	@echo "check_floorplan: a broken $(1) layout, which must fail"
	@env CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS=$(3) BANK_LEF=$(BANK_LEF) $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(2:.def=.check) 2>&1; status=$$?; grep -E '^check' $(2:.def=.check); \
	  if [ $$status -eq 0 ]; then echo "check_floorplan: passed a broken layout"; exit 1; fi; \
	  for fault in $(4); do \
	    grep -q "FAIL $$fault:" $(2:.def=.check) || { echo "check_floorplan: missed $$fault"; exit 1; }; \
	  done; echo "check_floorplan: every fault found"
endef

$(TOP)/bad.def: $(TOP)/5_place.odb tests/cases/floorplan_bad_top.tcl
	@env STAGE_IN=$< STAGE_OUT=$(TOP)/bad $(LAYOUT) tests/cases/floorplan_bad_top.tcl > $(TOP)/logs/bad.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/bad.log; exit 1; }

top-check-bad: $(TOP)/bad.def scripts/check_floorplan.tcl tests/cases/floorplan_bad_top_settings.tcl
	$(call expect_faults,ibc_top,$<,tests/cases/floorplan_bad_top_settings.tcl,partitions channels keepouts pins layers scan)

# Break the stitched chains: a lockup latch taken out, a chain ending on a synchronizer
$(TOP)/bad_chains.def: $(TOP)/6_stitch.odb tests/cases/floorplan_bad_top_chains.tcl
	@env STAGE_IN=$< STAGE_OUT=$(TOP)/bad_chains $(LAYOUT) tests/cases/floorplan_bad_top_chains.tcl > $(TOP)/logs/bad_chains.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/bad_chains.log; exit 1; }

top-check-bad-chains: $(TOP)/bad_chains.def scripts/check_floorplan.tcl
	$(call expect_faults,ibc_top,$<,flow/top/settings.tcl,scan)
	@grep -q "without a lockup latch" $(<:.def=.check) || { echo "check_floorplan: missed the lockup latch"; exit 1; }
	@grep -q "ends on the synchronizer stage" $(<:.def=.check) || { echo "check_floorplan: missed the chain end"; exit 1; }

build/bank/bad.def: build/bank/5_place.odb tests/cases/floorplan_bad_bank.tcl
	@env STAGE_IN=$< STAGE_OUT=build/bank/bad $(LAYOUT) tests/cases/floorplan_bad_bank.tcl > build/bank/logs/bad.log 2>&1 \
	  || { tail -n 20 build/bank/logs/bad.log; exit 1; }

floorplan-check-bad: build/bank/bad.def scripts/check_floorplan.tcl tests/cases/floorplan_bad_bank_settings.tcl
	$(call expect_faults,ibc_bank,$<,tests/cases/floorplan_bad_bank_settings.tcl,srams keepouts pins layers scan)

# Check the partition's floorplan and scan targets, on the layout that CI places
bank-floorplan-check: build/bank/5_place.odb scripts/check_floorplan.tcl
	@env CHECK_LEVEL=ibc_bank CHECK_DEF=build/bank/5_place.def $(LAYOUT) scripts/check_floorplan.tcl \
	  > build/bank/logs/check_floorplan.log 2>&1; status=$$?; grep -E '^check' build/bank/logs/check_floorplan.log; exit $$status

# Write the partition views for the top, from the routed partition
# The SS, TT and FF views are written in separate sessions, because a
# session with several corners gives every view the slow clock-to-output.
BANK_ABSTRACT := build/bank/abstract
BANK_ROUTED := build/bank/10_final.odb
bank-abstract: $(BANK_ABSTRACT)/ibc_bank.lef $(BANK_ABSTRACT)/ibc_bank_tt.lib $(BANK_ABSTRACT)/ibc_bank_ff.lib

$(BANK_ABSTRACT)/ibc_bank.lef $(BANK_ABSTRACT)/ibc_bank_ss.lib &: $(BANK_ROUTED) flow/bank/abstract.tcl flow/common/cut_resistance.tcl constraints/ibc_bank.sdc
	@mkdir -p $(BANK_ABSTRACT)
	@echo "bank: abstract at SS"
	@env STAGE_IN=$< STAGE_OUT=$(BANK_ABSTRACT)/ibc_bank CORNER=SS SDC=constraints/ibc_bank.sdc SIGNOFF_MODE=func \
	  $(LAYOUT) flow/bank/abstract.tcl > $(BANK_ABSTRACT)/ss.log 2>&1 || { tail -n 20 $(BANK_ABSTRACT)/ss.log; exit 1; }
	@grep -h '^abstract: ' $(BANK_ABSTRACT)/ss.log

$(BANK_ABSTRACT)/ibc_bank_%.lib: $(BANK_ROUTED) flow/bank/abstract.tcl flow/common/cut_resistance.tcl constraints/ibc_bank.sdc
	@mkdir -p $(BANK_ABSTRACT)
	@echo "bank: abstract at $*"
	@env STAGE_IN=$< STAGE_OUT=$(BANK_ABSTRACT)/ibc_bank CORNER=$(shell echo $* | tr a-z A-Z) SDC=constraints/ibc_bank.sdc SIGNOFF_MODE=func \
	  $(LAYOUT) flow/bank/abstract.tcl > $(BANK_ABSTRACT)/$*.log 2>&1 || { tail -n 20 $(BANK_ABSTRACT)/$*.log; exit 1; }
	@grep -h '^abstract: ' $(BANK_ABSTRACT)/$*.log
