# Hand-off views of both levels

ifndef TOOLS_MK
include tools/tools.mk
endif

HANDOFF := build/handoff
HANDOFF_MODES := func mbist shift capture
HANDOFF_SDC_TCL := scripts/handoff_sdc.tcl flow/common/platform.tcl flow/common/read_constraints.tcl /opt/signoff/sdc.tcl

.PHONY: handoff handoff-bad

# Copy one view into the hand-off folder
# Words: view, source, rule target that makes the source.
define handoff_copy
$(1): $(3)
	@mkdir -p $$(@D)
	@cp $(2) $$@
	@echo "handoff: $$(@:$(HANDOFF)/%=%)"

HANDOFF_VIEWS += $(1)
endef

# Write one mode's constraints as sign-off reads them at SS
# Words: level, routed database, slow SPEF, constraints, extra environment, further inputs.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: $(2) $(3) $(4) $(HANDOFF_SDC_TCL) $(6)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@env HANDOFF_LEVEL=$(1) STAGE_IN=$(2) SPEF=$(3) SDC=$(4) SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ $(5) \
	  $(LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(HANDOFF)/logs/$(1)_$$*.log; exit 1; }
	@grep -h '^handoff_sdc: .* lines' $(HANDOFF)/logs/$(1)_$$*.log

HANDOFF_VIEWS += $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc)
endef

# Gather the partition views
HANDOFF_BANK := $(HANDOFF)/ibc_bank
$(eval $(call handoff_copy,$(HANDOFF_BANK)/ibc_bank.gds,build/bank/10_final.gds,build/bank/10_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/ibc_bank.lef,build/bank/abstract/ibc_bank.lef,build/bank/abstract/ibc_bank.lef))
$(foreach corner,ss tt ff,$(eval $(call handoff_copy,$(HANDOFF_BANK)/ibc_bank_$(corner).lib,build/bank/abstract/ibc_bank_$(corner).lib,build/bank/abstract/ibc_bank_$(corner).lib)))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/ibc_bank.v,build/bank/10_final.v,build/bank/10_final.odb))
$(foreach corner,slow fast,$(eval $(call handoff_copy,$(HANDOFF_BANK)/ibc_bank_$(corner).spef,$(BANK_VIEWS)/ibc_bank_$(corner).spef,$(BANK_VIEWS)/ibc_bank_$(corner).spef)))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/ibc_bank_chains.txt,build/bank/scan_chains.txt,build/bank/scan_chains.txt))
$(eval $(call handoff_sdc,ibc_bank,build/bank/10_final.odb,$(BANK_VIEWS)/ibc_bank_slow.spef,constraints/ibc_bank.sdc))

# Gather the top views
# The top's constraints are read with the partition's slow timing view, as in its abstract.
HANDOFF_TOP := $(HANDOFF)/ibc_top
$(eval $(call handoff_copy,$(HANDOFF_TOP)/ibc_top.gds,build/top/10_final.gds,build/top/10_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/ibc_top.lef,$(TOP_VIEWS)/ibc_top.lef,$(TOP_VIEWS)/ibc_top.lef))
$(foreach corner,ss tt ff,$(eval $(call handoff_copy,$(HANDOFF_TOP)/ibc_top_$(corner).lib,$(TOP_VIEWS)/ibc_top_$(corner).lib,$(TOP_VIEWS)/ibc_top_$(corner).lib)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/ibc_top.v,build/top/10_final.v,build/top/10_final.odb))
$(foreach corner,slow fast,$(eval $(call handoff_copy,$(HANDOFF_TOP)/ibc_top_$(corner).spef,$(TOP_VIEWS)/ibc_top_$(corner).spef,$(TOP_VIEWS)/ibc_top_$(corner).spef)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/ibc_top_chains.txt,build/top/scan_chains.txt,build/top/scan_chains.txt))
$(eval $(call handoff_sdc,ibc_top,build/top/10_final.odb,$(TOP_VIEWS)/ibc_top_slow.spef,constraints/ibc_top.sdc,\
  BANK_LIB=build/bank/abstract/ibc_bank_ss.lib,build/bank/abstract/ibc_bank_ss.lib flow/top/libraries.tcl))

# Run the constraint sessions one after another
# Each session holds 4 threads, so make -j must not start two of them.
HANDOFF_SDC_FILES := $(filter %.sdc,$(HANDOFF_VIEWS))
handoff_chain = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call handoff_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call handoff_chain,$(HANDOFF_SDC_FILES))

# Gather every view and list it in the manifest
handoff: $(HANDOFF_VIEWS) scripts/handoff_manifest.sh
	@scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_VIEWS:$(HANDOFF)/%=%)

# Refuse a folder with one view missing or emptied, which must fail
# Each line of the case names a fault and a view. The other views are small
# stand-in files, so the case needs no built layout.
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_BAD_CASE := tests/cases/handoff_lost_view.txt

handoff-bad: scripts/handoff_manifest.sh $(HANDOFF_BAD_CASE)
	@echo "handoff: folders with one view lost, which must fail"
	@cases=0; \
	  while read -r fault view; do \
	    case "$$fault" in ''|'#'*) continue ;; missing|empty) ;; *) echo "handoff: unknown fault $$fault"; exit 1 ;; esac; \
	    case " $(HANDOFF_VIEWS:$(HANDOFF)/%=%) " in *" $$view "*) ;; *) echo "handoff: $$view is no hand-off view"; exit 1 ;; esac; \
	    rm -rf $(HANDOFF_BAD); \
	    for name in $(HANDOFF_VIEWS:$(HANDOFF)/%=%); do \
	      mkdir -p $(HANDOFF_BAD)/$$(dirname $$name); echo "stand-in for $$name" > $(HANDOFF_BAD)/$$name; \
	    done; \
	    if [ $$fault = missing ]; then rm $(HANDOFF_BAD)/$$view; else : > $(HANDOFF_BAD)/$$view; fi; \
	    if scripts/handoff_manifest.sh $(HANDOFF_BAD) $(HANDOFF_VIEWS:$(HANDOFF)/%=%) > $(HANDOFF_BAD).log 2>&1; then \
	      echo "handoff: passed a folder whose $$view is $$fault"; exit 1; fi; \
	    grep -qx "handoff: $$view is $$fault" $(HANDOFF_BAD).log || { cat $(HANDOFF_BAD).log; exit 1; }; \
	    [ ! -e $(HANDOFF_BAD)/MANIFEST.txt ] || { echo "handoff: a manifest was written for a lost view"; exit 1; }; \
	    echo "handoff: refused, $$view $$fault"; \
	    cases=$$((cases + 1)); \
	  done < $(HANDOFF_BAD_CASE); \
	  if [ $$cases -eq 0 ]; then echo "handoff: $(HANDOFF_BAD_CASE) holds no case"; exit 1; fi
