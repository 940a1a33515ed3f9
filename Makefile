# Greybull-IBC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Hand every goal to the make of an earlier release (RELEASE=1.0 or 1.1)
ifneq ($(RELEASE),)
include flow/release.mk
else

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include flow/bank.mk
include flow/top.mk
include flow/views.mk
include flow/handoff.mk
-include model/model.mk
include tb/bench.mk
include tb/bank_bench.mk
include tests/checks.mk
include tests/netlist.mk
include flow/signoff.mk

.PHONY: help ci check-lock check-design check-early check-floorplan signoff

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make signoff   every level from a clean checkout to sign-off"
	@echo "make handoff   the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make model     the protocol models (outside CI)"

# Run the landing checks
ci:
	@scripts/ci.sh

# Draw the README pictures from the placed layouts
# The pictures are committed, so they are reduced to a small palette first.
PICTURE_LAYERS := M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8 M7 M8 M9

.PHONY: pictures
pictures: build/top/5_place.odb build/bank/5_place.odb
	@mkdir -p build/pictures
	env PICTURE_DEF=build/top/5_place.def PICTURE_PNG=build/pictures/top_place.png BANK_LEF=$(BANK_LEF) \
	  PICTURE_HIDE="$(PICTURE_LAYERS)" PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/top/picture.tcl > build/pictures/top.log 2>&1
	env PICTURE_DEF=build/bank/5_place.def PICTURE_PNG=build/pictures/bank_place.png \
	  BANK_LEF=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  PICTURE_HIDE="$(PICTURE_LAYERS)" PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/top/picture.tcl > build/pictures/bank.log 2>&1
	pngquant --quality 30-60 --speed 1 --force --output doc/images/top_place.png build/pictures/top_place.png
	pngquant --quality 30-60 --speed 1 --force --output doc/images/bank_place.png build/pictures/bank_place.png

endif
