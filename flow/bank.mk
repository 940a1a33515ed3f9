# ibc_bank partition flow

ifndef TOOLS_MK
include tools/tools.mk
endif

BANK := build/bank
BANK_RTL := rtl/ibc_pkg.sv rtl/ibc_bank.sv rtl/ibc_sram.sv rtl/ibc_icg.sv
BANK_SDC := constraints/ibc_bank.sdc
BANK_MODES := func mbist shift capture
COMMON_TCL := flow/common/platform.tcl
LOAD_TCL := $(COMMON_TCL) flow/common/load.tcl flow/common/read_constraints.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-early bank-equiv FORCE
.SECONDARY:
FORCE:

bank-synth: $(BANK)/synth/ibc_bank.v
bank-floorplan: $(BANK)/4_scan.odb
bank-place: $(BANK)/5_place.odb $(BANK)/reports/check.rpt $(BANK_MODES:%=$(BANK)/reports/timing_%.rpt)

# Run one layout stage
# Words: stage script, input database or netlist, output name, extra environment.
define layout_stage
	@echo "bank: $(notdir $(3))"
	@mkdir -p $(BANK)/logs
	@env STAGE_IN=$(2) STAGE_OUT=$(3) NETLIST=$(2) SDC=$(BANK_SDC) $(4) \
	  $(LAYOUT) $(1) > $(BANK)/logs/$(notdir $(3)).log 2>&1 \
	  || { tail -n 20 $(BANK)/logs/$(notdir $(3)).log; exit 1; }
	@grep -h '^[a-z]*: ' $(BANK)/logs/$(notdir $(3)).log || true
endef

# Synthesis
$(BANK)/stamp/synth: $(BANK_RTL) $(BANK_SDC) $(SYNTHESIS_INPUTS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/synth/ibc_bank.v: $(BANK)/stamp/synth
	@echo "bank: synthesis"
	@mkdir -p $(BANK)/logs
	@$(SYNTHESIZE) ibc_bank $(BANK)/synth $(BANK_SDC) $(BANK_RTL) > $(BANK)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(BANK)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BANK)/logs/synth.log

# Floorplan, pins, grid and scan flops
$(BANK)/stamp/floorplan: $(BANK)/synth/ibc_bank.v flow/bank/floorplan.tcl $(COMMON_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/1_floorplan.odb: $(BANK)/stamp/floorplan
	$(call layout_stage,flow/bank/floorplan.tcl,$(BANK)/synth/ibc_bank.v,$(BANK)/1_floorplan)

$(BANK)/stamp/pins: $(BANK)/1_floorplan.odb flow/bank/pins.tcl $(COMMON_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/2_pins.odb: $(BANK)/stamp/pins
	$(call layout_stage,flow/bank/pins.tcl,$(BANK)/1_floorplan.odb,$(BANK)/2_pins)

$(BANK)/stamp/grid: $(BANK)/2_pins.odb flow/bank/grid.tcl $(COMMON_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/3_grid.odb: $(BANK)/stamp/grid
	$(call layout_stage,flow/bank/grid.tcl,$(BANK)/2_pins.odb,$(BANK)/3_grid)

$(BANK)/stamp/scan: $(BANK)/3_grid.odb flow/bank/scan.tcl $(COMMON_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/4_scan.odb: $(BANK)/stamp/scan
	$(call layout_stage,flow/bank/scan.tcl,$(BANK)/3_grid.odb,$(BANK)/4_scan)

# Global placement
$(BANK)/stamp/place: $(BANK)/4_scan.odb flow/bank/place.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/5_place.odb: $(BANK)/stamp/place
	$(call layout_stage,flow/bank/place.tcl,$(BANK)/4_scan.odb,$(BANK)/5_place,SIGNOFF_MODE=func)

# Timing report in every mode
$(BANK)/stamp/timing_%: $(BANK)/5_place.odb flow/bank/timing.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/reports/timing_%.rpt: $(BANK)/stamp/timing_%
	@mkdir -p $(BANK)/reports
	$(call layout_stage,flow/bank/timing.tcl,$(BANK)/5_place.odb,$(BANK)/timing_$*,SIGNOFF_MODE=$*)
	@grep -v '^read ' $(BANK)/logs/timing_$*.log > $@

# Placement checks
$(BANK)/stamp/check: $(BANK)/5_place.odb flow/bank/check.tcl $(COMMON_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/reports/check.rpt: $(BANK)/stamp/check
	@mkdir -p $(BANK)/reports
	$(call layout_stage,flow/bank/check.tcl,$(BANK)/5_place.odb,$(BANK)/check)
	@grep '^check: ' $(BANK)/logs/check.log > $@

# Early sign-off on the placed layout
bank-early: $(BANK)/5_place.odb
	signoff run signoff/ibc_bank.toml --early $(BANK)/5_place.def

# Equivalence of the placed netlist and the RTL
bank-equiv: $(BANK)/5_place.odb
	@echo "bank: equivalence of the placed netlist"
	$(call prove_equal,ibc_bank,$(BANK)/equiv,$(BANK)/5_place.v,$(BANK)/synth/stages,$(BANK_RTL))

# Top synthesis
TOP_SYNTH := build/top-synth
TOP_RTL := rtl/ibc_pkg.sv $(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/ibc_top.sdc

.PHONY: top-synth
top-synth: $(TOP_SYNTH)/ibc_top.v

$(TOP_SYNTH)/stamp: $(TOP_RTL) $(TOP_SDC) $(SYNTHESIS_INPUTS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP_SYNTH)/ibc_top.v: $(TOP_SYNTH)/stamp
	@echo "top: synthesis"
	@mkdir -p $(TOP_SYNTH)
	@SYNTH_BLACKBOX=ibc_bank $(SYNTHESIZE) ibc_top $(TOP_SYNTH) $(TOP_SDC) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TOP_SYNTH)/synth.log
