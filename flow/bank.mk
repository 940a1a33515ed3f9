# ibc_bank partition flow

ifndef TOOLS_MK
include tools/tools.mk
endif

BANK := build/bank
KLAYOUT ?= klayout
BANK_RTL := rtl/ibc_pkg.sv rtl/ibc_bank.sv rtl/ibc_sram.sv rtl/ibc_icg.sv
BANK_SDC := constraints/ibc_bank.sdc
BANK_MODES := func mbist shift capture
COMMON_TCL := flow/common/platform.tcl
LOAD_TCL := $(COMMON_TCL) flow/common/load.tcl flow/common/read_constraints.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-early bank-equiv bank-route bank-final bank-chains bank-chains-bad bank-signoff FORCE
.SECONDARY:
FORCE:

bank-synth: $(BANK)/synth/ibc_bank.v
bank-floorplan: $(BANK)/4_scan.odb
bank-place: $(BANK)/5_place.odb $(BANK)/reports/check.rpt $(BANK_MODES:%=$(BANK)/reports/timing_%.rpt)
bank-route: $(BANK)/9_detail_route.odb
bank-final: $(BANK)/10_final.gds $(BANK)/scan_chains.txt
bank-chains: $(BANK)/scan_chains.txt

# Run one layout stage
# Words: stage script, input database or netlist, output name, extra environment.
define layout_stage
	@echo "bank: $(notdir $(3))"
	@mkdir -p $(BANK)/logs
	@env STAGE_IN=$(2) STAGE_OUT=$(3) NETLIST=$(2) SDC=$(BANK_SDC) $(4) \
	  $(LAYOUT) $(1) > $(BANK)/logs/$(notdir $(3)).log 2>&1 \
	  || { tail -n 20 $(BANK)/logs/$(notdir $(3)).log; exit 1; }
	@grep -h '^[a-z_]*: ' $(BANK)/logs/$(notdir $(3)).log || true
endef

# Synthesize the partition
$(BANK)/stamp/synth: $(BANK_RTL) $(BANK_SDC) $(SYNTHESIS_INPUTS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/synth/ibc_bank.v: $(BANK)/stamp/synth
	@echo "bank: synthesis"
	@mkdir -p $(BANK)/logs
	@$(SYNTHESIZE) ibc_bank $(BANK)/synth $(BANK_SDC) $(BANK_RTL) > $(BANK)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(BANK)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BANK)/logs/synth.log

# Lay out the floorplan, pins, grid and scan flops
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

# Place the cells
$(BANK)/stamp/place: $(BANK)/4_scan.odb flow/bank/place.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/5_place.odb: $(BANK)/stamp/place
	$(call layout_stage,flow/bank/place.tcl,$(BANK)/4_scan.odb,$(BANK)/5_place,SIGNOFF_MODE=func)

# Report timing in every mode
$(BANK)/stamp/timing_%: $(BANK)/5_place.odb flow/bank/timing.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/reports/timing_%.rpt: $(BANK)/stamp/timing_%
	@mkdir -p $(BANK)/reports
	$(call layout_stage,flow/bank/timing.tcl,$(BANK)/5_place.odb,$(BANK)/timing_$*,SIGNOFF_MODE=$*)
	@grep -v '^read ' $(BANK)/logs/timing_$*.log > $@

