# Sign-off of every level

SIGNOFF_LEVELS := ibc_bank ibc_top
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff signoff-build signoff-bank-build signoff-top-build signoff-run signoff-summary signoff-summary-bad

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(SIGNOFF_MAKE) signoff-bank-build
	@echo "signoff: running the sign-off of ibc_bank beside the top's build, the project's checks and the hand-off views"
	@( $(call signoff_level,ibc_bank,$(SIGNOFF_BANK_JOBS)) ) > /dev/null & bank=$$!; \
	  $(SIGNOFF_MAKE) signoff-top-build; built=$$?; \
	  if [ $$built -eq 0 ]; then \
	    $(SIGNOFF_MAKE) checks > $(SIGNOFF_LOGS)/checks.log 2>&1; tail -n 1 $(SIGNOFF_LOGS)/checks.log; \
	    $(SIGNOFF_MAKE) handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1; tail -n 1 $(SIGNOFF_LOGS)/handoff.log; \
	  fi; \
	  wait $$bank; \
	  if [ $$built -eq 0 ]; then \
	    echo "signoff: running the sign-off of ibc_top"; \
	    ( $(call signoff_level,ibc_top,$(SIGNOFF_JOBS)) ) > /dev/null; \
	    $(SIGNOFF_MAKE) doc-figures > $(SIGNOFF_LOGS)/doc-figures.log 2>&1; tail -n 1 $(SIGNOFF_LOGS)/doc-figures.log; \
	  fi; \
	  for level in $(SIGNOFF_LEVELS); do [ -f $(SIGNOFF_LOGS)/$$level.log ] && tail -n 3 $(SIGNOFF_LOGS)/$$level.log; done; \
	  [ $$built -eq 0 ]
	@$(SIGNOFF_MAKE) signoff-summary

# Set the jobs of each level's sign-off
# The top's sign-off starts once the partition's has ended, because the top counts each partition
# with the power of the partition's own run, and a run still in progress counts as 0 mW. The top's
# build, the project's checks and the hand-off run beside the partition's sign-off.
SIGNOFF_BANK_JOBS ?= 6
SIGNOFF_JOBS ?= 12

# Run one level's sign-off into its log, with its wall time
# Words: level, jobs.
signoff_level = start=$$(date +%s); signoff run signoff/$(1).toml -j $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
  echo "signoff: $(1) sign-off took $$(( ($$(date +%s) - start) / 60 )) minutes at $(2) jobs" | tee -a $(SIGNOFF_LOGS)/times.log

# Build the partition to GDS and views, then the top on them
# The top is made by a second call, because its stage rules look for the
# partition's fast view when make reads them.
signoff-build: signoff-bank-build
	@$(SIGNOFF_MAKE) signoff-top-build

signoff-bank-build:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: building ibc_bank to GDS and views"
	@start=$$(date +%s); $(SIGNOFF_MAKE) bank-final bank-abstract bank-spef; status=$$?; \
	  echo "signoff: ibc_bank build took $$(( ($$(date +%s) - start) / 60 )) minutes" | tee -a $(SIGNOFF_LOGS)/times.log; exit $$status

signoff-top-build:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: building ibc_top to GDS and views"
	@start=$$(date +%s); $(SIGNOFF_MAKE) top-final top-sources; status=$$?; \
	  echo "signoff: ibc_top build took $$(( ($$(date +%s) - start) / 60 )) minutes" | tee -a $(SIGNOFF_LOGS)/times.log; exit $$status

# Run each level's sign-off in turn, then the project's own checks and the integration notes' tables
# Every step runs even after a failure, so that one run lists all that is open.
signoff-run:
	@mkdir -p $(SIGNOFF_LOGS)
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: running the sign-off of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/$$level.log; \
	done
	@echo "signoff: running the project's checks"
	@$(SIGNOFF_MAKE) checks 2>&1 | tee $(SIGNOFF_LOGS)/checks.log
	@$(SIGNOFF_MAKE) doc-figures 2>&1 | tee $(SIGNOFF_LOGS)/doc-figures.log

# Print one line a level and fail unless every level passed
# A log without a verdict counts as failed.
signoff-summary:
	@passed=1; \
	  for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -n 1 | sed 's/; not run:.*//'); \
	    echo "signoff: $$level $${verdict:-has no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) passed=0 ;; esac; \
	  done; \
	  if grep -q '^checks: PASS' $(SIGNOFF_LOGS)/checks.log 2>/dev/null; then echo "signoff: checks PASS"; \
	  else echo "signoff: checks FAIL"; passed=0; fi; \
	  if grep -q '^handoff: PASS' $(SIGNOFF_LOGS)/handoff.log 2>/dev/null; then echo "signoff: handoff PASS"; \
	  else echo "signoff: handoff FAIL"; passed=0; fi; \
	  if grep -q '^doc-figures: PASS' $(SIGNOFF_LOGS)/doc-figures.log 2>/dev/null; then echo "signoff: doc-figures PASS"; \
	  else echo "signoff: doc-figures FAIL"; passed=0; fi; \
	  [ $$passed -eq 1 ]

# Summarize logs where one level passed and the other has no verdict, which must fail
signoff-summary-bad:
	@echo "signoff-summary: a level without a verdict, which must fail"
	@rm -rf build/signoff/bad-logs
	@mkdir -p build/signoff/bad-logs
	@echo "SIGNOFF PASS ibc_bank" > build/signoff/bad-logs/ibc_bank.log
	@echo "signoff 1 of 2 checks done" > build/signoff/bad-logs/ibc_top.log
	@echo "checks: PASS" > build/signoff/bad-logs/checks.log
	@echo "handoff: PASS" > build/signoff/bad-logs/handoff.log
	@echo "doc-figures: PASS" > build/signoff/bad-logs/doc-figures.log
	@if $(SIGNOFF_MAKE) signoff-summary SIGNOFF_LOGS=build/signoff/bad-logs; then \
	  echo "signoff-summary: passed a level without a verdict"; exit 1; fi
	@echo "signoff-summary: refused"

