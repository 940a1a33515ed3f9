# Hand-off views and flat timing

ifndef TOOLS_MK
include tools/tools.mk
endif

VIEWS_BANK_DB ?= build/bank/10_final.odb
VIEWS_TOP_DB ?= build/top/10_final.odb
VIEWS_BANK_ABSTRACT ?= build/bank/abstract
BANK_VIEWS ?= build/bank/views
TOP_VIEWS ?= build/top/views
VIEWS_SDC := constraints/ibc_top.sdc
VIEWS_TOP_TCL := flow/top/abstract.tcl flow/top/libraries.tcl flow/common/platform.tcl flow/common/read_constraints.tcl

.PHONY: bank-spef top-spef top-abstract flat-timing flat-timing-bad FORCE
FORCE:

bank-spef: $(BANK_VIEWS)/ibc_bank_slow.spef $(BANK_VIEWS)/ibc_bank_fast.spef
top-spef: $(TOP_VIEWS)/ibc_top_slow.spef $(TOP_VIEWS)/ibc_top_fast.spef
top-abstract: $(TOP_VIEWS)/ibc_top.lef $(TOP_VIEWS)/ibc_top_ss.lib $(TOP_VIEWS)/ibc_top_tt.lib $(TOP_VIEWS)/ibc_top_ff.lib

# Extract a routed level when the content of its database changed
# Words: routed database, output folder, design name.
define views_spef
$(2)/stamp/spef: $(1) flow/common/spef.tcl flow/common/cut_resistance.tcl FORCE
	@scripts/stamp $$@ $(1) flow/common/spef.tcl flow/common/cut_resistance.tcl

$(2)/$(3)_slow.spef $(2)/$(3)_fast.spef &: $(2)/stamp/spef
	@echo "views: $(3) parasitics"
	@mkdir -p $(2)/logs
	@env STAGE_IN=$(1) STAGE_OUT=$(2)/$(3) $(LAYOUT) flow/common/spef.tcl > $(2)/logs/spef.log 2>&1 \
	  || { tail -n 20 $(2)/logs/spef.log; exit 1; }
	@grep -h '^spef: ' $(2)/logs/spef.log
endef

$(eval $(call views_spef,$(VIEWS_BANK_DB),$(BANK_VIEWS),ibc_bank))
$(eval $(call views_spef,$(VIEWS_TOP_DB),$(TOP_VIEWS),ibc_top))

# Write one corner of the top's views in a session of its own
# A session with several corners gives every view the slow clock-to-output.
# The rules hold one RC model, so the typical view reads the slow file, whose
# wires equal the fast one's.
# Words: corner, parasitics, partition view, further outputs.
define top_abstract
$(TOP_VIEWS)/stamp/abstract_$(1): $(VIEWS_TOP_DB) $(2) $(3) $(VIEWS_TOP_TCL) $(VIEWS_SDC) FORCE
	@scripts/stamp $$@ $(VIEWS_TOP_DB) $(2) $(3) $(VIEWS_TOP_TCL) $(VIEWS_SDC)

$(TOP_VIEWS)/ibc_top_$(1).lib $(4) &: $(TOP_VIEWS)/stamp/abstract_$(1)
	@echo "views: ibc_top abstract at $(1)"
	@mkdir -p $(TOP_VIEWS)/logs
	@env STAGE_IN=$(VIEWS_TOP_DB) STAGE_OUT=$(TOP_VIEWS)/ibc_top CORNER=$(shell echo $(1) | tr a-z A-Z) SPEF=$(2) \
	  BANK_LIB=$(3) SDC=$(VIEWS_SDC) SIGNOFF_MODE=func \
	  $(LAYOUT) flow/top/abstract.tcl > $(TOP_VIEWS)/logs/abstract_$(1).log 2>&1 \
	  || { tail -n 20 $(TOP_VIEWS)/logs/abstract_$(1).log; exit 1; }
	@grep -h '^abstract: ' $(TOP_VIEWS)/logs/abstract_$(1).log
endef