# Check the placement
$(BANK)/stamp/check: $(BANK)/5_place.odb flow/bank/check.tcl $(COMMON_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/reports/check.rpt: $(BANK)/stamp/check
	@mkdir -p $(BANK)/reports
	$(call layout_stage,flow/bank/check.tcl,$(BANK)/5_place.odb,$(BANK)/check)
	@grep '^check: ' $(BANK)/logs/check.log > $@

# Stitch the scan chains by placement
$(BANK)/stamp/stitch: $(BANK)/5_place.odb flow/bank/stitch.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/6_stitch.odb: $(BANK)/stamp/stitch
	$(call layout_stage,flow/bank/stitch.tcl,$(BANK)/5_place.odb,$(BANK)/6_stitch,SIGNOFF_MODE=func)

# Build the clock tree and repair timing at the slow and fast corners
# Every later stage times all modes at once (mode layout of the SDC).
REPAIR_ENV := SIGNOFF_MODE=layout CORNERS="slow fast"

$(BANK)/stamp/cts: $(BANK)/6_stitch.odb flow/bank/cts.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/7_cts.odb: $(BANK)/stamp/cts
	$(call layout_stage,flow/bank/cts.tcl,$(BANK)/6_stitch.odb,$(BANK)/7_cts,$(REPAIR_ENV))

# Route globally
$(BANK)/stamp/global_route: $(BANK)/7_cts.odb flow/bank/global_route.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/8_global_route.odb: $(BANK)/stamp/global_route
	$(call layout_stage,flow/bank/global_route.tcl,$(BANK)/7_cts.odb,$(BANK)/8_global_route,$(REPAIR_ENV))

# Route in detail
$(BANK)/stamp/detail_route: $(BANK)/8_global_route.odb flow/bank/detail_route.tcl $(LOAD_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/9_detail_route.odb: $(BANK)/stamp/detail_route
	$(call layout_stage,flow/bank/detail_route.tcl,$(BANK)/8_global_route.odb,$(BANK)/9_detail_route,$(REPAIR_ENV))

# Fill and write the final database, DEF and netlist
$(BANK)/stamp/final: $(BANK)/9_detail_route.odb flow/bank/final.tcl flow/common/cut_resistance.tcl $(LOAD_TCL) $(BANK_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/10_final.odb: $(BANK)/stamp/final
	$(call layout_stage,flow/bank/final.tcl,$(BANK)/9_detail_route.odb,$(BANK)/10_final,$(REPAIR_ENV))

# Merge the GDS, with the kit's cells as instances
$(BANK)/stamp/gds: $(BANK)/10_final.odb flow/bank/gds.py FORCE
	@scripts/stamp $@ $(BANK)/10_final.def flow/bank/gds.py

$(BANK)/10_final.gds: $(BANK)/stamp/gds
	@echo "bank: 10_final.gds"
	@$(KLAYOUT) -zz -rd def_file=$(BANK)/10_final.def -rd gds_file=$@ -r flow/bank/gds.py \
	  > $(BANK)/logs/gds.log 2>&1 || { tail -n 20 $(BANK)/logs/gds.log; exit 1; }
	@grep -h '^gds: ' $(BANK)/logs/gds.log

# Trace the scan chain description through the final netlist
$(BANK)/scan_chains.txt: $(BANK)/10_final.odb scripts/scan_chains.tcl
	@echo "bank: scan_chains.txt"
	@scripts/scan_chains.tcl $(BANK)/10_final.v ibc_bank $@

# Refuse the unstitched netlist, whose chains all break at their inputs
bank-chains-bad: $(BANK)/5_place.odb $(BANK)/10_final.odb $(BANK)/scan_chains.txt scripts/scan_chains.tcl tests/cases/scan_faults.tcl
	@echo "scan_chains: the unstitched netlist, which must fail"
	@mkdir -p $(BANK)/logs
	@if scripts/scan_chains.tcl $(BANK)/5_place.v ibc_bank $(BANK)/bad_chains.txt > $(BANK)/logs/bad_chains.log 2>&1; then \
	  echo "scan_chains: passed an unstitched netlist"; exit 1; fi
	@grep -q 'chain 0 breaks at scan_in' $(BANK)/logs/bad_chains.log || { cat $(BANK)/logs/bad_chains.log; exit 1; }
	@echo "scan_chains: refused, $$(grep -c 'breaks at scan_in' $(BANK)/logs/bad_chains.log) broken chains named"

# Refuse a flop whose clock comes from a logic cell
	@echo "scan_chains: a flop clocked from its own output, which must fail"
	@rm -rf $(BANK)/bad_clock
	@tclsh tests/cases/scan_faults.tcl clock $(BANK)/10_final.v $(BANK)/scan_chains.txt $(BANK)/bad_clock
	@if scripts/scan_chains.tcl $(BANK)/bad_clock/netlist.v ibc_bank $(BANK)/bad_clock/out.txt > $(BANK)/logs/bad_clock.log 2>&1; then \
	  echo "scan_chains: passed a flop whose clock cannot be traced"; exit 1; fi
	@grep 'cannot be traced' $(BANK)/logs/bad_clock.log || { tail -n 5 $(BANK)/logs/bad_clock.log; exit 1; }

# Fail the shift simulation on a flop described on the wrong edge
	@echo "scan-shift: a flop described on the other edge of its clock, which must fail"
	@rm -rf $(BANK)/bad_edge
	@tclsh tests/cases/scan_faults.tcl edge $(BANK)/10_final.v $(BANK)/scan_chains.txt $(BANK)/bad_edge/in
	@if $(CHECKS_MAKE) scan-shift-bank SCAN=$(BANK)/bad_edge SCAN_BANK_NETLIST=$(BANK)/bad_edge/in/netlist.v \
	    SCAN_BANK_CHAINS=$(BANK)/bad_edge/in/scan_chains.txt > $(BANK)/logs/bad_edge.log 2>&1; then \
	  echo "scan-shift: passed a flop on the wrong edge"; exit 1; fi
	@grep 'scan: clock clk FAIL' $(BANK)/logs/bad_edge.log || { tail -n 5 $(BANK)/logs/bad_edge.log; exit 1; }
	@rm -rf $(BANK)/bad_clock $(BANK)/bad_edge/in

# Sign off the whole partition
bank-signoff: $(BANK)/10_final.gds
	signoff run signoff/ibc_bank.toml -j 4

# Run early sign-off on the placed layout
bank-early: $(BANK)/5_place.odb
	signoff run signoff/ibc_bank.toml --early $(BANK)/5_place.def

# Prove the placed netlist equal to the RTL
bank-equiv: $(BANK)/5_place.odb
	@echo "bank: equivalence of the placed netlist"
	$(call prove_equal,ibc_bank,$(BANK)/equiv,$(BANK)/5_place.v,$(BANK)/synth/stages,$(BANK_RTL))

# Export release 1.1's partition RTL
BANK_RELEASE := $(BANK)/release
BANK_RELEASE_COMMIT := 3dee5a35e84c663bae48967d05d162780afbb611
BANK_RELEASE_RTL := $(addprefix $(BANK_RELEASE)/src/,$(BANK_RTL))

$(BANK_RELEASE)/src/exported:
	@echo "bank: release 1.1's partition RTL from commit $(BANK_RELEASE_COMMIT)"
	@rm -rf $(BANK_RELEASE)/src
	@mkdir -p $(BANK_RELEASE)/src
	@git archive --output=$(BANK_RELEASE)/src.tar $(BANK_RELEASE_COMMIT) $(BANK_RTL)
	@tar -xf $(BANK_RELEASE)/src.tar -C $(BANK_RELEASE)/src
	@rm $(BANK_RELEASE)/src.tar
	@touch $@

# Prove the synthesized partition equal to release 1.1's partition RTL
.PHONY: bank-equiv-release
bank-equiv-release: $(BANK)/synth/ibc_bank.v $(BANK_RELEASE)/src/exported
	@echo "bank: equivalence of the synthesized partition with release 1.1's RTL"
	$(call prove_equal_release,ibc_bank,$(BANK_RELEASE)/equiv,$(BANK)/synth/ibc_bank.v,$(BANK_RELEASE_RTL))

# Synthesize a copy of the RTL whose entry gates open on the wrong slot, and prove it against release 1.1
BANK_WRONG_SLOT := $(BANK_RELEASE)/wrong_slot
BANK_WRONG_SLOT_PATCH := tests/cases/entry_gate_wrong_slot.patch

.PHONY: bank-equiv-wrong-slot bank-equiv-release-bad
bank-equiv-wrong-slot: $(BANK_RELEASE)/src/exported
	@rm -rf $(BANK_WRONG_SLOT)
	@mkdir -p $(BANK_WRONG_SLOT)/src
	@cp --parents $(BANK_RTL) $(BANK_WRONG_SLOT)/src
	@patch -s -p1 -d $(BANK_WRONG_SLOT)/src < $(BANK_WRONG_SLOT_PATCH)
	@echo "bank: synthesis of the RTL with $(BANK_WRONG_SLOT_PATCH)"
	@$(SYNTHESIZE) ibc_bank $(BANK_WRONG_SLOT)/synth $(BANK_SDC) $(addprefix $(BANK_WRONG_SLOT)/src/,$(BANK_RTL)) \
	  > $(BANK_WRONG_SLOT)/synth.log 2>&1 || { tail -n 20 $(BANK_WRONG_SLOT)/synth.log; exit 1; }
	@echo "bank: equivalence of that netlist with release 1.1's RTL"
	$(call prove_equal_release,ibc_bank,$(BANK_WRONG_SLOT)/equiv,$(BANK_WRONG_SLOT)/synth/ibc_bank.v,$(BANK_RELEASE_RTL))

# Expect a difference, and neither a time-out nor a crash
bank-equiv-release-bad:
	@echo "bank: entry gates on the wrong slot against release 1.1, which must fail"
	@mkdir -p $(BANK)/logs
	@if $(MAKE) --no-print-directory bank-equiv-wrong-slot > $(BANK)/logs/equiv-wrong-slot.log 2>&1; then \
	  tail -n 3 $(BANK)/logs/equiv-wrong-slot.log; echo "bank: the wrong slot passed as release 1.1"; exit 1; fi
	@$(call proof_differs,$(BANK_WRONG_SLOT)/equiv) \
	  || { tail -n 5 $(BANK)/logs/equiv-wrong-slot.log; echo "bank: the proof failed for another reason"; exit 1; }
	@$(call proof_difference,$(BANK_WRONG_SLOT)/equiv)
	@echo "bank: the wrong slot differs from release 1.1, as expected"

# Synthesize the top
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