# Write the integration notes' generated tables from the layout as built and compare them with the notes
# The pins come from the top's final layout, the core clock figures from flat timing, the top's Liberty
# views and the top's sign-off report, and the chain tables from the chain description. The check runs
# after the top's sign-off, whose report it reads, and fails on a missing input or a stale table.
DOC_FIGURES := build/doc
DOC_NOTES ?= doc/integration.rst
DOC_SIGNOFF_REPORT ?= build/signoff/ibc_top/report.json
DOC_FIGURES_ARGS = --def $(1)/layout.def --flat-ss $(1)/flat_SS.rpt --flat-ff $(1)/flat_FF.rpt \
  --lib-ss $(1)/top_ss.lib --lib-tt $(1)/top_tt.lib --lib-ff $(1)/top_ff.lib
DOC_BLOCKS := $(DOC_FIGURES)/figures.rst $(TOP)/chains_table.rst

.PHONY: doc-figures doc-figures-write doc-figures-update doc-figures-bad

doc-figures-write: $(TOP)/chains_table.rst
	@mkdir -p $(DOC_FIGURES)
	@scripts/doc_figures.py write $(DOC_FIGURES)/figures.rst --def $(TOP)/10_final.def \
	  --flat-ss $(FLAT_OUT)/func_SS.rpt --flat-ff $(FLAT_OUT)/func_FF.rpt \
	  --lib-ss $(TOP_VIEWS)/ibc_top_ss.lib --lib-tt $(TOP_VIEWS)/ibc_top_tt.lib --lib-ff $(TOP_VIEWS)/ibc_top_ff.lib \
	  --signoff-report $(DOC_SIGNOFF_REPORT)

doc-figures: doc-figures-write
	@scripts/doc_figures.py check $(DOC_NOTES) $(DOC_BLOCKS)

doc-figures-update: doc-figures-write
	@scripts/doc_figures.py update $(DOC_NOTES) $(DOC_BLOCKS)

# See the check pass on notes written from made-up inputs, and fail on a changed figure, a missing
# block, a south pin in no group and a sign-off report without the TT arrival
DOC_CASES := $(DOC_FIGURES)/cases

doc-figures-bad: scripts/doc_figures.py tests/cases/doc_figures/make_cases.py
	@rm -rf $(DOC_CASES)
	@tests/cases/doc_figures/make_cases.py $(DOC_CASES)
	@scripts/doc_figures.py write $(DOC_CASES)/figures.rst $(call DOC_FIGURES_ARGS,$(DOC_CASES)) \
	  --signoff-report $(DOC_CASES)/report.json
	@scripts/doc_figures.py update $(DOC_CASES)/notes.rst $(DOC_CASES)/figures.rst
	@scripts/doc_figures.py check $(DOC_CASES)/notes.rst $(DOC_CASES)/figures.rst
	@sed 's/376\.6 to 435\.2 ps/376.6 to 433.2 ps/' $(DOC_CASES)/notes.rst > $(DOC_CASES)/changed.rst
	@! cmp -s $(DOC_CASES)/notes.rst $(DOC_CASES)/changed.rst || { echo "doc-figures-bad: the figure to change is missing"; exit 1; }
	@if scripts/doc_figures.py check $(DOC_CASES)/changed.rst $(DOC_CASES)/figures.rst > $(DOC_CASES)/changed.log; then \
	  echo "doc-figures-bad: passed notes with a changed figure"; exit 1; fi
	@grep -q 'differs from the layout' $(DOC_CASES)/changed.log || { cat $(DOC_CASES)/changed.log; exit 1; }
	@awk '/^Clocks/ { exit } { print }' $(DOC_CASES)/notes.rst > $(DOC_CASES)/short.rst
	@if scripts/doc_figures.py check $(DOC_CASES)/short.rst $(DOC_CASES)/figures.rst > $(DOC_CASES)/short.log; then \
	  echo "doc-figures-bad: passed notes without the clock block"; exit 1; fi
	@grep -q 'has no block' $(DOC_CASES)/short.log || { cat $(DOC_CASES)/short.log; exit 1; }
	@if scripts/doc_figures.py write $(DOC_CASES)/stray.rst $(call DOC_FIGURES_ARGS,$(DOC_CASES)) \
	  --def $(DOC_CASES)/layout_stray_pin.def --signoff-report $(DOC_CASES)/report.json > $(DOC_CASES)/stray.log; then \
	  echo "doc-figures-bad: passed a south pin in no group"; exit 1; fi
	@grep -q 'in no group: spare_in' $(DOC_CASES)/stray.log || { cat $(DOC_CASES)/stray.log; exit 1; }
	@if scripts/doc_figures.py write $(DOC_CASES)/no_tt.rst $(call DOC_FIGURES_ARGS,$(DOC_CASES)) \
	  --signoff-report $(DOC_CASES)/report_no_tt.json > $(DOC_CASES)/no_tt.log; then \
	  echo "doc-figures-bad: passed a report without the TT arrival"; exit 1; fi
	@grep -q 'has no figure clock_arrival_clk_func_TT_ns' $(DOC_CASES)/no_tt.log || { cat $(DOC_CASES)/no_tt.log; exit 1; }
	@echo "doc-figures-bad: refused a changed figure, a missing block, a stray pin and a missing arrival"
