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

# Run each level's sign-off in turn, then the project's own checks
# Every step runs even after a failure, so that one run lists all that is open.
signoff-run:
	@mkdir -p $(SIGNOFF_LOGS)
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: running the sign-off of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/$$level.log; \
	done
	@echo "signoff: running the project's checks"
	@$(SIGNOFF_MAKE) checks 2>&1 | tee $(SIGNOFF_LOGS)/checks.log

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
	@if $(SIGNOFF_MAKE) signoff-summary SIGNOFF_LOGS=build/signoff/bad-logs; then \
	  echo "signoff-summary: passed a level without a verdict"; exit 1; fi
	@echo "signoff-summary: refused"
