# Bank partition unit bench

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-bank
SEED ?= 1

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk

.PHONY: all verilator sim

all: verilator sim

# Build and run the bench in Verilator
verilator:
	@echo "unit bench ibc_bank: Verilator"
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j 4 \
	  --top-module tb_ibc_bank -F files.f --Mdir $(BUILD)/verilator -o tb_ibc_bank
	$(BUILD)/verilator/tb_ibc_bank

# Run the bench in the four-state simulator
sim:
	@echo "unit bench ibc_bank: four-state simulator, seed $(SEED)"
ifeq ($(origin simulate),undefined)
	@echo "tools/tools.mk defines no simulate command"
	@exit 1
else
	mkdir -p $(BUILD)/sim
	cd $(BUILD)/sim && $(call simulate,$(CURDIR)/files.f,tb_ibc_bank,$(SEED))
endif