$(eval $(call top_abstract,ss,$(TOP_VIEWS)/ibc_top_slow.spef,$(VIEWS_BANK_ABSTRACT)/ibc_bank_ss.lib,$(TOP_VIEWS)/ibc_top.lef))
$(eval $(call top_abstract,tt,$(TOP_VIEWS)/ibc_top_slow.spef,$(VIEWS_BANK_ABSTRACT)/ibc_bank_tt.lib))
$(eval $(call top_abstract,ff,$(TOP_VIEWS)/ibc_top_fast.spef,$(VIEWS_BANK_ABSTRACT)/ibc_bank_ff.lib))

# Time both levels flat in every mode at SS and FF
# Each session loads about 2 GB and runs 4 threads, so at most FLAT_JOBS of
# them run at once and the check never holds more than 16 threads.
FLAT_TOP_NETLIST ?= build/top/10_final.v
FLAT_BANK_NETLIST ?= build/bank/10_final.v
FLAT_SDC ?= constraints/ibc_top.sdc
FLAT_BANK_SDC ?= constraints/ibc_bank.sdc
FLAT_OUT ?= build/checks/flat
FLAT_JOBS ?= 4
FLAT_MODES := func mbist shift capture
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).log))
FLAT_SPEF = $(if $(filter SS,$(2)),$(1)_slow.spef,$(1)_fast.spef)

# Run one session, with the mode and corner taken from the log's name
$(FLAT_OUT)/%.log: FORCE
	@mkdir -p $(@D)
	@env SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$(@:.log=.rpt) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(call FLAT_SPEF,$(TOP_VIEWS)/ibc_top,$(word 2,$(subst _, ,$*))) \
	  FLAT_BANK_SPEF=$(call FLAT_SPEF,$(BANK_VIEWS)/ibc_bank,$(word 2,$(subst _, ,$*))) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_BANK_SDC=$(FLAT_BANK_SDC) \
	  $(LAYOUT) scripts/flat_timing.tcl > $@ 2>&1; status=$$?; \
	  grep -h '^flat_timing: $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*)) ' $@ \
	    || { echo "flat_timing: $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*)) did not finish"; grep -h 'Error\|error' $@ | tail -n 3; }; \
	  exit $$status

# Judge the eight sessions together
# A session that did not print its summary counts as failed.
flat-timing: $(TOP_VIEWS)/ibc_top_slow.spef $(TOP_VIEWS)/ibc_top_fast.spef \
  $(BANK_VIEWS)/ibc_bank_slow.spef $(BANK_VIEWS)/ibc_bank_fast.spef $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)
	@echo "flat_timing: $(words $(FLAT_SESSIONS)) sessions, $(FLAT_JOBS) at a time"
	@rm -f $(FLAT_SESSIONS)
	@$(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) $(FLAT_SESSIONS) 2>&1 \
	  | grep -v '^make' || true
	@failed=0; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    line=$$(grep -h "^flat_timing: $$mode $$corner " $(FLAT_OUT)/$${mode}_$${corner}.log 2>/dev/null | tail -n 1); \
	    case "$$line" in \
	      *": PASS") ;; \
	      "") echo "flat_timing: $$mode $$corner did not run"; failed=1 ;; \
	      *) failed=1 ;; \
	    esac; \
	  done; done; \
	  if [ $$failed -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi

# Refuse a core clock cut by 100 ps, which must fail with negative setup slack
FLAT_BAD_OUT := $(FLAT_OUT)/bad

flat-timing-bad: $(TOP_VIEWS)/ibc_top_slow.spef $(BANK_VIEWS)/ibc_bank_slow.spef tests/cases/flat_timing_bad.sdc
	@echo "flat_timing: a core clock 100 ps short, which must fail"
	@rm -f $(FLAT_BAD_OUT)/func_SS.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLAT_OUT=$(FLAT_BAD_OUT) \
	    FLAT_SDC=tests/cases/flat_timing_bad.sdc $(FLAT_BAD_OUT)/func_SS.log > /dev/null 2>&1; then \
	  echo "flat_timing: passed a short clock"; exit 1; fi
	@grep -h '^flat_timing: func SS ' $(FLAT_BAD_OUT)/func_SS.log || { echo "flat_timing: the session did not finish"; exit 1; }
	@grep -q '^flat_timing: func SS fails on negative setup slack' $(FLAT_BAD_OUT)/func_SS.log \
	  || { echo "flat_timing: failed, but not on setup"; exit 1; }
	@echo "flat_timing: refused as expected"
