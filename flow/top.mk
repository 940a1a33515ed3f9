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

.PHONY: top-floorplan top-place top-early top-check top-check-bad bank-abstract bank-floorplan-check floorplan-check-bad

top-floorplan: $(TOP)/4_scan.odb $(TOP)/floorplan.png
top-place: $(TOP)/5_place.odb $(TOP_MODES:%=$(TOP)/reports/timing_%.rpt) $(TOP)/place.png

# Run one top stage
# Words: stage script, input database or netlist, output name, extra environment.
define top_stage
	@echo "top: $(notdir $(3))"
	@mkdir -p $(TOP)/logs
	@env STAGE_IN=$(2) STAGE_OUT=$(3) NETLIST=$(2) SDC=$(TOP_SDC) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) $(4) \
	  $(LAYOUT) $(1) > $(TOP)/logs/$(notdir $(3)).log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/$(notdir $(3)).log; exit 1; }
	@grep -h '^[a-z_]*: ' $(TOP)/logs/$(notdir $(3)).log || true
endef

# Floorplan, pins, grid and scan flops
$(TOP)/1_floorplan.odb: $(TOP_NETLIST) $(BANK_LEF) flow/top/floorplan.tcl $(TOP_TCL)
	$(call top_stage,flow/top/floorplan.tcl,$(TOP_NETLIST),$(TOP)/1_floorplan)

$(TOP)/2_pins.odb: $(TOP)/1_floorplan.odb flow/top/pins.tcl $(TOP_TCL)
	$(call top_stage,flow/top/pins.tcl,$<,$(TOP)/2_pins)

$(TOP)/3_grid.odb: $(TOP)/2_pins.odb flow/top/grid.tcl $(TOP_TCL)
	$(call top_stage,flow/top/grid.tcl,$<,$(TOP)/3_grid)

$(TOP)/4_scan.odb: $(TOP)/3_grid.odb flow/top/scan.tcl $(TOP_TCL)
	$(call top_stage,flow/top/scan.tcl,$<,$(TOP)/4_scan)

# Pictures of the floorplan and the placement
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

# Global placement and timing at SS
$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(TOP_SDC) $(BANK_LIB) flow/top/place.tcl $(TOP_TCL)
	$(call top_stage,flow/top/place.tcl,$<,$(TOP)/5_place,SIGNOFF_MODE=func)

$(TOP)/reports/timing_%.rpt: $(TOP)/5_place.odb flow/top/timing.tcl $(TOP_TCL)
	@mkdir -p $(TOP)/reports
	$(call top_stage,flow/top/timing.tcl,$<,$(TOP)/reports/timing_$*,SIGNOFF_MODE=$*)

# Early sign-off on the placed layout
top-early: $(TOP)/5_place.odb
	signoff run signoff/ibc_top.toml --early $(TOP)/5_place.def -j 4

# Floorplan and scan targets
top-check: $(TOP)/5_place.odb scripts/check_floorplan.tcl
	@env CHECK_LEVEL=ibc_top CHECK_DEF=$(TOP)/5_place.def CHECK_SETTINGS=flow/top/settings.tcl BANK_LEF=$(BANK_LEF) \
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
	$(call top_stage,tests/cases/floorplan_bad_top.tcl,$<,$(TOP)/bad)

top-check-bad: $(TOP)/bad.def scripts/check_floorplan.tcl tests/cases/floorplan_bad_top_settings.tcl
	$(call expect_faults,ibc_top,$<,tests/cases/floorplan_bad_top_settings.tcl,partitions channels keepouts pins layers scan)

build/bank/bad.def: build/bank/5_place.odb tests/cases/floorplan_bad_bank.tcl
	@env STAGE_IN=$< STAGE_OUT=build/bank/bad $(LAYOUT) tests/cases/floorplan_bad_bank.tcl > build/bank/logs/bad.log 2>&1 \
	  || { tail -n 20 build/bank/logs/bad.log; exit 1; }

floorplan-check-bad: build/bank/bad.def scripts/check_floorplan.tcl tests/cases/floorplan_bad_bank_settings.tcl
	$(call expect_faults,ibc_bank,$<,tests/cases/floorplan_bad_bank_settings.tcl,srams keepouts pins layers scan)

# Floorplan and scan targets of the partition, which CI places
bank-floorplan-check: build/bank/5_place.odb scripts/check_floorplan.tcl
	@env CHECK_LEVEL=ibc_bank CHECK_DEF=build/bank/5_place.def $(LAYOUT) scripts/check_floorplan.tcl \
	  > build/bank/logs/check_floorplan.log 2>&1; status=$$?; grep -E '^check' build/bank/logs/check_floorplan.log; exit $$status

# Partition views for the top
# The SS, TT and FF views are written in separate sessions, because a
# session with several corners gives every view the slow clock-to-output.
BANK_ABSTRACT := build/bank/abstract
bank-abstract: $(BANK_ABSTRACT)/ibc_bank.lef $(BANK_ABSTRACT)/ibc_bank_tt.lib $(BANK_ABSTRACT)/ibc_bank_ff.lib

$(BANK_ABSTRACT)/ibc_bank.lef $(BANK_ABSTRACT)/ibc_bank_ss.lib &: build/bank/5_place.odb flow/bank/abstract.tcl constraints/ibc_bank.sdc
	@mkdir -p $(BANK_ABSTRACT)
	@echo "bank: abstract at SS"
	@env STAGE_IN=$< STAGE_OUT=$(BANK_ABSTRACT)/ibc_bank CORNER=SS SDC=constraints/ibc_bank.sdc SIGNOFF_MODE=func \
	  $(LAYOUT) flow/bank/abstract.tcl > $(BANK_ABSTRACT)/ss.log 2>&1 || { tail -n 20 $(BANK_ABSTRACT)/ss.log; exit 1; }
	@grep -h '^abstract: ' $(BANK_ABSTRACT)/ss.log

$(BANK_ABSTRACT)/ibc_bank_%.lib: build/bank/5_place.odb flow/bank/abstract.tcl constraints/ibc_bank.sdc
	@mkdir -p $(BANK_ABSTRACT)
	@echo "bank: abstract at $*"
	@env STAGE_IN=$< STAGE_OUT=$(BANK_ABSTRACT)/ibc_bank CORNER=$(shell echo $* | tr a-z A-Z) SDC=constraints/ibc_bank.sdc SIGNOFF_MODE=func \
	  $(LAYOUT) flow/bank/abstract.tcl > $(BANK_ABSTRACT)/$*.log 2>&1 || { tail -n 20 $(BANK_ABSTRACT)/$*.log; exit 1; }
	@grep -h '^abstract: ' $(BANK_ABSTRACT)/$*.log
