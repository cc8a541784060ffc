# Router and Farrow unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-farrow
VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 2
SEED ?= 1
RTL_DIR ?= $(ROOT)/rtl

TB_FLAGS := --binary --timing -j $(THREADS)

RTL := $(addprefix $(RTL_DIR)/,channel_router.v farrow_stage.v farrow_history.v farrow_history_select.v fraction_multiplier.v clock_gate.v)
CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

.PHONY: all lint history multiplier farrow faulty

all: lint history multiplier farrow faulty

lint:
	$(VERILATOR) --lint-only -Wall --top-module channel_router $(ROOT)/rtl/channel_router.v
	$(VERILATOR) --lint-only -Wall --top-module farrow_history $(ROOT)/rtl/farrow_history.v $(ROOT)/rtl/farrow_history_select.v \
	  $(ROOT)/rtl/clock_gate.v $(CELLS)
	$(VERILATOR) --lint-only -Wall --top-module fraction_multiplier $(ROOT)/rtl/fraction_multiplier.v
	$(VERILATOR) --lint-only -Wall --top-module farrow_stage $(ROOT)/rtl/farrow_stage.v \
	  $(ROOT)/rtl/farrow_history.v $(ROOT)/rtl/farrow_history_select.v $(ROOT)/rtl/fraction_multiplier.v $(ROOT)/rtl/clock_gate.v $(CELLS)

history:
	mkdir -p $(BUILD)/history
	$(VERILATOR) $(TB_FLAGS) --top-module history_tb -Mdir $(BUILD)/history \
	  history_tb.v $(RTL_DIR)/farrow_history.v $(RTL_DIR)/farrow_history_select.v $(RTL_DIR)/clock_gate.v $(CELLS)
	$(PYTHON) history_test.py --sim $(BUILD)/history/Vhistory_tb --work $(BUILD)/history --seed $(SEED)

farrow:
	mkdir -p $(BUILD)/farrow
	$(VERILATOR) $(TB_FLAGS) --top-module farrow_tb -Mdir $(BUILD)/farrow \
	  farrow_tb.v $(RTL) $(CELLS)
	$(PYTHON) farrow_test.py --sim $(BUILD)/farrow/Vfarrow_tb --work $(BUILD)/farrow --seed $(SEED)

multiplier:
	mkdir -p $(BUILD)/multiplier
	$(VERILATOR) $(TB_FLAGS) --top-module multiplier_tb -Mdir $(BUILD)/multiplier \
	  multiplier_tb.v $(ROOT)/rtl/fraction_multiplier.v
	$(PYTHON) multiplier_test.py --sim $(BUILD)/multiplier/Vmultiplier_tb --work $(BUILD)/multiplier --seed $(SEED)

# Faulty copies of the Farrow stage, which the testbench assertions must stop,
# and of its history, which the history test must stop
FAULTY := $(sort $(wildcard $(ROOT)/tests/cases/mutant_farrow_*.patch))
FAULTY_HISTORY := $(sort $(wildcard $(ROOT)/tests/cases/mutant_history_*.patch))

faulty:
	set -e; for patch in $(FAULTY); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) farrow; \
	done; \
	for patch in $(FAULTY_HISTORY); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) history; \
	done
