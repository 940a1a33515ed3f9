# Simulator command lines

ifndef SIM_MK
SIM_MK := 1

SIM_THREADS ?= 4

# Compile and run in one call
# Poppy exits 1 on $error, $fatal or a failed assertion. Sources without their own timescale get 1ns/1ps,
# as in the Verilator runs.
SIM := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps

# Words: top
SIM_TOP = --top $(1)

# Words: seed
SIM_SEED = --seed $(1)

# Netlists run from X with the kit's cell models, whose zero-delay specify blocks are left out
SIM_NETLIST := -nospecify

# Testbench runs
# Words: file list, top, plusargs.
SIM_BENCH = $(SIM) -f $(1) $(call SIM_TOP,$(2)) $(3)

# Unit bench of a directory
# Words: file list with paths relative to itself, top, seed.
simulate = $(SIM) -F $(1) $(call SIM_TOP,$(2)) $(call SIM_SEED,$(3))

endif
