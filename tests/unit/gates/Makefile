# Clock gate unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-gates
IVERILOG ?= iverilog
VVP ?= vvp
SEED ?= 1
RTL_DIR ?= $(ROOT)/rtl

CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

.PHONY: all clock-gate faulty

all: clock-gate faulty

# Four-state run in Icarus
clock-gate:
	mkdir -p $(BUILD)/clock-gate
	$(IVERILOG) -g2005 -s clock_gate_tb -o $(BUILD)/clock-gate/clock_gate_tb clock_gate_tb.v $(RTL_DIR)/clock_gate.v $(CELLS)
	$(VVP) -n $(BUILD)/clock-gate/clock_gate_tb +seed=$(SEED)

# Faulty copies of the clock gate wrapper, which the testbench must stop
faulty:
	set -e; for patch in $(sort $(wildcard $(ROOT)/tests/cases/mutant_clock_gate_*.patch)); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) clock-gate; \
	done
