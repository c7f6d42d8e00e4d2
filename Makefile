# Sheathbill-BIME build
# Tool command lines live in tools/*.mk.

include $(wildcard tools/*.mk)

BUILD ?= build

.PHONY: all
all: bench

# Clock controller testbench
# A netlist run sets OCC_SOURCES to the netlist and the cell models, and OCC_SKEW to its delay.
OCC_SOURCES ?= tb/occ/bime_occ_tb.sv rtl/bime_occ.sv rtl/bime_sync.sv rtl/bime_clock_gate.sv \
               rtl/bime_clock_or.sv rtl/bime_clock_mux.sv $(wildcard tb/cells/*.sv)
OCC_SEED ?= 1
OCC_SKEW ?= 0

.PHONY: occ-sim
occ-sim:
	$(SIM) $(SIM_FLAGS) $(OCC_SOURCES) $(SIM_TOP) bime_occ_tb $(SIM_SEED) $(OCC_SEED) +seed=$(OCC_SEED) +skew=$(OCC_SKEW)
