# Greybull-IBC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include flow/bank.mk
include flow/top.mk
-include model/model.mk
include tb/bench.mk
include tb/bank_bench.mk
include tests/checks.mk

.PHONY: help ci check-lock check-design check-early check-floorplan signoff

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make signoff   every level from a clean checkout to sign-off"
	@echo "make model     the protocol models (outside CI)"

# Run the landing checks
ci:
	@scripts/ci.sh
